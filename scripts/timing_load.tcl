source scripts/timing_common.tcl
source build/kit/kit.tcl
# the kit's liberty has timing groups on output ports (STA-1212), which the platform silences too
suppress_msg 1212

proc read_corner_libraries {corner} {
    foreach lib [concat $::kit_libs($corner) $::kit_macro_libs] {
        read_liberty $lib
    }
}

# the top with each lane instance linked to the lane's netlist and read with the lane's own SPEF
proc read_flat {corner} {
    set lane_netlist [input_file LANE_NETLIST]
    set lane_spef [input_file LANE_SPEF]
    set top_netlist [input_file TOP_NETLIST]
    set top_spef [input_file TOP_SPEF]
    read_corner_libraries $corner
    quiet "lane netlist" {read_verilog $lane_netlist}
    quiet "top netlist" {read_verilog $top_netlist}
    quiet link {link_design norm_top}

    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == norm_lane" *] {get_full_name $cell}]]
    if {$lanes eq ""} {
        error "no instance of norm_lane in $top_netlist"
    }
    quiet "top SPEF" {read_spef $top_spef}
    foreach lane $lanes {
        quiet "$lane SPEF" {read_spef -path $lane $lane_spef}
    }
    check_annotation
    read_flat_constraints
    return $lanes
}

proc read_flat_constraints {} {
    # the top's constraints name no memory, so the lane's derates are read first for the memory's 10%.
    # The top's own 5% then applies to every other cell.
    quiet "lane derates" {read_sdc constraints/norm_lane.derates.sdc}
    set ::clock_tree_built 1
    quiet "top constraints" {read_sdc constraints/norm_top.func.sdc}
    set_propagated_clock [all_clocks]
}

proc read_lane {corner} {
    set lane_netlist [input_file LANE_NETLIST]
    set lane_spef [input_file LANE_SPEF]
    read_corner_libraries $corner
    quiet "lane netlist" {read_verilog $lane_netlist}
    quiet link {link_design norm_lane}
    quiet "lane SPEF" {read_spef $lane_spef}
    check_annotation
    set ::clock_tree_built 1
    quiet "lane constraints" {read_sdc constraints/norm_lane.func.sdc}
    set_propagated_clock [all_clocks]
}
