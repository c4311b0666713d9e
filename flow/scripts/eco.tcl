source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# extraction, in a session of its own
# Extraction drops the router's patches from the database it runs on, so the repair below works on a
# database that no extraction has touched.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $::env(ECO_EXTRACT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
}

proc extract {odb spef} {
    exec env ECO_EXTRACT=$odb ECO_SPEF=$spef openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

load_libraries {ss ff}
read_db $out/5_route.odb
set block [ord::get_db_block]
read_constraints
source build/kit/rc.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells
set failures {}

# extracted parasitics of the routed level
extract $out/5_route.odb $out/5_2_eco_input.spef
lassign [stage_summary "eco before repair" $block $cts_clock_port] summary
puts $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_2_eco_limits.txt

# a level that meets setup, hold and the electrical limits on extracted parasitics passes through unchanged
set misses 0
foreach corner {ss ff} {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
        incr misses
    }
}
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
incr misses [sta::max_fanout_violation_count]
if {$misses == 0} {
    puts "eco: setup, hold and electrical limits met, nothing to repair"
    file copy -force $out/5_route.odb $out/5_2_eco.odb
    exit
}
if {[info exists eco_repair] && !$eco_repair} {
    puts "eco: misses left to the final report, since this level's configuration turns the repair off"
    file copy -force $out/5_route.odb $out/5_2_eco.odb
    exit
}

# pins and places of every signal net, to find the nets that the repair touches
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# takes a buffer out of its net by odb, its loads joined to its input net
# The resizer's remove_buffers stops on the routed top, where it builds the joined net from global routes
# that do not reach the new loads (GRT-0703), so the netlist is edited directly and the joined nets get
# their global routes from an incremental route afterwards.
proc drop_buffer {block inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        return 0
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

proc recover_hold_buffers {block setup_margin hold_margin} {
    set candidates {}
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} {
            continue
        }
        incr count
        set setup [get_property [get_pins $name/Y] slack_max]
        if {$setup < $setup_margin} {
            lappend candidates [list $inst $name $setup]
        }
    }
    set removed 0
    set before [sta::worst_slack -max -corner ss]
    foreach candidate [lsort -real -index 2 $candidates] {
        lassign $candidate inst name
        set output [get_pins $name/Y]
        set hold [get_property $output slack_min]
        set edge [get_timing_edges -from [get_pins $name/A] -to $output]
        set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
        if {$hold - $delay - 3 >= $hold_margin} {
            incr removed [drop_buffer $block $inst]
        }
    }
    puts [format "eco: %d of %d hold buffers taken out, %d of them on paths under the setup margin; setup SS %.1f to %.1f ps, hold FF %.1f ps" \
        $removed $count [llength $candidates] $before [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
}

# each cell that drives a pin over the slew limit is swapped for the next larger size of its kind, in up to
# three rounds
proc size_up_slew_drivers {block report} {
    global out
    set sized 0
    for {set round 0} {$round < 3} {incr round} {
        set channel [open $report]
        set lines [split [read $channel] \n]
        close $channel
        set drivers {}
        set section 0
        foreach line $lines {
            if {[regexp {^max slew} $line]} {
                set section 1
                continue
            }
            if {$section && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                set net [get_nets -of_objects [get_pins $pin]]
                foreach driver [get_pins -of_objects $net -filter "direction==output"] {
                    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
                }
            }
        }
        if {[dict size $drivers] == 0} {
            break
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Z0-9a-z]+?)x([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind drive fast flavour]} {
                continue
            }
            set strength [string map {p .} $drive]
            set best ""
            foreach cell [get_lib_cells ${kind}x*$flavour] {
                set candidate [get_name $cell]
                if {[regexp "^${kind}x(\[0-9p\]+)${fast}${flavour}\$" $candidate -> other]
                        && [string map {p .} $other] > $strength && ![get_property $cell dont_use]} {
                    if {$best eq "" || [string map {p .} $other] < [lindex $best 1]} {
                        set best [list $candidate [string map {p .} $other]]
                    }
                }
            }
            if {$best ne ""} {
                replace_cell [get_cells $name] [lindex [get_lib_cells [lindex $best 0]] 0]
                incr changed
            }
        }
        incr sized $changed
        report_check_types -max_slew -violators > $report
        if {$changed == 0} {
            break
        }
    }
    puts "eco: $sized drivers sized up for slew, [sta::max_slew_violation_count] pins left over the limit"
}

# a load pin still over the slew limit at the end of a long net gets a buffer halfway from the driver
# A larger driver does not help there: on the routed top of runs/r14 a BUFx3 drove an AND4 155 um away at
# 346 ps of slew after three sizes up, most of it the wire's own.
proc buffer_slew_loads {block report buffer_cell} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set loads {}
    set section 0
    foreach line $lines {
        if {[regexp {^max slew} $line]} {
            set section 1
            continue
        }
        if {$section && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            set sta_pin [get_pins $pin]
            if {[get_property $sta_pin direction] ne "input"} {
                continue
            }
            dict lappend loads [get_full_name [get_nets -of_objects $sta_pin]] $sta_pin
        }
    }
    set added 0
    dict for {net pins} $loads {
        set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        set points [list [inst_location [$block findInst [get_full_name [get_cells -of_objects $driver]]]]]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [inst_location [$block findInst [get_full_name [get_cells -of_objects $pin]]]] px py
            set x [expr {$x + $px / [llength $pins]}]
            set y [expr {$y + $py / [llength $pins]}]
        }
        lassign [lindex $points 0] dx dy
        incr added
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -net [get_nets $net] -load_pins $pins \
            -location [list [expr {($dx + $x) / 2.0}] [expr {($dy + $y) / 2.0}]] -buffer_name eco_slew$added -net_name eco_slew${added}_net
    }
    puts "eco: $added buffers halfway to loads still over the slew limit"
}

remove_fillers
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on extracted parasitics
# With the source set to detailed routing the resizer keeps the extracted parasitics of every net that
# it does not edit.
est::set_parasitics_src detailed_routing

# The router's callbacks on every edit need its grid, so it is started on the routed level and closed
# again at once. Setup is repaired only by sizing and threshold swaps and slew by sizing drivers up,
# because the electrical repair, buffering and buffer removal build their trees from global routes, and
# those rebuilt from the routed database do not reach every pin (RSZ-0074, runs/r14). The clock lines are
# not trimmed here: the buffers that a trim adds have no parasitics until the level is routed again, so
# every repair after it would time a clock that is not the one routed (251 tap stages in runs/r14).
global_route -start_incremental
global_route -end_incremental -allow_congestion

# hold buffers that a failing setup path carries and that hold at every corner can spare
# Hold is repaired before routing on estimated parasitics. On the routed top of runs/r14 the input port
# paths carried three hold buffers in front of the input buffer, shared by a receive slice's skid
# register that still had 59.8 ps of hold slack at FF once extracted, while the other branch missed setup
# by 62.8 ps. A buffer goes when the worst hold slack through it at any corner, less its own least delay
# and 3 ps, keeps the hold margin. The candidates are taken worst setup first, and the slack is read
# again after each removal, so a chain loses only as many buffers as its hold allows.
recover_hold_buffers $block $repair_setup_margin $repair_hold_margin
global_route -start_incremental
global_route -end_incremental -allow_congestion
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# drivers over the slew limit are sized up, since the electrical repair cannot run here
report_check_types -max_slew -violators > $out/5_2_eco_slew.txt
size_up_slew_drivers $block $out/5_2_eco_slew.txt
buffer_slew_loads $block $out/5_2_eco_slew.txt [lindex $kit_buffer 0]

repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin

# only new and resized cells move, so the others are locked around the legalization
# The incremental global route stays closed through the repair, because on the routed top the resizer's
# parasitic updates inside it met full routing resources (GRT-0232) and left the estimate inconsistent
# (EST-0104).
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $out/5_2_eco_congestion.rpt

# every net loses its wires and keeps its guides, the touched ones from the incremental global route
# With the untouched nets kept as routed, the router still worked over the whole die and stopped on a
# register beside a resized one without a pin access point (DRT-1231, runs/r14), so the level is routed
# again from its guides, which computes every pin's access afresh.
set after [net_signatures $block]
set touched 0
set kept 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        incr touched
    } else {
        incr kept
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $touched nets touched by the repair, $kept untouched, all routed again from their guides"

set fill_cells {}
foreach cell $kit_fill_cells {
    foreach flavour {R L SL} {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $out/5_2_eco_drc.rpt -verbose 1
write_db $out/5_2_eco.odb

# markers, antennas and open nets
if {![file exists $out/5_2_eco_drc.rpt]} {
    lappend failures "no marker report from the router"
} else {
    set channel [open $out/5_2_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers > 0} {
        lappend failures "$markers router markers in $out/5_2_eco_drc.rpt"
    }
    puts "eco: $markers router markers"
}
set antenna_nets [check_antennas -report_file $out/5_2_eco_antenna.rpt]
if {$antenna_nets > 0} {
    lappend failures "$antenna_nets nets break the antenna rules"
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    lappend failures "$unrouted nets without wires"
}

# extracted again
extract $out/5_2_eco.odb $out/5_2_eco_output.spef
puts [lindex [stage_summary "eco after repair" $block $cts_clock_port] 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/5_2_eco_limits.txt

if {$failures ne {}} {
    puts "eco: [llength $failures] failures"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
