{
 "top": "norm_lane",
 "files": [
  "rtl/norm_pkg.sv",
  "rtl/lane/norm_event_queue.sv",
  "rtl/lane/norm_lane.sv",
  "rtl/lane/norm_lookup.sv",
  "rtl/lane/norm_memory_clear.sv",
  "rtl/lane/norm_parser.sv",
  "rtl/lane/norm_pending_buffer.sv",
  "rtl/lane/norm_ram_256x64.sv",
  "rtl/lane/norm_rescale.sv",
  "rtl/lane/norm_template_store.sv",
  "rtl/lane/norm_update_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "norm_tb",
  "files": [
   "rtl/norm_pkg.sv",
   "rtl/top/norm_ahb_slave.sv",
   "rtl/top/norm_async_fifo.sv",
   "rtl/top/norm_clock_gate.sv",
   "rtl/top/norm_cmd_broadcast.sv",
   "rtl/top/norm_core_regs.sv",
   "rtl/top/norm_lane_clock.sv",
   "rtl/top/norm_lane_counters.sv",
   "rtl/top/norm_merge_stage.sv",
   "rtl/top/norm_reset_sync.sv",
   "rtl/top/norm_rx_slice.sv",
   "rtl/top/norm_sync2.sv",
   "rtl/top/norm_link_reset.sv",
   "rtl/top/norm_top.sv",
   "model/fakeram_256x64.sv",
   "tb/norm_ref_model.sv",
   "tb/norm_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_lane0",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ordering",
   "+test=same_key",
   "+test=commands",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=abandoned_access",
   "+test=malformed",
   "+test=backpressure",
   "+test=idle_counters",
   "+test=registers",
   "+test=pending"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/norm_ref_model.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config/norm_lane.tcl",
  "sdc": [
   "constraints/norm_lane.flow.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}