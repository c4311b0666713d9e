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
# again at once, and the clock lines are trimmed once. Slew is not repaired here and setup only by sizing
# and threshold swaps, because the electrical repair, buffering and buffer removal build their trees from
# global routes, and those rebuilt from the routed database do not reach every pin (RSZ-0074, runs/r14).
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
if {[info exists cts_block_gates]} {
    trim_clock_lines eco {} {}
}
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

# the touched nets lose their wires and keep their guides, every other net keeps its wires and loses
# its guides, so that the router routes the touched nets alone
set after [net_signatures $block]
set touched 0
set kept 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    } else {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        incr kept
    }
}
puts "eco: $touched nets to route again, $kept kept as routed"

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
