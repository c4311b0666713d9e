source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_libraries {ss ff}
read_db $out/4_cts.odb
set block [ord::get_db_block]
read_constraints
source build/kit/rc.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells
set failures {}

# global route
# an overflow stops global_route with an error, so nothing below runs on a congested design
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [lindex [stage_summary "global route before repair" $block $cts_clock_port] 0]

# repair on global-route parasitics
# The longest wire is left to the tree's repair: here every repeater on a long wire reran the global
# router for its nets, and the repair had not finished 1,463 long wires after 20 minutes.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt

# gates and taps trimmed again on global-route parasitics
# The lines were trimmed on placement parasitics, and the long feed lines come out faster once routed.
# The electrical repair comes first, because it stops on the parasitics state after an incremental route.
if {[info exists cts_block_gates]} {
    estimate_parasitics -global_routing
    trim_clock_lines grt {global_route -start_incremental} {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    # the trim moved the register from which the port budgets count, so the constraints are read again
    if {[info exists cts_trim_reads_sdc] && $cts_trim_reads_sdc} {
        read_constraints
        estimate_parasitics -global_routing
    }
}

repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt

# a second setup round after the legalization
# On the top the repair reached -8.2 ps, and the hold buffers' legalization and the reroute of the
# moved nets took it to -40.7 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
lassign [stage_summary "global route" $block $cts_clock_port] summary
puts $summary
write_timing_report $out/5_1_grt_timing.txt
exec echo $summary >> $out/5_1_grt_timing.txt
write_db $out/5_1_grt.odb

# the slack that decides whether detailed routing starts
set channel [open $out/5_1_grt_slack.txt w]
puts $channel [list [sta::worst_slack -max -corner ss] [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]]
close $channel

