source flow/scripts/load.tcl
set corner $::env(CORNER)

if {$corner eq "lef"} {
    read_db $out/3_placed.odb
    write_abstract_lef -bloat_occupied_layers $out/$design_top.lef

    # the obstructions stop at the last shape, which leaves the margin on an edge without pins open
    # to the top's straps and wires, so they are widened to the whole block
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box "RECT  0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] ;"
    set channel [open $out/$design_top.lef]
    set text [read $channel]
    close $channel
    set start [string first "  OBS" $text]
    set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $start end] $box]
    set channel [open $out/$design_top.lef w]
    puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstructions
    close $channel
    exit
}

# one corner a session, so each view gets its own clock-to-output
load_libraries [string tolower $corner]
read_db $out/3_placed.odb

# the views are written without set_driving_cell, which would add the clock port's driver to every arc
set sdc_copy $out/abstract_sdc
file mkdir $sdc_copy
foreach sdc [glob constraints/$design_top.*.sdc] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    set channel [open $sdc_copy/[file tail $sdc] w]
    puts $channel [join $kept \n]
    close $channel
}
read_sdc $sdc_copy/[file tail $design_sdc]
source build/kit/rc.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib
