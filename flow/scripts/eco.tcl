source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
load_libraries {ss ff}
read_db $out/5_route.odb
set block [ord::get_db_block]
read_constraints
source build/kit/rc.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells
set failures {}

# extracted parasitics of the routed level
# Extraction drops the router's patches from the database, so an unchanged level is copied from
# the file, and a repaired one is routed again below.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_eco_input.spef
read_spef -corner ss $out/5_2_eco_input.spef
read_spef -corner ff $out/5_2_eco_input.spef
lassign [stage_summary "eco before repair" $block $cts_clock_port] summary
puts $summary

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

set before [net_signatures $block]

# a level that meets setup and hold on extracted parasitics passes through unchanged
# Slew misses alone are left to the final report, because the router stopped on a broken
# net (checkConnectivity) after the repair below moved cells on the lane.
set misses 0
foreach corner {ss ff} {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
        incr misses
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_2_eco_limits.txt
if {$misses == 0} {
    puts "eco: setup and hold met, nothing to repair"
    file copy -force $out/5_route.odb $out/5_2_eco.odb
    exit
}
if {[info exists eco_repair] && !$eco_repair} {
    puts "eco: setup or hold missed, left to the final report, since this level's configuration turns the repair off"
    file copy -force $out/5_route.odb $out/5_2_eco.odb
    exit
}

# repair on extracted parasitics
# Only new and resized cells may move, so the others are locked around the legalization.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The resizer estimates every net again once it edits one, so it repairs on placement parasitics,
# and the extraction above only tells whether a repair is needed. Global-route parasitics fail
# here (RSZ-0074), because the incremental router does not rebuild every route of a routed level.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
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
puts [lindex [stage_summary "eco after repair" $block $cts_clock_port] 0]
global_route -end_incremental -congestion_report_file $out/5_2_eco_congestion.rpt

# the touched nets lose their wires and are routed again
set after [net_signatures $block]
set touched 0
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
    }
}
puts "eco: $touched nets to route again"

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

# markers and open nets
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
if {$failures ne {}} {
    puts "eco: [llength $failures] failures"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
