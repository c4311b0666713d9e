# run under xvfb-run with openroad -gui, which stays open after an error unless the script exits
if {[catch {
    source flow/scripts/load.tcl
    set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
    read_db $out/[dict get {placed 3_placed final 6_final} $stage].odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # cells, macros, the pin layers and the two upper strap layers, which leave the cells in view,
    # and for a routed level the signal layers too
    gui::set_display_controls "Layers/*" visible [expr {$stage eq "final"}]
    foreach stripe [lrange $pdn_stripes end-1 end] {
        gui::set_display_controls "Layers/[dict get $stripe -layer]" visible true
    }
    foreach layer $pin_layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Tracks/*" visible false

    # the die with a margin for the pin markers, which are drawn outside it
    set die [$block getDieArea]
    set margin [expr {0.03 * [$die dx] / double($dbu)}]
    set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
        [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]

    # the gui leaves out cells below about a pixel, so a level whose rows come out smaller shows
    # its cell density instead
    set row_pixels [expr {$kit_row_height * 800.0 / ([lindex $area 2] - [lindex $area 0])}]
    if {$row_pixels < 1.0} {
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    gui::fit
    save_image -area $area -width 800 $out/${level}_$stage.png
    if {![file exists $out/${level}_$stage.png]} {
        error "no image written"
    }
} message]} {
    puts "picture: $message"
    exit 1
}
exit
