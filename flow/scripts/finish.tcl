source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set views $out/views
file mkdir $views

# hand-off views, one corner a session
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    if {$corner eq "lef"} {
        read_db $out/6_final.odb
        write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

        # obstructions stop at the last shape, so they are widened to the whole block
        # to keep the top's straps and wires off the bare margins
        set die [[ord::get_db_block] getDieArea]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set box "RECT  0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] ;"
        set channel [open $views/$design_top.lef]
        set text [read $channel]
        close $channel
        set start [string first "  OBS" $text]
        if {$start < 0} {
            error "no obstructions in $views/$design_top.lef"
        }
        set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $start end] $box]
        set channel [open $views/$design_top.lef w]
        puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstructions
        close $channel
        exit
    }

    # the views are written without set_driving_cell, which would add the clock port's driver to every arc
    load_libraries [string tolower $corner]
    read_db $out/6_final.odb
    file mkdir $views/sdc
    foreach sdc [glob constraints/$design_top.*.sdc] {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
        set channel [open $views/sdc/[file tail $sdc] w]
        puts $channel [join $kept \n]
        close $channel
    }
    set ::clock_tree_built 1
    read_sdc $views/sdc/[file tail $design_sdc]
    set_propagated_clock [all_clocks]
    read_spef $out/6_final.spef
    write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
    exit
}

load_libraries {ss ff}
read_db $out/5_3_flat.odb
set block [ord::get_db_block]
set failures {}

# final database, netlist and DEF
# they are written before extraction, which drops the router's patches
check_placement -verbose
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_only [get_lib_cells {FILLER* DECAP* TAPCELL*}]
write_verilog -remove_cells $physical_only $out/6_final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef
# after the parasitics, as sign-off reads them, so that the port budgets count from the same register
read_constraints

# timing on extracted parasitics
lassign [stage_summary final $block $cts_clock_port] summary figures
puts $summary
set report $out/6_final_timing.txt
write_timing_report $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
exec echo $summary >> $report

# stream out
# KLayout reads a relative LEF path from the DEF's folder, so every path is made absolute
set lefs [lmap lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs $design_block_lefs] {file normalize $lef}]
exec klayout -zz -rd design_name=$design_top -rd in_def=$out/6_final.def -rd out_file=$out/6_final.gds \
    -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=$lefs -rd gds_files=$kit_gds -rd block_gds_files=$final_block_gds \
    -rd allow_empty=[join $final_black_boxes |] -r flow/scripts/stream.py >@ stdout 2>@ stderr

# checks against the targets
foreach corner {ss ff} {
    if {[sta::worst_slack -max -corner $corner] < 0} {
        lappend failures "setup slack at $corner"
    }
    if {[sta::worst_slack -min -corner $corner] < 0} {
        lappend failures "hold slack at $corner"
    }
}
foreach {name count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
        lappend failures "$count pins over the $name limit"
    }
}
if {[dict get $figures insertion] > $cts_max_insertion} {
    lappend failures [format "clock insertion %.1f ps over %s" [dict get $figures insertion] $cts_max_insertion]
}
if {[dict get $figures skew] > $cts_max_skew} {
    lappend failures [format "clock skew %.1f ps over %s" [dict get $figures skew] $cts_max_skew]
}
if {[dict get $figures slvt_pct] > $final_max_slvt_pct} {
    lappend failures [format "SLVT share %.1f%% over %s%%" [dict get $figures slvt_pct] $final_max_slvt_pct]
}

# misses are written down for the record and left to sign-off, so that a dirty level still gets its views
set channel [open $out/6_final_misses.txt w]
foreach failure $failures {
    puts $channel $failure
}
close $channel
puts "finish: [llength $failures] misses in $out/6_final_misses.txt"
foreach failure $failures {
    puts "  $failure"
}
