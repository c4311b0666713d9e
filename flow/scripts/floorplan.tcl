source flow/scripts/load.tcl
load_lefs
load_libraries ss
read_verilog $out/1_synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# macro columns
set column_widths {}
set column_heights {}
foreach column $macro_columns {
    lassign $column orient names
    set width 0.0
    set height 0.0
    foreach name $names {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set master [$inst getMaster]
        set width [expr {max($width, [$master getWidth] / double($dbu))}]
        set height [expr {$height + [$master getHeight] / double($dbu)}]
    }
    set height [expr {$height + $macro_row_gap * ([llength $names] - 1)}]
    lappend column_widths $width
    lappend column_heights $height
}
if {[llength $macros] != [llength [concat {*}[lmap column $macro_columns {lindex $column 1}]]]} {
    error "netlist has [llength $macros] macros, the configuration places a different number"
}

# core and die
lassign $core_margin margin_x margin_y
lassign $die_grid grid_x grid_y
lassign $macro_margins west south east north
if {[info exists core_utilization]} {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
} else {
    set core_width [expr {$west + $east + [tcl::mathop::+ {*}$column_widths] + $macro_column_gap * ([llength $macro_columns] - 1)}]
    set core_height [expr {$south + $north + [tcl::mathfunc::max {*}$column_heights]}]
}
set die_width [snap [expr {$core_width + 2 * $margin_x}] $grid_x]
set die_height [snap [expr {$core_height + 2 * $margin_y}] $grid_y]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source build/kit/tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# place macros
# with a fixed column gap the columns are centred between the margins, otherwise they are spread flush to them
set free_x [expr {$core_width - $west - $east - [tcl::mathop::+ {*}$column_widths]}]
if {[info exists macro_column_gap]} {
    set column_gap $macro_column_gap
    set x [expr {$margin_x + $west + ($free_x - $column_gap * ([llength $macro_columns] - 1)) / 2.0}]
} else {
    set column_gap [expr {[llength $macro_columns] > 1 ? $free_x / ([llength $macro_columns] - 1) : 0.0}]
    set x [expr {$margin_x + $west}]
}
# the first macro of a row or column is snapped up to the macro grid and later ones down, so gaps never grow
lassign $macro_grid macro_grid_x macro_grid_y
set x [snap $x $macro_grid_x]
foreach column $macro_columns width $column_widths height $column_heights {
    lassign $column orient names
    set y [expr {$margin_y + $south + ($core_height - $south - $north - $height) / 2.0}]
    set y [snap $y $macro_grid_y]
    foreach name $names {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set y [snap_down [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_row_gap}] $macro_grid_y]
    }
    set x [snap_down [expr {$x + $width + $column_gap}] $macro_grid_x]
}

# shapes that a block's abstract leaves out, as routing obstructions over each copy
if {[info exists block_shape_obstructions]} {
    foreach {master_name lef layer_name} $block_shape_obstructions {
        set channel [open $lef]
        set text [read $channel]
        close $channel
        set start [string first "  OBS" $text]
        if {$start < 0} {
            error "no obstructions in $lef"
        }
        set rects {}
        set current ""
        foreach line [split [string range $text $start end] \n] {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
                continue
            }
            if {$current eq $layer_name && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                lappend rects [list $x0 $y0 $x1 $y1]
            }
        }
        if {$rects eq {}} {
            error "no $layer_name obstructions in $lef"
        }
        set layer [[ord::get_db_tech] findLayer $layer_name]

        # a shape over one of the block's signal pins is the pin's own wire, and left out so that the pin can be reached
        set master [[ord::get_db] findMaster $master_name]
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        set kept {}
        foreach rect $rects {
            lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
            set covers_pin 0
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                    set covers_pin 1
                    break
                }
            }
            if {!$covers_pin} {
                lappend kept $rect
            }
        }
        puts "floorplan: [expr {[llength $rects] - [llength $kept]}] $layer_name shapes of $master_name left out over its signal pins"
        set rects $kept

        set copies 0
        set widened_count 0
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $master_name} {
                continue
            }
            set box [$inst getBBox]
            set orient [$inst getOrient]
            # the block's signal pins on the layer, where they stand in the die
            set placed_pins($inst) {}
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                switch $orient {
                    R0 {set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]}
                    MY {set placed [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]]}
                    MX {set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]]}
                    R180 {set placed [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]}
                    default {error "block [$inst getName] has orientation $orient"}
                }
                lappend placed_pins($inst) $placed
            }
            foreach rect $rects {
                lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
                switch $orient {
                    R0 {set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]}
                    MY {set placed [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]]}
                    MX {set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]]}
                    R180 {set placed [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]}
                    default {error "block [$inst getName] has orientation $orient"}
                }
                # Along the layer's direction a shape is widened to whole global-routing tiles, within the
                # block and off its pins: the global router counts a narrow shape as a fraction of a tile's
                # tracks, and sent wires across a column of the lane's M6 shapes that the detailed router
                # could not pass, so that it left a short there in every run (runs/r15).
                if {[info exists block_shape_tile] && $block_shape_tile > 0} {
                    set tile [expr {round($block_shape_tile * $dbu)}]
                    set widened $placed
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set axis {0 2}
                        set limits [list [$box xMin] [$box xMax]]
                    } else {
                        set axis {1 3}
                        set limits [list [$box yMin] [$box yMax]]
                    }
                    lassign $axis low high
                    lset widened $low [expr {max([lindex $limits 0], [lindex $placed $low] / $tile * $tile)}]
                    lset widened $high [expr {min([lindex $limits 1], ([lindex $placed $high] + $tile - 1) / $tile * $tile)}]
                    lassign $widened wx0 wy0 wx1 wy1
                    set clear 1
                    foreach pin $placed_pins($inst) {
                        lassign $pin px0 py0 px1 py1
                        if {$wx0 < $px1 && $px0 < $wx1 && $wy0 < $py1 && $py0 < $wy1} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        if {$widened ne $placed} {
                            incr widened_count
                        }
                        set placed $widened
                    }
                }
                odb::dbObstruction_create $block $layer {*}$placed
            }
            incr copies
        }
        puts "floorplan: [llength $rects] $layer_name shapes of $master_name over $copies copies, $widened_count of them widened to whole routing tiles"
    }
}

# keep-outs on the pin edges
# a strip along every edge that carries signal pins stays free of cells, and of wires on the
# layers below the pins' own, so that the pins are reached on their layer straight from outside.
# Layers above stay open, because the west ports' wires cross the memory column there.
set keepout [expr {round($macro_keepout * $dbu)}]
foreach inst $macros {
    if {$keepout == 0} {
        break
    }
    set box [$inst getBBox]
    set edges {}
    set macro_pin_layers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne "NULL"} {
                    dict set macro_pin_layers [[$shape getTechLayer] getName] 1
                }
            }
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin]} {
            dict set edges west 1
        }
        if {[$pin xMax] >= [$box xMax]} {
            dict set edges east 1
        }
        if {[$pin yMin] <= [$box yMin]} {
            dict set edges south 1
        }
        if {[$pin yMax] >= [$box yMax]} {
            dict set edges north 1
        }
    }
    set pin_level [::tcl::mathfunc::min {*}[lmap name [dict keys $macro_pin_layers] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}]]
    foreach edge [dict keys $edges] {
        switch $edge {
            west {set strip [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]}
            east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]}
            south {set strip [list [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]]}
            north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]]}
        }
        odb::dbBlockage_create $block {*}$strip
        set blocked {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $pin_level} {
                continue
            }
            odb::dbObstruction_create $block $layer {*}$strip
            lappend blocked [$layer getName]
        }
        puts "floorplan: keep-out on the $edge edge of [$inst getName], wires blocked on [join $blocked {, }]"
    }
}

# pins
proc edge_position {reference fraction axis} {
    global block dbu
    if {$reference eq "die"} {
        set box [$block getDieArea]
    } else {
        set box [[sta::sta_to_db_inst [get_cells $reference]] getBBox]
    }
    if {$axis eq "x"} {
        set low [$box xMin]
        set high [$box xMax]
    } else {
        set low [$box yMin]
        set high [$box yMax]
    }
    return [expr {($low + $fraction * ($high - $low)) / double($dbu)}]
}

set placed_ports {}
foreach rule $pin_rules {
    lassign $rule edge from to patterns
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set side [dict get {north top south bottom east right west left} $edge]
    set low [edge_position {*}$from $axis]
    set high [edge_position {*}$to $axis]
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $placed_ports} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {$names eq {}} {
        error "pin rule on the $edge edge matches no port: $patterns"
    }
    set names [lsort -dictionary $names]
    lappend placed_ports {*}$names
    set_io_pin_constraint -pin_names $names -region $side:[format %.3f $low]-[format %.3f $high] -group -order
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] has no pin rule"
    }
}
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical

# taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

write_db $out/2_floorplan.odb
