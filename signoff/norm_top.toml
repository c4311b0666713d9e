include = "signoff/norm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/norm_top/1_synth.v"
odb = "build/norm_top/6_final.odb"
gds = "build/norm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/norm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/norm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# the routed lane's Liberty and the top's copy of its abstract; -D lane_lef=build/norm_lane/norm_lane.lef
# -D lane_views=build/norm_lane take the abstract and Liberty from the lane's placement
[vars]
lane_lef = "build/norm_top/norm_lane.lef"
lane_views = "build/norm_lane/views"

[[macro]]
name = "norm_lane"
lef = "$lane_lef"
gds = "build/norm_lane/6_final.gds"
lib = { slow = "$lane_views/norm_lane_SS.lib", typical = "$lane_views/norm_lane_TT.lib", fast = "$lane_views/norm_lane_FF.lib" }

[[allow]]
what = "constant_output"
names = ["ev0_tdata[127]", "ev1_tdata[127]"]
reason = "bits 127 to 125 of an event carry the lane number; ev0 merges lanes 0 to 3 and ev1 lanes 4 to 7, so the top bit is 0 on ev0 and 1 on ev1"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB slave takes a transfer on NONSEQ and SEQ alone (htrans[1]); BUSY is answered as IDLE, with a zero-wait OKAY and no effect, as AHB-Lite allows"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["fabric_bus_in_reset"]
reason = "the port reset as the AHB bus sees it, a single flop and no synchronizer: set while fabric_rst_n is low and cleared at the first fabric_clk edge after the release, so that an address phase sampled at that edge is held until the slave's logic leaves reset two edges later. A release at the sampling edge may leave it metastable for that cycle; either value it resolves to is a legal answer (the transfer ends with OKAY and no effect, or is held). It drives ahb_hreadyout, ahb_hresp and the address-phase enables of the AHB slave only; no write enable of the command FIFO and no capture enable of a core register request depends on it"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.stages"]
reason = "fabric reset pin, asserted asynchronously and released through the fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]"]
to = ["u_link_reset.u_core_reset_catch.stages"]
stages = 3
reason = "the core reset as the fabric side sees it: a flop cleared by the reset catches a pulse of any length, and two plain flops assert and release the copy at fabric_clk edges"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stages[1]"]
to = ["u_link_reset.u_core_reset_status.stages"]
reason = "STATUS bit 8 is set by the core reset at once, so that a read after the assertion shows it; the flop drives read data only and clears once the synchronized copy has asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.request", "u_link_reset.acknowledge", "u_link_reset.fabric_down"]
reason = "flush handshake of the command FIFO and the held fabric reset, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_wr_gray_sync.d", "u_fifo.rd_gray", "u_fifo.rd_bin[3]"]
gated_by = ["u_link_reset.read_clear", "u_link_reset.request_sync"]
reason = "Gray-coded FIFO pointers; the write pointer's flops take the name of the synchronizer's input, and bit 3 of the read pointer is shared with its binary count; each copy is cleared by its own side's flush"

[[crossing]]
scheme = "synchroniser"
from = ["core_req", "core_ack"]
gated_by = ["u_link_reset.run", "u_link_reset.fabric_down_sync", "u_link_reset.fabric_down", "u_link_reset.request_sync"]
reason = "request and acknowledge of the core register access, each held until the other side answers; each side's copy is cleared while the command link is down"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
to = ["u_broadcast.hash_data", "u_broadcast.hash_mask", "u_broadcast.hash_op"]
reason = "FIFO words, read only below the synchronized write pointer. Each word is written whole at a fabric_clk edge: the write enable and the write pointer follow the fabric reset only through fabric_run_n, a plain flop behind the fabric reset synchronizer, so the reset pin cannot reach them between edges (the project's FIFO reset check asserts fabric_rst_n within DOORBELL data phases and times every change of the write enable)"

[[crossing]]
scheme = "qualified"
from = ["core_addr", "core_write", "core_wdata"]
to = ["u_core_regs.addr_q", "u_core_regs.write_q", "u_core_regs.wdata_q"]
reason = "held by the fabric side while the request is high, and taken when the synchronized request starts the access; captured whole at a fabric_clk edge, since their capture enable follows the fabric reset only through fabric_run_n"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
to = ["u_ahb.core_rdata_q"]
reason = "held by the core side while the acknowledge is high, and taken when the synchronized acknowledge ends the access"
