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

# Port budgets count from the mean clock arrival at a level's registers ('at_mean_arrival' in the
# constraints). Sign-off reads the layout, where the memories and, at the top, the lanes are blocks, and
# leaves their clock pins out of that mean. These sessions read netlists, where the lanes' registers are
# registers of the design, four out of five of the top's (a lane register at 534.7 ps became the reference of
# every top port at SS on runs/r17), and the memories count as registers too. So while a level's constraints
# are read, the register list that the reference is taken from leaves out the pins inside the lanes and those
# of memories; afterwards it is whole again, and register paths into, out of and inside the lanes and to the
# memories are timed as before.
proc registers_as_signoff {prefixes} {
    rename ::sta::all_registers ::sta::all_registers_whole
    set ::block_prefixes $prefixes
    proc ::sta::all_registers {args} {
        set found {}
        foreach object [::sta::all_registers_whole {*}$args] {
            set name [get_full_name $object]
            set inside 0
            foreach prefix $::block_prefixes {
                if {[string first $prefix $name] == 0} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            if {[catch {$object instance} instance]} {
                set instance $object
            }
            set cell [get_property $instance liberty_cell]
            if {$cell ne "" && [get_property $cell is_memory]} {
                continue
            }
            lappend found $object
        }
        return $found
    }
}

proc all_registers_restore {} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_whole ::sta::all_registers
}

# reads a level's constraints with the port reference taken as sign-off takes it, and keeps the reference
# registers in port_references as clock and pin name
proc read_level_constraints {sdc prefixes} {
    registers_as_signoff $prefixes
    set code [catch {quiet "constraints" [list read_sdc $sdc]} result]
    all_registers_restore
    if {$code} {
        error $result
    }
    set ::port_references {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        foreach prefix $prefixes {
            if {[string first $prefix $label] == 0} {
                error "port reference $label of $clock lies inside [string trimright $prefix /]"
            }
        }
        lappend ::port_references $clock $label
    }
    if {![llength $::port_references]} {
        error "$sdc took no port reference"
    }
}

proc read_flat_constraints {lanes} {
    # the top's constraints name no memory, so the lane's derates are read first for the memory's 10%.
    # The top's own 5% then applies to every other cell.
    quiet "lane derates" {read_sdc constraints/norm_lane.derates.sdc}
    set ::clock_tree_built 1
    read_level_constraints constraints/norm_top.func.sdc [lmap lane $lanes {string cat $lane /}]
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
    read_level_constraints constraints/norm_lane.func.sdc {}
    set_propagated_clock [all_clocks]
}
