# shared by the clock tree, routing and finishing stages

# read once the corners are loaded, so the tree's latency is known
# a level's flow-only exceptions follow the constraints
proc read_constraints {} {
    global design_sdc design_flow_exceptions
    set ::clock_tree_built 1
    read_sdc $design_sdc
    apply_flow_limits
    if {[info exists design_flow_exceptions]} {
        foreach command $design_flow_exceptions {
            uplevel #0 $command
        }
    }
    set_propagated_clock [all_clocks]
}

# the flow's own fanout limit for the repairs, on top of the flow constraints; sign-off does not read it
proc apply_flow_limits {} {
    global design_max_fanout
    if {[info exists design_max_fanout]} {
        set_max_fanout $design_max_fanout [current_design]
    }
}

proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# nets of the tree below the clock port that drive registers or clock gates
proc tree_leaf_nets {root} {
    set leaves {}
    set frontier [list $root]
    while {$frontier ne {}} {
        set frontier [lassign $frontier net]
        set drives_sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_sink $iterm]} {
                set drives_sinks 1
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
        if {$drives_sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}

proc late_rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# late rising arrival at every register and memory clock pin, counted from the clock port's loads,
# which leaves out the outside driver
proc clock_latencies {clock_port} {
    # arrivals are only computed on demand
    sta::worst_slack -max
    set block [ord::get_db_block]
    set starts {}
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        lappend starts [late_rise_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set start [tcl::mathfunc::min {*}$starts]
    set clock ""
    foreach candidate [all_clocks] {
        if {$clock_port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
            set clock [get_name $candidate]
        }
    }
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master in $::design_blackboxes} {
            continue
        }
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            continue
        }
        set arrival [late_rise_arrival $pin]
        if {$arrival eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set latencies [get_full_name $pin] [expr {$arrival - $start}]
    }
    return $latencies
}

# a hardened block's own tree, as the shortest and longest path from its clock pin in the slow view
proc block_tree_delays {master} {
    global design_block_libs
    set channel [open $design_block_libs(ss)]
    set text [read $channel]
    close $channel
    set delays {}
    foreach type {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> delay]} {
            error "no $type clock tree path in $design_block_libs(ss)"
        }
        lappend delays $delay
    }
    return $delays
}

# clock pins of the hardened blocks with their late arrival, counted as for registers
proc block_clock_arrivals {clock_port} {
    global design_blackboxes cts_block_clock_pin
    if {$design_blackboxes eq {}} {
        return {}
    }
    sta::worst_slack -max
    set block [ord::get_db_block]
    set start [tcl::mathfunc::min {*}[lmap iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        late_rise_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]]
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $design_blackboxes} {
            continue
        }
        set arrival [late_rise_arrival [sta::find_pin [$inst getName]/$cts_block_clock_pin]]
        if {$arrival eq ""} {
            error "no clock arrival at [$inst getName]/$cts_block_clock_pin"
        }
        dict set arrivals [$inst getName] [list [[$inst getMaster] getName] [expr {$arrival - $start}]]
    }
    return $arrivals
}

# the slow corner gives every late arrival
# a hardened block's registers count from its clock pin over the shortest and longest path of its own tree
proc clock_summary {clock_port} {
    set latencies [clock_latencies $clock_port]
    if {[dict size $latencies] == 0} {
        error "no register clock pin has an arrival"
    }
    set values [dict values $latencies]
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set summary [dict create pins [llength $values] insertion $longest shortest $shortest mean $mean skew [expr {$longest - $shortest}]]
    set arrivals [block_clock_arrivals $clock_port]
    if {[dict size $arrivals] == 0} {
        return $summary
    }
    set block_low {}
    set block_high {}
    foreach {name entry} $arrivals {
        lassign $entry master arrival
        lassign [block_tree_delays $master] tree_min tree_max
        lappend block_low [expr {$arrival + $tree_min}]
        lappend block_high [expr {$arrival + $tree_max}]
    }
    set block_mean [expr {([tcl::mathop::+ {*}$block_low] + [tcl::mathop::+ {*}$block_high]) / (2.0 * [llength $block_low])}]
    set all_longest [tcl::mathfunc::max $longest {*}$block_high]
    set all_shortest [tcl::mathfunc::min $shortest {*}$block_low]
    return [dict merge $summary [dict create top_insertion $longest top_skew [expr {$longest - $shortest}] \
        block_mean $block_mean block_pin_spread [expr {[tcl::mathfunc::max {*}$block_low] - [tcl::mathfunc::min {*}$block_low]}] \
        insertion $all_longest skew [expr {$all_longest - $all_shortest}]]]
}

proc cell_summary {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set lvt 0
    set hold 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        } elseif {[string match *_L $name]} {
            incr lvt
        }
        if {[string match hold* [$inst getName]]} {
            incr hold
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [dict create cells $cells area $area slvt_pct [expr {100.0 * $slvt / $cells}] lvt_pct [expr {100.0 * $lvt / $cells}] hold_buffers $hold]
}

# one line for the log and the report, slack in ps
proc stage_summary {stage block clock_port} {
    set cells [cell_summary $block]
    set clock [clock_summary $clock_port]
    set line [format "%s: %d cells, %.1f um2, SLVT %.1f%%, LVT %.1f%%, hold buffers %d, setup SS WNS %.1f TNS %.1f, hold FF WNS %.1f TNS %.1f, hold SS WNS %.1f, clock insertion %.1f, skew %.1f" \
        $stage [dict get $cells cells] [dict get $cells area] [dict get $cells slvt_pct] [dict get $cells lvt_pct] [dict get $cells hold_buffers] \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff] \
        [sta::worst_slack -min -corner ss] \
        [dict get $clock insertion] [dict get $clock skew]]
    if {[dict exists $clock block_mean]} {
        append line [format ", own registers insertion %.1f skew %.1f mean %.1f, block registers mean %.1f, block pins spread %.1f" \
            [dict get $clock top_insertion] [dict get $clock top_skew] [dict get $clock mean] [dict get $clock block_mean] [dict get $clock block_pin_spread]]
    }
    return [list $line [dict merge $cells $clock]]
}

proc write_timing_report {path} {
    report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $path
    report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $path
    report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $path
    report_clock_latency -scenes ss -digits 1 >> $path
    report_clock_skew -setup -scenes ss -digits 1 >> $path
    report_clock_skew -hold -scenes ff -digits 1 >> $path
}

# gates and taps trimmed
# A buffer goes in front of each block gate whose block pin is more than half a stage early against the
# latest one. Then stages are added or taken behind each tap's first buffer until the mean arrival at its
# registers lies within half a stage of the blocks' registers. Each round changes every line by its whole
# offset between the two given commands, the second of which brings the parasitics up to date.
# the resizer's own commands edit the lines, because the parasitics estimate stops with an inconsistent
# state (EST-0104) after edits made directly in the database during an incremental global route
proc insert_clock_buffer {block master name loads location} {
    set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    # the resizer appends a number to the names it is given
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets [[[lindex $loads 0] getNet] getName]] \
        -load_pins $pins -location $location -buffer_name $name -net_name ${name}_out]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}

proc inst_location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$input getWire] eq "NULL" && [$output getWire] eq "NULL"} {
        remove_buffers [list [get_cells [$inst getName]]]
        return
    }

    # on a routed level the resizer's removal hands the loads to a net whose wires do not reach them and
    # stops (GRT-0703), so the stage is taken out in the database and both nets are routed again
    foreach net [list $input $output] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# setup repair of a stage before global routing, on the parasitics of a trial global route
# Placement's estimate runs each wire straight, also over the lanes, whose obstructions cover M1 to M6, while
# the router takes the channels around them and lower layers. The trial routes are dropped at the end, since
# the later stages move cells and route globally again.
proc repair_setup_on_global_route {tag margin args} {
    global route_signal_layers route_adjustment
    set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    repair_timing -setup -setup_margin $margin {*}$args
    puts [format "%s: setup on global-route parasitics WNS %.1f ps TNS %.1f ps, after its repair WNS %.1f ps TNS %.1f ps" \
        $tag $wns $tns [sta::worst_slack -max] [sta::total_negative_slack -max]]
    detailed_placement
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    estimate_parasitics -placement
}

# hold buffers between an input port and its port buffer go behind the port buffer
# The hold repair delays a failing input path at its first driver, the port, so the delay lands ahead of every
# branch of the port: on the top of runs/r21 three hold buffers (91 ps at SS) stood between rx5_tdata[43] and
# its port buffer for the receive slice's skid register, and also delayed the bypass to lane_rx_tdata[363],
# which kept 185 ps of hold slack at FF. A chain moves behind the port buffer, to the branches that need it,
# where the other branches keep the hold margin without it, and the port's net is fixed so that later hold
# repairs also go behind the port buffer.
proc move_port_hold_chains {block hold_margin} {
    set moved 0
    set buffers 0
    foreach bterm [$block getBTerms] {
        set port_net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" || [llength [$port_net getITerms]] != 1} {
            continue
        }
        set chain {}
        set net $port_net
        while {[llength [set net_loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]] == 1} {
            set inst [[lindex $net_loads 0] getInst]
            if {![regexp {^hold[0-9]+$} [$inst getName]]} {
                break
            }
            lappend chain $inst
            set net [[$inst findITerm Y] getNet]
        }
        if {$chain eq {} || [llength $net_loads] != 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set port_buffer [[lindex $net_loads 0] getInst]
        if {![string match input* [$port_buffer getName]] || [$port_buffer findITerm Y] eq "NULL"} {
            continue
        }
        set branch_net [[$port_buffer findITerm Y] getNet]
        set loads [lmap iterm [$branch_net getITerms] {expr {[$iterm getInst] eq $port_buffer ? [continue] : $iterm}}]
        if {[llength $loads] < 2 || [llength [$branch_net getBTerms]] > 0} {
            continue
        }
        set delay 0.0
        foreach inst $chain {
            set edge [get_timing_edges -from [sta::find_pin [$inst getName]/A] -to [sta::find_pin [$inst getName]/Y]]
            set delay [expr {$delay + max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
        }
        set spare {}
        set need {}
        foreach iterm $loads {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slack_min] - $delay - 3 >= $hold_margin} {
                lappend spare $iterm
            } else {
                lappend need $iterm
            }
        }
        if {$spare eq {} || $need eq {}} {
            continue
        }
        set first [[lindex $chain 0] findITerm A]
        set buffer_input [$port_buffer findITerm A]
        $first disconnect
        $buffer_input disconnect
        $buffer_input connect $port_net
        $first connect $branch_net
        foreach iterm $need {
            $iterm disconnect
            $iterm connect $net
        }
        $port_net setDoNotTouch 1
        incr moved
        incr buffers [llength $chain]
    }
    return [list $moved $buffers]
}

# electrical repair of a stage before global routing, on the parasitics of a trial global route
# Placement's estimate gives a long wire the kit's average signal layer, while the router takes it over the
# lanes on M7: the wire from place8915 to place8911 across lane 1 reached 296.6 ps of slew estimated and
# 132.9 ps on a trial global route, and the tree stage's repair buffered it from the channel beside the lane,
# 55 um off its line, 131 ps later at column_data[19] (runs/r22).
proc repair_design_on_global_route {args} {
    global route_signal_layers route_adjustment
    set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
    repair_design {*}$args
    detailed_placement
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    estimate_parasitics -placement
}

# registers behind each tap, through the tap's buffers and clock gates
proc tap_registers {block clock_port} {
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp "^${clock_port}_tap(\\d+)_line0\$" [$inst getName] -> tap]} {
            continue
        }
        set pins {}
        set frontier [list [[$inst findITerm Y] getNet]]
        while {$frontier ne {}} {
            set frontier [lassign $frontier net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match ICG* $master]} {
                    set output [$load findITerm GCLK]
                } elseif {[string match BUF* $master]} {
                    set output [$load findITerm Y]
                } elseif {[is_clock_sink $iterm]} {
                    lappend pins [$load getName]/CLK
                    continue
                } else {
                    continue
                }
                if {[$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
        dict set taps $tap $pins
    }
    return $taps
}

proc tap_offsets {taps} {
    global cts_clock_port
    set block_low 0.0
    set block_high 0.0
    set count 0
    foreach {name entry} [block_clock_arrivals $cts_clock_port] {
        lassign $entry master arrival
        lassign [block_tree_delays $master] tree_min tree_max
        set block_low [expr {$block_low + $arrival + $tree_min}]
        set block_high [expr {$block_high + $arrival + $tree_max}]
        incr count
    }
    set block_mean [expr {($block_low + $block_high) / (2.0 * $count)}]
    set latencies [clock_latencies $cts_clock_port]
    set offsets {}
    dict for {tap pins} $taps {
        set values {}
        foreach pin $pins {
            set pin [string map {\\ ""} $pin]
            if {[dict exists $latencies $pin]} {
                lappend values [dict get $latencies $pin]
            }
        }
        if {$values ne {}} {
            dict set offsets $tap [expr {$block_mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $offsets
}

proc tap_stages {head} {
    set stages [list $head]
    while 1 {
        set output [[lindex $stages end] findITerm Y]
        set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
        if {[llength $loads] != 1 || ![string match *_line* [[[lindex $loads 0] getInst] getName]]} {
            return $stages
        }
        lappend stages [[lindex $loads 0] getInst]
    }
}

proc trim_clock_lines {tag begin update} {
    global cts_clock_port cts_block_clock_pin cts_delay_cell cts_delay_step
    set block [ord::get_db_block]
    set line_master [[ord::get_db] findMaster $cts_delay_cell]
    set step $cts_delay_step
    set added 0
    set removed 0
    # the target stays the latest pin of the first round, so that a buffer that overshoots does not
    # pull every other gate after it
    set rounds [expr {$update eq "" ? 1 : 10}]
    set latest [tcl::mathfunc::max {*}[lmap {name entry} [block_clock_arrivals $cts_clock_port] {lindex $entry 1}]]
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [block_clock_arrivals $cts_clock_port]
        set early [lmap {name entry} $arrivals {expr {$latest - [lindex $entry 1] > $step / 2.0 ? $name : [continue]}}]
        if {$early eq {}} {
            break
        }
        uplevel #0 $begin
        set changed 0
        foreach {name entry} $arrivals {
            if {$latest - [lindex $entry 1] <= $step / 2.0} {
                continue
            }
            set count [expr {max(1, int(floor(($latest - [lindex $entry 1]) / double($step) + 0.25)))}]
            set gate [[[[$block findInst $name] findITerm $cts_block_clock_pin] getNet] getITerms]
            set gate [lindex [lmap iterm $gate {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            for {set index 0} {$index < $count} {incr index} {
                incr added
                insert_clock_buffer $block $cts_delay_cell ${cts_clock_port}_gate_line_${tag}$added [list [$gate findITerm CLK]] [inst_location $gate]
            }
            incr changed
        }
        uplevel #0 $update
    }
    set arrivals [block_clock_arrivals $cts_clock_port]
    set pins [lmap {name entry} $arrivals {lindex $entry 1}]
    puts [format "%s: block clock pins from %.1f to %.1f ps after %d gate buffers" $tag [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $added]

    # shared delay, after the tree only
    # where the taps hang off a root of their own and the block gates off another, a stage goes in front
    # of the gates' root while the latest tap is more than a stage late, and in front of the taps' root
    # while even the latest tap is more than one and a half stages early. Later stages leave it, since a
    # stage in front of the gates' root at global route took the insertion to 580 ps of the 600 allowed.
    set taps [tap_registers $block $cts_clock_port]
    set offsets [tap_offsets $taps]
    set gate_root [$block findInst ${cts_clock_port}_gate_root]
    set tap_root [$block findInst ${cts_clock_port}_root]
    set shared {0 0}
    if {$tag eq "cts" && $gate_root ne "NULL" && $tap_root ne "NULL"} {
        for {set round 0} {$round < 4 * $rounds} {incr round} {
            set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
            if {$earliest < -$step} {
                set count [expr {max(1, int(floor(-$earliest / double($step) - 0.25)))}]
                set root $gate_root
                set side 0
            } elseif {$earliest > 1.5 * $step} {
                set count [expr {max(1, int(floor($earliest / double($step) - 1.0)))}]
                set root $tap_root
                set side 1
            } else {
                break
            }
            uplevel #0 $begin
            for {set index 0} {$index < $count} {incr index} {
                lset shared $side [expr {[lindex $shared $side] + 1}]
                insert_clock_buffer $block $cts_delay_cell [$root getName]_line_${tag}[lindex $shared $side] [list [$root findITerm A]] [inst_location $root]
            }
            uplevel #0 $update
            set offsets [tap_offsets $taps]
            if {$update eq ""} {
                break
            }
        }
    }
    puts [format "%s: %d stages in front of the gates' root and %d in front of the taps' root" $tag {*}$shared]

    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        if {[lsearch -not -inline [lmap value [dict values $offsets] {expr {abs($value) > $step / 2.0}}] 0] eq ""} {
            break
        }
        uplevel #0 $begin
        set changed 0
        dict for {tap offset} $offsets {
            if {abs($offset) <= $step / 2.0} {
                continue
            }
            set count [expr {max(1, int(round(abs($offset) / double($step))))}]
            set head [$block findInst ${cts_clock_port}_tap${tap}_line0]
            if {$offset > 0} {
                for {set index 0} {$index < $count} {incr index} {
                    incr added
                    set loads [lsearch -all -inline -not [[[$head findITerm Y] getNet] getITerms] [$head findITerm Y]]
                    insert_clock_buffer $block $cts_delay_cell ${cts_clock_port}_tap${tap}_line_${tag}$added $loads [inst_location $head]
                }
                incr changed
            } else {
                for {set index 0} {$index < $count} {incr index} {
                    set stages [tap_stages $head]
                    if {[llength $stages] < 2} {
                        break
                    }
                    remove_clock_buffer [lindex $stages 1]
                    incr removed
                    incr changed
                }
            }
        }
        uplevel #0 $update
        if {$changed == 0} {
            break
        }
        set offsets [tap_offsets $taps]
    }
    set stages [lmap tap [dict keys $offsets] {llength [tap_stages [$block findInst ${cts_clock_port}_tap${tap}_line0]]}]
    set values [dict values $offsets]
    puts [format "%s: %d taps of %d to %d stages after %d added and %d taken, their registers from %.1f ps before to %.1f ps after the blocks' registers" \
        $tag [dict size $offsets] [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] $added $removed \
        [tcl::mathfunc::max {*}$values] [expr {-[tcl::mathfunc::min {*}$values]}]]
}

# the electrical repair's longest wire between repeaters, where the configuration sets one
# A net's slew grows with the square of its length: on the routed top of runs/r15 a BUFx16f reached 265 ps
# at a load 160 um away and a BUFx8 435 ps at 230 um, against 320 ps, where the repair's own estimate had
# let them pass.
proc wire_length_args {} {
    global repair_max_wire_length
    if {[info exists repair_max_wire_length]} {
        return [list -max_wire_length $repair_max_wire_length]
    }
    return {}
}

# clock gates
# synthesis leaves the weakest gate, which needs a deep tree below it, so every gate is swapped for a stronger one.
# A gate of a few hundred registers still has a tree of its own below it, which sets the insertion, so its
# registers are split by location into groups that each get a copy of the gate beside them.
# Returns the number of gates swapped and of copies added.
proc split_by_location {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set entries {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend entries [list $x $y $iterm]
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $index $entries] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

# halves by location until a group holds at most limit sinks within extent along both axes
proc split_by_extent {iterms limit extent} {
    set xs {}
    set ys {}
    set entries {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend entries [list $x $y $iterm]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || ([llength $iterms] <= $limit && max($width, $height) <= $extent)} {
        return [list $iterms]
    }
    set sorted [lmap entry [lsort -integer -index [expr {$width > $height ? 0 : 1}] $entries] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_extent [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
        [split_by_extent [lrange $sorted $half end] $limit $extent]]
}

proc clone_clock_gates {} {
    global kit_clock_gate cts_gate cts_gate_fanout cts_gate_extent
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $cts_gate]
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kit_clock_gate} {
            $inst swapMaster $gate_master
            incr gates
        }
    }
    set clones 0
    foreach gate [$block getInsts] {
        if {[$gate getMaster] ne $gate_master} {
            continue
        }
        set output [$gate findITerm GCLK]
        set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
        if {[info exists cts_gate_extent]} {
            set groups [split_by_extent $sinks $cts_gate_fanout [expr {round($cts_gate_extent * [$block getDbUnitsPerMicron])}]]
        } else {
            set groups [split_by_location $sinks $cts_gate_fanout]
        }
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$gate getName]_gclk$index]
                [$copy findITerm GCLK] connect $net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            set x 0
            set y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    return [list $gates $clones]
}

# placement's view of the clock tree, with ideal clocks
# The tree balances the top's registers to the middle of a hardened block's internal clock tree, between its
# shortest and longest path, so for setup a block's clock pin launches late and captures early by half that
# span. A clock gate's clock pin lies ahead of its registers by the gate's own delay, place_gate_clock_lead,
# and a block gate's ahead of the block's pin by that delay and ahead of the top's registers by the middle of
# the block's tree as well. Ideal latency set on a pin holds for the clock network behind it, so each gate's
# output is set back to none. With place_register_clock_spread the registers' clock pins launch late and
# capture early by half that spread, the skew that the tree leaves among them.
proc apply_placement_clock_model {} {
    global design_blackboxes cts_block_clock_pin cts_block_gates cts_gate kit_clock_gate place_gate_clock_lead
    global place_register_clock_spread place_port_clock_derate
    set block [ord::get_db_block]
    set middle 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $design_blackboxes} {
            continue
        }
        lassign [block_tree_delays $master] tree_min tree_max
        set middle [expr {($tree_min + $tree_max) / 2.0}]
        set pin [sta::find_pin [$inst getName]/$cts_block_clock_pin]
        set_clock_latency -max [expr {$tree_max - $middle}] $pin
        set_clock_latency -min [expr {$tree_min - $middle}] $pin
    }
    set block_gates {}
    if {[info exists cts_block_gates]} {
        set block_gates [lmap cell [get_cells $cts_block_gates] {get_full_name $cell}]
    }
    set gates 0
    foreach inst [$block getInsts] {
        set lead $place_gate_clock_lead
        if {[string map {\\ ""} [$inst getName]] in $block_gates} {
            set lead [expr {$lead + $middle}]
        } elseif {[[$inst getMaster] getName] ni [list $kit_clock_gate $cts_gate]} {
            continue
        }
        set_clock_latency [expr {-$lead}] [sta::find_pin [$inst getName]/CLK]
        set_clock_latency 0 [sta::find_pin [$inst getName]/GCLK]
        incr gates
    }
    # the top's own registers spread around the tree's target, half of it early and half late
    if {[info exists place_register_clock_spread]} {
        set half [expr {$place_register_clock_spread / 2.0}]
        set pins {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {$master ni $design_blackboxes && ![string match ICG* $master]} {
                lappend pins $pin
            }
        }
        set_clock_latency -max $half $pins
        set_clock_latency -min [expr {-$half}] $pins
    }
    # a port's budget counts from a register's clock pin, late against the capturing register's early
    # arrival and without common path credit, while every clock pin above has a latency of its own, so
    # the clocks' own latency reaches the port budgets only
    if {[info exists place_port_clock_derate]} {
        set_clock_latency -max $place_port_clock_derate [all_clocks]
        set_clock_latency -min [expr {-$place_port_clock_derate}] [all_clocks]
    }
    return $gates
}
