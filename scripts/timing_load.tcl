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
    read_flat_constraints $lanes
    return $lanes
}

# The top's port budgets count from the mean clock arrival at the registers of the top, as in the top's
# sign-off, where each lane is a block read by its Liberty view and its registers are no part of that mean.
# In the flat session the lanes' registers, four out of five of all, would join the mean and move the reference
# by the lane's own insertion (a lane register at 534.7 ps was taken at SS on runs/r17), which shifts every port
# budget of the top. So while the top's constraints are read, the register list that the reference is taken from
# leaves out the pins inside the lanes; afterwards it is whole again. Register paths into, out of and inside the
# lanes are timed as before.
proc top_registers_only {lanes} {
    rename ::sta::all_registers ::sta::all_registers_whole
    set ::flat_lane_prefixes [lmap lane $lanes {string cat $lane /}]
    proc ::sta::all_registers {args} {
        set found {}
        foreach object [::sta::all_registers_whole {*}$args] {
            set name [get_full_name $object]
            set inside 0
            foreach prefix $::flat_lane_prefixes {
                if {[string first $prefix $name] == 0} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend found $object
            }
        }
        return $found
    }
}

proc all_registers_restore {} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_whole ::sta::all_registers
}

proc read_flat_constraints {lanes} {
    # the top's constraints name no memory, so the lane's derates are read first for the memory's 10%.
    # The top's own 5% then applies to every other cell.
    quiet "lane derates" {read_sdc constraints/norm_lane.derates.sdc}
    set ::clock_tree_built 1
    top_registers_only $lanes
    set code [catch {quiet "top constraints" {read_sdc constraints/norm_top.func.sdc}} result]
    all_registers_restore
    if {$code} {
        error $result
    }
    set_propagated_clock [all_clocks]
    # the registers that the port budgets count from, as the top's constraints chose them
    set ::flat_port_references {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        foreach lane $lanes {
            if {[string first $lane/ $label] == 0} {
                error "port reference $label of $clock lies inside $lane"
            }
        }
        lappend ::flat_port_references $clock $label
    }
    if {![llength $::flat_port_references]} {
        error "the top's constraints took no port reference"
    }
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
