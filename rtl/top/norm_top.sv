module norm_top
  import norm_pkg::*;
(
  input  logic [63:0]  rx0_tdata,
  input  logic [7:0]   rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tuser,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,

  input  logic [63:0]  rx1_tdata,
  input  logic [7:0]   rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tuser,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,

  input  logic [63:0]  rx2_tdata,
  input  logic [7:0]   rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic         rx2_tuser,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,

  input  logic [63:0]  rx3_tdata,
  input  logic [7:0]   rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic         rx3_tuser,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,

  input  logic [63:0]  rx4_tdata,
  input  logic [7:0]   rx4_tkeep,
  input  logic         rx4_tlast,
  input  logic         rx4_tuser,
  input  logic         rx4_tvalid,
  output logic         rx4_tready,

  input  logic [63:0]  rx5_tdata,
  input  logic [7:0]   rx5_tkeep,
  input  logic         rx5_tlast,
  input  logic         rx5_tuser,
  input  logic         rx5_tvalid,
  output logic         rx5_tready,

  input  logic [63:0]  rx6_tdata,
  input  logic [7:0]   rx6_tkeep,
  input  logic         rx6_tlast,
  input  logic         rx6_tuser,
  input  logic         rx6_tvalid,
  output logic         rx6_tready,

  input  logic [63:0]  rx7_tdata,
  input  logic [7:0]   rx7_tkeep,
  input  logic         rx7_tlast,
  input  logic         rx7_tuser,
  input  logic         rx7_tvalid,
  output logic         rx7_tready,

  output logic [127:0] ev0_tdata,
  output logic         ev0_tvalid,
  input  logic         ev0_tready,

  output logic [127:0] ev1_tdata,
  output logic         ev1_tvalid,
  input  logic         ev1_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic                                   core_rst_sync_n;
  logic                                   fabric_rst_sync_n;
  logic                                   fabric_bus_rst_n;
  logic                                   core_link_up;
  logic                                   read_clear_n;
  logic                                   fabric_link_up;
  logic                                   write_clear_n;
  logic                                   core_in_reset;
  logic                                   core_reset_status;

  logic [LANES-1:0]                       lane_clk;
  logic [LANES-1:0]                       lane_rst_n;
  logic [LANES-1:0]                       clock_runs;
  logic [LANES-1:0]                       clock_request;
  logic [LANES-1:0]                       clock_force;
  logic [LANES-1:0]                       slice_holds;
  logic [LANES-1:0]                       lane_up;

  logic [LANES-1:0][63:0]                 lane_rx_tdata;
  logic [LANES-1:0][7:0]                  lane_rx_tkeep;
  logic [LANES-1:0]                       lane_rx_tlast;
  logic [LANES-1:0]                       lane_rx_tuser;
  logic [LANES-1:0]                       lane_rx_tvalid;
  logic [LANES-1:0]                       lane_rx_tready;

  logic [LANES-1:0][LANE_EVENT_BITS-1:0]  lane_ev_tdata;
  logic [LANES-1:0]                       lane_ev_tvalid;
  logic [LANES-1:0]                       lane_ev_tready;

  logic [LANES-1:0]                       cmd_valid;
  logic [LANES/2-1:0][2:0]                cmd_op;
  logic [LANES/2-1:0][CMD_DATA_BITS-1:0]  cmd_data;
  logic [LANES-1:0]                       lane_cmd_ready;

  logic [LANES-1:0][COUNTERS-1:0]         lane_stat;
  logic [LANES-1:0]                       lane_busy;
  logic [LANES*COUNTERS*COUNTER_BITS-1:0] counts;

  logic [LANES/2-1:0]                     column_valid;
  logic [LANES/2-1:0][EVENT_BITS-1:0]     column_data;
  logic [LANES/2-1:0]                     column_ready;

  logic                                   fifo_push;
  logic [86:0]                            fifo_write_data;
  logic                                   fifo_full;
  logic [3:0]                             fifo_count;
  logic                                   fifo_ready;
  logic                                   fifo_valid;
  logic [86:0]                            fifo_read_data;
  logic                                   fifo_pop;

  logic                                   core_req;
  logic [7:0]                             core_addr;
  logic                                   core_write;
  logic [7:0]                             core_wdata;
  logic                                   core_ack;
  logic [31:0]                            core_rdata;

  // own reset of each domain
  norm_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .enable(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  norm_reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .enable(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(fabric_rst_sync_n)
  );

  // The port reset as the AHB bus sees it: a flop set while fabric_rst_n is low and cleared at the
  // first fabric edge after the release, one edge before the synchronizer releases. It is a set flop
  // and the synchronizer's first stage a reset flop, so synthesis keeps the two apart: that stage may
  // feed only the second.
  logic                                   fabric_bus_in_reset;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      fabric_bus_in_reset <= 1'b1;
    else
      fabric_bus_in_reset <= 1'b0;
  end

  assign fabric_bus_rst_n = test_mode ? fabric_rst_n : !fabric_bus_in_reset;

  // The fabric reset as the fabric side's logic sees it: a plain flop behind the synchronizer, so that
  // it asserts at the first fabric_clk edge after the port asserts reset and releases one edge after
  // the synchronizer. It clears the AHB slave and the fabric side of the command link, so no write
  // enable of the command FIFO and no capture enable of a core register request changes between
  // edges; the transfer whose data phase ends at the first edge completes as without the reset.
  logic                                   fabric_run_n;
  logic                                   fabric_rst_edge_n;

  always_ff @(posedge fabric_clk) begin
    fabric_run_n <= fabric_rst_sync_n;
  end

  assign fabric_rst_edge_n = test_mode ? fabric_rst_n : fabric_run_n;

  // command link
  // each side sees the other's reset only through synchronizers, and the FIFO
  // pointers are cleared only once both sides have stopped
  norm_link_reset u_link_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_edge_n),
    .test_mode(test_mode),
    .core_link_up(core_link_up),
    .read_clear_n(read_clear_n),
    .fabric_link_up(fabric_link_up),
    .write_clear_n(write_clear_n),
    .core_in_reset(core_in_reset),
    .core_reset_status(core_reset_status)
  );

  // lane 0
  norm_rx_slice u_rx_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx0_tdata),
    .in_tkeep(rx0_tkeep),
    .in_tlast(rx0_tlast),
    .in_tuser(rx0_tuser),
    .in_tvalid(rx0_tvalid),
    .in_tready(rx0_tready),
    .out_tdata(lane_rx_tdata[0]),
    .out_tkeep(lane_rx_tkeep[0]),
    .out_tlast(lane_rx_tlast[0]),
    .out_tuser(lane_rx_tuser[0]),
    .out_tvalid(lane_rx_tvalid[0]),
    .out_tready(lane_rx_tready[0]),
    .clock_runs(clock_runs[0]),
    .holds(slice_holds[0]),
    .lane_up(lane_up[0])
  );

  norm_lane_clock u_lane_clock0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[0]),
    .lane_busy(lane_busy[0]),
    .clock_request(clock_request[0]),
    .clock_force(clock_force[0]),
    .lane_clk(lane_clk[0]),
    .lane_rst_n(lane_rst_n[0]),
    .clock_runs(clock_runs[0])
  );

  norm_lane u_lane0 (
    .core_clk(lane_clk[0]),
    .core_rst_n(lane_rst_n[0]),
    .rx_tdata(lane_rx_tdata[0]),
    .rx_tkeep(lane_rx_tkeep[0]),
    .rx_tlast(lane_rx_tlast[0]),
    .rx_tuser(lane_rx_tuser[0]),
    .rx_tvalid(lane_rx_tvalid[0]),
    .rx_tready(lane_rx_tready[0]),
    .ev_tdata(lane_ev_tdata[0]),
    .ev_tvalid(lane_ev_tvalid[0]),
    .ev_tready(lane_ev_tready[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cmd_data(cmd_data[0]),
    .cmd_ready(lane_cmd_ready[0]),
    .stat_msg(lane_stat[0][0]),
    .stat_event(lane_stat[0][1]),
    .stat_miss(lane_stat[0][2]),
    .stat_unsub(lane_stat[0][3]),
    .stat_parse_err(lane_stat[0][4]),
    .stat_rx_err(lane_stat[0][5]),
    .busy(lane_busy[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  norm_lane_counters u_counters0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[0]),
    .strobe(lane_stat[0]),
    .counts(counts[0*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 1
  norm_rx_slice u_rx_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx1_tdata),
    .in_tkeep(rx1_tkeep),
    .in_tlast(rx1_tlast),
    .in_tuser(rx1_tuser),
    .in_tvalid(rx1_tvalid),
    .in_tready(rx1_tready),
    .out_tdata(lane_rx_tdata[1]),
    .out_tkeep(lane_rx_tkeep[1]),
    .out_tlast(lane_rx_tlast[1]),
    .out_tuser(lane_rx_tuser[1]),
    .out_tvalid(lane_rx_tvalid[1]),
    .out_tready(lane_rx_tready[1]),
    .clock_runs(clock_runs[1]),
    .holds(slice_holds[1]),
    .lane_up(lane_up[1])
  );

  norm_lane_clock u_lane_clock1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[1]),
    .lane_busy(lane_busy[1]),
    .clock_request(clock_request[1]),
    .clock_force(clock_force[1]),
    .lane_clk(lane_clk[1]),
    .lane_rst_n(lane_rst_n[1]),
    .clock_runs(clock_runs[1])
  );

  norm_lane u_lane1 (
    .core_clk(lane_clk[1]),
    .core_rst_n(lane_rst_n[1]),
    .rx_tdata(lane_rx_tdata[1]),
    .rx_tkeep(lane_rx_tkeep[1]),
    .rx_tlast(lane_rx_tlast[1]),
    .rx_tuser(lane_rx_tuser[1]),
    .rx_tvalid(lane_rx_tvalid[1]),
    .rx_tready(lane_rx_tready[1]),
    .ev_tdata(lane_ev_tdata[1]),
    .ev_tvalid(lane_ev_tvalid[1]),
    .ev_tready(lane_ev_tready[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[0]),
    .cmd_data(cmd_data[0]),
    .cmd_ready(lane_cmd_ready[1]),
    .stat_msg(lane_stat[1][0]),
    .stat_event(lane_stat[1][1]),
    .stat_miss(lane_stat[1][2]),
    .stat_unsub(lane_stat[1][3]),
    .stat_parse_err(lane_stat[1][4]),
    .stat_rx_err(lane_stat[1][5]),
    .busy(lane_busy[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  norm_lane_counters u_counters1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[1]),
    .strobe(lane_stat[1]),
    .counts(counts[1*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 2
  norm_rx_slice u_rx_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx2_tdata),
    .in_tkeep(rx2_tkeep),
    .in_tlast(rx2_tlast),
    .in_tuser(rx2_tuser),
    .in_tvalid(rx2_tvalid),
    .in_tready(rx2_tready),
    .out_tdata(lane_rx_tdata[2]),
    .out_tkeep(lane_rx_tkeep[2]),
    .out_tlast(lane_rx_tlast[2]),
    .out_tuser(lane_rx_tuser[2]),
    .out_tvalid(lane_rx_tvalid[2]),
    .out_tready(lane_rx_tready[2]),
    .clock_runs(clock_runs[2]),
    .holds(slice_holds[2]),
    .lane_up(lane_up[2])
  );

  norm_lane_clock u_lane_clock2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[2]),
    .lane_busy(lane_busy[2]),
    .clock_request(clock_request[2]),
    .clock_force(clock_force[2]),
    .lane_clk(lane_clk[2]),
    .lane_rst_n(lane_rst_n[2]),
    .clock_runs(clock_runs[2])
  );

  norm_lane u_lane2 (
    .core_clk(lane_clk[2]),
    .core_rst_n(lane_rst_n[2]),
    .rx_tdata(lane_rx_tdata[2]),
    .rx_tkeep(lane_rx_tkeep[2]),
    .rx_tlast(lane_rx_tlast[2]),
    .rx_tuser(lane_rx_tuser[2]),
    .rx_tvalid(lane_rx_tvalid[2]),
    .rx_tready(lane_rx_tready[2]),
    .ev_tdata(lane_ev_tdata[2]),
    .ev_tvalid(lane_ev_tvalid[2]),
    .ev_tready(lane_ev_tready[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[1]),
    .cmd_data(cmd_data[1]),
    .cmd_ready(lane_cmd_ready[2]),
    .stat_msg(lane_stat[2][0]),
    .stat_event(lane_stat[2][1]),
    .stat_miss(lane_stat[2][2]),
    .stat_unsub(lane_stat[2][3]),
    .stat_parse_err(lane_stat[2][4]),
    .stat_rx_err(lane_stat[2][5]),
    .busy(lane_busy[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  norm_lane_counters u_counters2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[2]),
    .strobe(lane_stat[2]),
    .counts(counts[2*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 3
  norm_rx_slice u_rx_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx3_tdata),
    .in_tkeep(rx3_tkeep),
    .in_tlast(rx3_tlast),
    .in_tuser(rx3_tuser),
    .in_tvalid(rx3_tvalid),
    .in_tready(rx3_tready),
    .out_tdata(lane_rx_tdata[3]),
    .out_tkeep(lane_rx_tkeep[3]),
    .out_tlast(lane_rx_tlast[3]),
    .out_tuser(lane_rx_tuser[3]),
    .out_tvalid(lane_rx_tvalid[3]),
    .out_tready(lane_rx_tready[3]),
    .clock_runs(clock_runs[3]),
    .holds(slice_holds[3]),
    .lane_up(lane_up[3])
  );

  norm_lane_clock u_lane_clock3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[3]),
    .lane_busy(lane_busy[3]),
    .clock_request(clock_request[3]),
    .clock_force(clock_force[3]),
    .lane_clk(lane_clk[3]),
    .lane_rst_n(lane_rst_n[3]),
    .clock_runs(clock_runs[3])
  );

  norm_lane u_lane3 (
    .core_clk(lane_clk[3]),
    .core_rst_n(lane_rst_n[3]),
    .rx_tdata(lane_rx_tdata[3]),
    .rx_tkeep(lane_rx_tkeep[3]),
    .rx_tlast(lane_rx_tlast[3]),
    .rx_tuser(lane_rx_tuser[3]),
    .rx_tvalid(lane_rx_tvalid[3]),
    .rx_tready(lane_rx_tready[3]),
    .ev_tdata(lane_ev_tdata[3]),
    .ev_tvalid(lane_ev_tvalid[3]),
    .ev_tready(lane_ev_tready[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[1]),
    .cmd_data(cmd_data[1]),
    .cmd_ready(lane_cmd_ready[3]),
    .stat_msg(lane_stat[3][0]),
    .stat_event(lane_stat[3][1]),
    .stat_miss(lane_stat[3][2]),
    .stat_unsub(lane_stat[3][3]),
    .stat_parse_err(lane_stat[3][4]),
    .stat_rx_err(lane_stat[3][5]),
    .busy(lane_busy[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  norm_lane_counters u_counters3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[3]),
    .strobe(lane_stat[3]),
    .counts(counts[3*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 4
  norm_rx_slice u_rx_slice4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx4_tdata),
    .in_tkeep(rx4_tkeep),
    .in_tlast(rx4_tlast),
    .in_tuser(rx4_tuser),
    .in_tvalid(rx4_tvalid),
    .in_tready(rx4_tready),
    .out_tdata(lane_rx_tdata[4]),
    .out_tkeep(lane_rx_tkeep[4]),
    .out_tlast(lane_rx_tlast[4]),
    .out_tuser(lane_rx_tuser[4]),
    .out_tvalid(lane_rx_tvalid[4]),
    .out_tready(lane_rx_tready[4]),
    .clock_runs(clock_runs[4]),
    .holds(slice_holds[4]),
    .lane_up(lane_up[4])
  );

  norm_lane_clock u_lane_clock4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[4]),
    .lane_busy(lane_busy[4]),
    .clock_request(clock_request[4]),
    .clock_force(clock_force[4]),
    .lane_clk(lane_clk[4]),
    .lane_rst_n(lane_rst_n[4]),
    .clock_runs(clock_runs[4])
  );

  norm_lane u_lane4 (
    .core_clk(lane_clk[4]),
    .core_rst_n(lane_rst_n[4]),
    .rx_tdata(lane_rx_tdata[4]),
    .rx_tkeep(lane_rx_tkeep[4]),
    .rx_tlast(lane_rx_tlast[4]),
    .rx_tuser(lane_rx_tuser[4]),
    .rx_tvalid(lane_rx_tvalid[4]),
    .rx_tready(lane_rx_tready[4]),
    .ev_tdata(lane_ev_tdata[4]),
    .ev_tvalid(lane_ev_tvalid[4]),
    .ev_tready(lane_ev_tready[4]),
    .cmd_valid(cmd_valid[4]),
    .cmd_op(cmd_op[2]),
    .cmd_data(cmd_data[2]),
    .cmd_ready(lane_cmd_ready[4]),
    .stat_msg(lane_stat[4][0]),
    .stat_event(lane_stat[4][1]),
    .stat_miss(lane_stat[4][2]),
    .stat_unsub(lane_stat[4][3]),
    .stat_parse_err(lane_stat[4][4]),
    .stat_rx_err(lane_stat[4][5]),
    .busy(lane_busy[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  norm_lane_counters u_counters4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[4]),
    .strobe(lane_stat[4]),
    .counts(counts[4*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 5
  norm_rx_slice u_rx_slice5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx5_tdata),
    .in_tkeep(rx5_tkeep),
    .in_tlast(rx5_tlast),
    .in_tuser(rx5_tuser),
    .in_tvalid(rx5_tvalid),
    .in_tready(rx5_tready),
    .out_tdata(lane_rx_tdata[5]),
    .out_tkeep(lane_rx_tkeep[5]),
    .out_tlast(lane_rx_tlast[5]),
    .out_tuser(lane_rx_tuser[5]),
    .out_tvalid(lane_rx_tvalid[5]),
    .out_tready(lane_rx_tready[5]),
    .clock_runs(clock_runs[5]),
    .holds(slice_holds[5]),
    .lane_up(lane_up[5])
  );

  norm_lane_clock u_lane_clock5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[5]),
    .lane_busy(lane_busy[5]),
    .clock_request(clock_request[5]),
    .clock_force(clock_force[5]),
    .lane_clk(lane_clk[5]),
    .lane_rst_n(lane_rst_n[5]),
    .clock_runs(clock_runs[5])
  );

  norm_lane u_lane5 (
    .core_clk(lane_clk[5]),
    .core_rst_n(lane_rst_n[5]),
    .rx_tdata(lane_rx_tdata[5]),
    .rx_tkeep(lane_rx_tkeep[5]),
    .rx_tlast(lane_rx_tlast[5]),
    .rx_tuser(lane_rx_tuser[5]),
    .rx_tvalid(lane_rx_tvalid[5]),
    .rx_tready(lane_rx_tready[5]),
    .ev_tdata(lane_ev_tdata[5]),
    .ev_tvalid(lane_ev_tvalid[5]),
    .ev_tready(lane_ev_tready[5]),
    .cmd_valid(cmd_valid[5]),
    .cmd_op(cmd_op[2]),
    .cmd_data(cmd_data[2]),
    .cmd_ready(lane_cmd_ready[5]),
    .stat_msg(lane_stat[5][0]),
    .stat_event(lane_stat[5][1]),
    .stat_miss(lane_stat[5][2]),
    .stat_unsub(lane_stat[5][3]),
    .stat_parse_err(lane_stat[5][4]),
    .stat_rx_err(lane_stat[5][5]),
    .busy(lane_busy[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  norm_lane_counters u_counters5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[5]),
    .strobe(lane_stat[5]),
    .counts(counts[5*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 6
  norm_rx_slice u_rx_slice6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx6_tdata),
    .in_tkeep(rx6_tkeep),
    .in_tlast(rx6_tlast),
    .in_tuser(rx6_tuser),
    .in_tvalid(rx6_tvalid),
    .in_tready(rx6_tready),
    .out_tdata(lane_rx_tdata[6]),
    .out_tkeep(lane_rx_tkeep[6]),
    .out_tlast(lane_rx_tlast[6]),
    .out_tuser(lane_rx_tuser[6]),
    .out_tvalid(lane_rx_tvalid[6]),
    .out_tready(lane_rx_tready[6]),
    .clock_runs(clock_runs[6]),
    .holds(slice_holds[6]),
    .lane_up(lane_up[6])
  );

  norm_lane_clock u_lane_clock6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[6]),
    .lane_busy(lane_busy[6]),
    .clock_request(clock_request[6]),
    .clock_force(clock_force[6]),
    .lane_clk(lane_clk[6]),
    .lane_rst_n(lane_rst_n[6]),
    .clock_runs(clock_runs[6])
  );

  norm_lane u_lane6 (
    .core_clk(lane_clk[6]),
    .core_rst_n(lane_rst_n[6]),
    .rx_tdata(lane_rx_tdata[6]),
    .rx_tkeep(lane_rx_tkeep[6]),
    .rx_tlast(lane_rx_tlast[6]),
    .rx_tuser(lane_rx_tuser[6]),
    .rx_tvalid(lane_rx_tvalid[6]),
    .rx_tready(lane_rx_tready[6]),
    .ev_tdata(lane_ev_tdata[6]),
    .ev_tvalid(lane_ev_tvalid[6]),
    .ev_tready(lane_ev_tready[6]),
    .cmd_valid(cmd_valid[6]),
    .cmd_op(cmd_op[3]),
    .cmd_data(cmd_data[3]),
    .cmd_ready(lane_cmd_ready[6]),
    .stat_msg(lane_stat[6][0]),
    .stat_event(lane_stat[6][1]),
    .stat_miss(lane_stat[6][2]),
    .stat_unsub(lane_stat[6][3]),
    .stat_parse_err(lane_stat[6][4]),
    .stat_rx_err(lane_stat[6][5]),
    .busy(lane_busy[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  norm_lane_counters u_counters6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[6]),
    .strobe(lane_stat[6]),
    .counts(counts[6*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // lane 7
  norm_rx_slice u_rx_slice7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in_tdata(rx7_tdata),
    .in_tkeep(rx7_tkeep),
    .in_tlast(rx7_tlast),
    .in_tuser(rx7_tuser),
    .in_tvalid(rx7_tvalid),
    .in_tready(rx7_tready),
    .out_tdata(lane_rx_tdata[7]),
    .out_tkeep(lane_rx_tkeep[7]),
    .out_tlast(lane_rx_tlast[7]),
    .out_tuser(lane_rx_tuser[7]),
    .out_tvalid(lane_rx_tvalid[7]),
    .out_tready(lane_rx_tready[7]),
    .clock_runs(clock_runs[7]),
    .holds(slice_holds[7]),
    .lane_up(lane_up[7])
  );

  norm_lane_clock u_lane_clock7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_holds(slice_holds[7]),
    .lane_busy(lane_busy[7]),
    .clock_request(clock_request[7]),
    .clock_force(clock_force[7]),
    .lane_clk(lane_clk[7]),
    .lane_rst_n(lane_rst_n[7]),
    .clock_runs(clock_runs[7])
  );

  norm_lane u_lane7 (
    .core_clk(lane_clk[7]),
    .core_rst_n(lane_rst_n[7]),
    .rx_tdata(lane_rx_tdata[7]),
    .rx_tkeep(lane_rx_tkeep[7]),
    .rx_tlast(lane_rx_tlast[7]),
    .rx_tuser(lane_rx_tuser[7]),
    .rx_tvalid(lane_rx_tvalid[7]),
    .rx_tready(lane_rx_tready[7]),
    .ev_tdata(lane_ev_tdata[7]),
    .ev_tvalid(lane_ev_tvalid[7]),
    .ev_tready(lane_ev_tready[7]),
    .cmd_valid(cmd_valid[7]),
    .cmd_op(cmd_op[3]),
    .cmd_data(cmd_data[3]),
    .cmd_ready(lane_cmd_ready[7]),
    .stat_msg(lane_stat[7][0]),
    .stat_event(lane_stat[7][1]),
    .stat_miss(lane_stat[7][2]),
    .stat_unsub(lane_stat[7][3]),
    .stat_parse_err(lane_stat[7][4]),
    .stat_rx_err(lane_stat[7][5]),
    .busy(lane_busy[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  norm_lane_counters u_counters7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_runs(clock_runs[7]),
    .strobe(lane_stat[7]),
    .counts(counts[7*COUNTERS*COUNTER_BITS +: COUNTERS*COUNTER_BITS])
  );

  // top chains are stitched by the flow
  assign scan_out[39:32] = '0;

  // merger, lane number added at the column stage
  norm_merge_stage #(
    .WIDTH(EVENT_BITS)
  ) u_merge_column0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in0_valid(lane_ev_tvalid[0]),
    .in0_data({3'd0, lane_ev_tdata[0]}),
    .in0_ready(lane_ev_tready[0]),
    .in1_valid(lane_ev_tvalid[1]),
    .in1_data({3'd1, lane_ev_tdata[1]}),
    .in1_ready(lane_ev_tready[1]),
    .out_valid(column_valid[0]),
    .out_data(column_data[0]),
    .out_ready(column_ready[0])
  );

  norm_merge_stage #(
    .WIDTH(EVENT_BITS)
  ) u_merge_column1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in0_valid(lane_ev_tvalid[2]),
    .in0_data({3'd2, lane_ev_tdata[2]}),
    .in0_ready(lane_ev_tready[2]),
    .in1_valid(lane_ev_tvalid[3]),
    .in1_data({3'd3, lane_ev_tdata[3]}),
    .in1_ready(lane_ev_tready[3]),
    .out_valid(column_valid[1]),
    .out_data(column_data[1]),
    .out_ready(column_ready[1])
  );

  norm_merge_stage #(
    .WIDTH(EVENT_BITS)
  ) u_merge_column2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in0_valid(lane_ev_tvalid[4]),
    .in0_data({3'd4, lane_ev_tdata[4]}),
    .in0_ready(lane_ev_tready[4]),
    .in1_valid(lane_ev_tvalid[5]),
    .in1_data({3'd5, lane_ev_tdata[5]}),
    .in1_ready(lane_ev_tready[5]),
    .out_valid(column_valid[2]),
    .out_data(column_data[2]),
    .out_ready(column_ready[2])
  );

  norm_merge_stage #(
    .WIDTH(EVENT_BITS)
  ) u_merge_column3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in0_valid(lane_ev_tvalid[6]),
    .in0_data({3'd6, lane_ev_tdata[6]}),
    .in0_ready(lane_ev_tready[6]),
    .in1_valid(lane_ev_tvalid[7]),
    .in1_data({3'd7, lane_ev_tdata[7]}),
    .in1_ready(lane_ev_tready[7]),
    .out_valid(column_valid[3]),
    .out_data(column_data[3]),
    .out_ready(column_ready[3])
  );

  norm_merge_stage #(
    .WIDTH(EVENT_BITS),
    .OUTPUT_SKID(1'b1)
  ) u_merge_stream0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in0_valid(column_valid[0]),
    .in0_data(column_data[0]),
    .in0_ready(column_ready[0]),
    .in1_valid(column_valid[1]),
    .in1_data(column_data[1]),
    .in1_ready(column_ready[1]),
    .out_valid(ev0_tvalid),
    .out_data(ev0_tdata),
    .out_ready(ev0_tready)
  );

  norm_merge_stage #(
    .WIDTH(EVENT_BITS),
    .OUTPUT_SKID(1'b1)
  ) u_merge_stream1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .in0_valid(column_valid[2]),
    .in0_data(column_data[2]),
    .in0_ready(column_ready[2]),
    .in1_valid(column_valid[3]),
    .in1_data(column_data[3]),
    .in1_ready(column_ready[3]),
    .out_valid(ev1_tvalid),
    .out_data(ev1_tdata),
    .out_ready(ev1_tready)
  );

  // command path
  norm_ahb_slave u_ahb (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_edge_n),
    .bus_rst_n(fabric_bus_rst_n),
    .link_up(fabric_link_up),
    .core_in_reset(core_in_reset),
    .core_reset_status(core_reset_status),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .fifo_push(fifo_push),
    .fifo_data(fifo_write_data),
    .fifo_full(fifo_full),
    .fifo_count(fifo_count),
    .core_req(core_req),
    .core_addr(core_addr),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  norm_async_fifo #(
    .WIDTH(87)
  ) u_fifo (
    .wr_clk(fabric_clk),
    .wr_rst_n(write_clear_n),
    .wr_push(fifo_push),
    .wr_data(fifo_write_data),
    .wr_full(fifo_full),
    .wr_count(fifo_count),
    .rd_clk(core_clk),
    .rd_rst_n(read_clear_n),
    .rd_valid(fifo_ready),
    .rd_data(fifo_read_data),
    .rd_pop(fifo_pop)
  );

  assign fifo_valid = fifo_ready & core_link_up;

  norm_cmd_broadcast u_broadcast (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_read_data),
    .fifo_pop(fifo_pop),
    .lane_cmd_ready(lane_cmd_ready),
    .clock_runs(clock_runs),
    .clock_request(clock_request),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_data(cmd_data)
  );

  // core registers
  norm_core_regs u_core_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .link_rst_n(core_link_up),
    .req(core_req),
    .addr(core_addr),
    .write(core_write),
    .wdata(core_wdata),
    .ack(core_ack),
    .rdata(core_rdata),
    .clock_force(clock_force),
    .lane_up(lane_up),
    .counts(counts)
  );

endmodule
