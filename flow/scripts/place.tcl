source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_libraries ss
read_db $out/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints
# a constraint that matches nothing is an error here, not a warning
sta::redirect_string_begin
read_sdc $design_sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp {^\[WARNING STA-[0-9]+\]} $line] || [regexp {^\[ERROR} $line]} {
        lappend failures "sdc: $line"
    }
}
apply_flow_limits
source build/kit/rc.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells
if {[info exists place_clock_model]} {
    apply_placement_clock_model
}

# macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
puts "place: [llength $macros] macros checked"
proc stop_on_failures {} {
    global failures
    if {$failures ne {}} {
        puts "place: [llength $failures] failures"
        foreach failure $failures {
            puts "  $failure"
        }
        exit 1
    }
}
stop_on_failures

# the cell that drives a net, or all the logic behind it back to registers and ports
proc driving_logic {net first_only} {
    set cells {}
    set queue [list $net]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            error "no net to trace"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "OUTPUT" || $inst in $cells || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                continue
            }
            lappend cells $inst
            if {$first_only} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $cells
}

# cells held beside a pin
# they stay fixed through global placement and are released before legalization
set held {}
if {[info exists pin_cells]} {
    foreach {port patterns} $pin_cells {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {![string match $port [$bterm getName]]} {
                continue
            }
            incr matched
            set cells {}
            foreach pattern $patterns {
                if {$pattern eq "driver"} {
                    lappend cells {*}[driving_logic [$bterm getNet] 1]
                } elseif {[lindex $pattern 0] eq "cone"} {
                    lappend cells {*}[driving_logic [$block findNet [lindex $pattern 1]] 0]
                } else {
                    lappend cells {*}[lmap cell [get_cells $pattern] {sta::sta_to_db_inst $cell}]
                }
            }
            if {$cells eq {}} {
                lappend failures "no cell to hold beside [$bterm getName]"
            }
            set pin [lindex [$bterm getBBox] 0]
            foreach inst $cells {
                set master [$inst getMaster]
                set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
                set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
        if {$matched == 0} {
            lappend failures "no port matches $port"
        }
    }
}
puts "place: [llength $held] cells held beside their pins"

# register groups in regions
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

# the seed registers, the registers that they reach through logic, and the logic that loads only these
proc register_group {seeds} {
    set members {}
    foreach inst $seeds {
        dict set members $inst 1
    }
    set queue $seeds
    set seen {}
    while {$queue ne {}} {
        set queue [lassign $queue inst]
        foreach output [signal_iterms $inst OUTPUT] {
            foreach sink [[$output getNet] getITerms] {
                set next [$sink getInst]
                if {[$sink getIoType] ne "INPUT" || [dict exists $seen $next] || [[$next getMaster] isBlock]} {
                    continue
                }
                dict set seen $next 1
                if {[[$next getMaster] getName] eq $::kit_clock_gate} {
                    # a register whose enable became a clock gate is reached through the gate's clock
                    dict set members $next 1
                    foreach load [[[$next findITerm GCLK] getNet] getITerms] {
                        if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] isSequential]} {
                            dict set members [$load getInst] 1
                        }
                    }
                } elseif {[[$next getMaster] isSequential]} {
                    dict set members $next 1
                } else {
                    lappend queue $next
                }
            }
        }
    }
    set queue [dict keys $members]
    while {$queue ne {}} {
        set queue [lassign $queue inst]
        foreach input [signal_iterms $inst INPUT] {
            foreach driver [[$input getNet] getITerms] {
                set candidate [$driver getInst]
                set master [$candidate getMaster]
                if {[$driver getIoType] ne "OUTPUT" || [dict exists $members $candidate] ||
                    [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
                    continue
                }
                set owned 1
                foreach output [signal_iterms $candidate OUTPUT] {
                    if {[llength [[$output getNet] getBTerms]] > 0} {
                        set owned 0
                    }
                    foreach sink [[$output getNet] getITerms] {
                        if {$sink ne $output && ![dict exists $members [$sink getInst]]} {
                            set owned 0
                            break
                        }
                    }
                }
                if {$owned} {
                    dict set members $candidate 1
                    lappend queue $candidate
                }
            }
        }
    }
    return [dict keys $members]
}

if {[info exists placement_regions]} {
    foreach region $placement_regions {
        lassign $region name reference edge depth patterns
        set box [[sta::sta_to_db_inst [get_cells $reference]] getBBox]
        set depth [expr {round($depth * $dbu)}]
        switch $edge {
            north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
            south {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
            east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
            west {set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
        }
        set seeds [lmap cell [get_cells $patterns] {sta::sta_to_db_inst $cell}]
        if {$seeds eq {}} {
            lappend failures "region $name has no seed registers"
            continue
        }
        set db_region [odb::dbRegion_create $block $name]
        odb::dbBox_create $db_region {*}$strip
        set group [odb::dbGroup_create $db_region $name]
        set area 0.0
        foreach inst [register_group $seeds] {
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        set strip_area [expr {([lindex $strip 2] - [lindex $strip 0]) * ([lindex $strip 3] - [lindex $strip 1]) / double($dbu * $dbu)}]
        puts [format "place: region %s holds %d cells, %.1f um2 in %.1f um2" $name [llength [$group getInsts]] $area $strip_area]
    }
}
stop_on_failures

# global placement
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# scan chains in placement order
# flops are ordered along horizontal strips, alternating direction, and the order is cut into equal chains
set strip [expr {round(10.0 * $dbu)}]
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        lappend failures "scan flop [$inst getName] has [llength $clocks] clocks"
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops_by_clock [get_name $clocks] [list $row $key $inst]
}
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name has no net"
    }
    return [$bterm getNet]
}
set buffer_master [[ord::get_db] findMaster [lindex $kit_buffer 0]]
foreach {clock chains} $scan_chains {
    if {![dict exists $flops_by_clock $clock]} {
        lappend failures "no scan flops on $clock"
        continue
    }
    set ordered [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
    set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
    set count [llength $ordered]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set members [lrange $ordered $first $last]
        if {[llength $members] >= $scan_chain_limit} {
            lappend failures "chain $chain has [llength $members] flops"
        }

        # the chain ends at whichever of its two ends lies nearer the output port
        set port [lindex [[$block findBTerm scan_out\[$chain\]] getBBox] 0]
        set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
        set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
        lassign [[lindex $members 0] getLocation] head_x head_y
        lassign [[lindex $members end] getLocation] tail_x tail_y
        if {abs($head_x - $port_x) + abs($head_y - $port_y) < abs($tail_x - $port_x) + abs($tail_y - $port_y)} {
            set members [lreverse $members]
        }

        # a chain must not end on a synchronizer's first stage
        set end [llength $members]
        while {$end > 1} {
            set tail [[lindex $members [expr {$end - 1}]] getName]
            set excluded 0
            foreach pattern $scan_end_excluded {
                if {[string match $pattern $tail]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                break
            }
            incr end -1
        }
        if {$end < [llength $members]} {
            set moved [lrange $members $end end]
            set members [linsert [lrange $members 0 [expr {$end - 1}]] [expr {$end - 1}] {*}$moved]
        }

        set previous [port_net scan_in\[$chain\]]
        foreach flop $members {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                [$flop findITerm QN] connect $previous
            }
        }

        # the output port was tied low until the chain exists
        set output [port_net scan_out\[$chain\]]
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                $iterm disconnect
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm [lindex $kit_buffer 1]] connect $previous
        [$buffer findITerm [lindex $kit_buffer 2]] connect $output
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "place: chain $chain on $clock, [llength $members] flops"
    }
}

# The tie cells that held scan_out low until stitching stay in place, unloaded. Destroying them here
# crashed repair_design (signal 11 in OpenSTA's flat net lookup) on the lane's netlist of 6533c28.
global_connect

# tie cells by load
# Synthesis leaves one tie cell a level for every constant, and repair_design left the lane's at 0.48 ns
# of slew at global route, so each load gets a tie cell of its own beside it.
if {[info exists place_tie_separation]} {
    foreach tie [list $kit_tie_low $kit_tie_high] {
        lassign $tie cell port
        repair_tie_fanout -separation $place_tie_separation [get_lib_pins */$cell/$port]
    }
}

# the tree's netlist and its view at placement
# Port buffers and copies of the clock gates beside their registers, which the clock tree stage adds otherwise,
# go in here, so that the repairs below see the wires that they bring. The ideal clocks then get the
# latencies that the tree will give the blocks' and the gates' clock pins.
if {[info exists place_clock_model]} {
    buffer_ports -inputs -outputs
    lassign [clone_clock_gates] gates clones
    puts "place: $gates clock gates swapped to $cts_gate, $clones copies added"
    global_connect
    puts "place: clock model on [apply_placement_clock_model] gates"
}

# electrical repair and legal placement
# The resizer leaves a constant net as it is, so ports that the constraints hold by case analysis are
# freed for this repair alone.
estimate_parasitics -placement
if {[info exists place_repair_held_ports]} {
    foreach {port value} $place_repair_held_ports {
        unset_case_analysis [get_ports $port]
    }
}
set design_margins {}
if {[info exists place_design_margins] && $place_design_margins} {
    set design_margins [list -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin {*}[wire_length_args]]
}
if {[info exists design_repair_on_route] && $design_repair_on_route} {
    detailed_placement
    repair_design_on_global_route {*}$design_margins
} else {
    repair_design {*}$design_margins
}
if {[info exists place_repair_held_ports]} {
    foreach {port value} $place_repair_held_ports {
        set_case_analysis $value [get_ports $port]
    }
}
detailed_placement

# setup repair
# LVT is the fastest flavour here, SLVT is left to the stages after the clock tree
set_dont_use [get_lib_cells *_SL]
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp
detailed_placement
if {[info exists place_route_repair] && $place_route_repair} {
    repair_setup_on_global_route place $place_setup_margin -skip_last_gasp
}
if {[info exists design_repair_on_route] && $design_repair_on_route} {
    repair_design_on_global_route {*}$design_margins
}
check_placement -verbose

# the regions only steer global placement, later legalization may use the strips freely
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
global_connect

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# unconstrained endpoints and other setup faults
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# report
set report $out/3_place_timing.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
set cells 0
set slvt 0
set area 0.0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used [expr {$used + $cell_area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + $cell_area}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [format "place: %d cells, %.1f um2, utilization %.1f%% with macros and taps, SLVT %.1f%%, WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $cells $area [expr {100.0 * $used / $core_area}] [expr {100.0 * $slvt / $cells}] \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary
exec echo $summary >> $report

# an input port's own net runs to its port buffer only, so that the hold repairs of later stages put their
# buffers behind the port buffer, on the branches that need them, and not ahead of every load of the port
if {[info exists place_fixed_port_nets]} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set fixed 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        if {$name in $clock_sources || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        if {[llength [$net getITerms]] == 1} {
            $net setDoNotTouch 1
            incr fixed
        }
    }
    puts "place: $fixed input port nets fixed"
}

write_db $out/3_placed.odb
write_def $out/3_placed.def

stop_on_failures
