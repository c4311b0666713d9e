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

# a pin or port by the name that a report prints
# A flat instance name holds slashes and brackets, which the database keeps escaped and a pattern would read
# as hierarchy and sets.
proc exact_pin {name} {
    set split [string last / $name]
    set pin ""
    if {$split < 0} {
        # a port stands for the cell pin that drives its net
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    } else {
        set inst [string map [list / {\/} {[} {\[} {]} {\]}] [string range $name 0 [expr {$split - 1}]]]
        set pin [sta::find_pin $inst/[string range $name [expr {$split + 1}] end]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    return $pin
}

# signal nets with two or more pins and no wires
proc nets_without_wires {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

# the same cell one flavour faster, or "" where there is none that may be used
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set candidate [string range $name 0 end-[string length $from]]$to
            set lib_cell [lindex [get_lib_cells -quiet */$candidate] 0]
            if {$lib_cell ne "" && ![get_property $lib_cell dont_use]} {
                return $candidate
            }
        }
    }
    return ""
}

# a swap by the database alone
# The resizer's replace_cell left the nets of the swapped cells without wires on the routed top (runs/r15).
# dbInst swapMaster keeps every wire, and the timing engine keeps the net's extracted parasitics.
proc swap_faster {inst} {
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster eq ""} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    return 1
}

# the same cell one flavour slower (step -1) or faster (step 1), or "" where there is none that may be used
proc flavour_master {name step} {
    set flavours {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set candidate $stem[lindex $flavours $index]
    set lib_cell [lindex [get_lib_cells -quiet */$candidate] 0]
    if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
        return ""
    }
    return $candidate
}

# cells that clock one hardened block alone, from its clock pin back to the first net with other loads
proc block_clock_cells {block name} {
    global cts_block_clock_pin
    set cells {}
    set net [[[$block findInst $name] findITerm $cts_block_clock_pin] getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# block clock pins brought together by threshold swaps on the cells that clock one block alone
# Each move swaps one cell of the latest block one flavour faster or one of the earliest one flavour slower,
# whichever leaves the smallest spread, and a move that worsens hold below the floor or adds pins over the
# slew limit is taken back. The swaps keep every wire, so the extracted parasitics still hold.
proc trim_block_pins_by_swaps {block clock_port tolerance} {
    set hold_floor [expr {min(0.0, [sta::worst_slack -min -corner ff], [sta::worst_slack -min -corner ss])}]
    set slew_before [sta::max_slew_violation_count]
    set rejected {}
    set swaps 0
    set arrivals [block_clock_arrivals $clock_port]
    set first [lmap {name entry} $arrivals {lindex $entry 1}]
    for {set round 0} {$round < 100} {incr round} {
        set pins [lmap {name entry} $arrivals {lindex $entry 1}]
        set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        if {$spread <= $tolerance} {
            break
        }
        set latest ""
        set earliest ""
        foreach {name entry} $arrivals {
            if {$latest eq "" || [lindex $entry 1] > [lindex [dict get $arrivals $latest] 1]} {
                set latest $name
            }
            if {$earliest eq "" || [lindex $entry 1] < [lindex [dict get $arrivals $earliest] 1]} {
                set earliest $name
            }
        }

        # every candidate is tried and taken back, and the best one applied
        set best ""
        set best_spread $spread
        foreach {name step} [list $latest 1 $earliest -1] {
            foreach inst [block_clock_cells $block $name] {
                set old [$inst getMaster]
                set candidate [flavour_master [$old getName] $step]
                if {$candidate eq "" || [dict exists $rejected [$inst getName],$candidate]} {
                    continue
                }
                $inst swapMaster [[ord::get_db] findMaster $candidate]
                set trial [lmap {other entry} [block_clock_arrivals $clock_port] {lindex $entry 1}]
                $inst swapMaster $old
                set trial_spread [expr {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial]}]
                if {$trial_spread < $best_spread - 0.05} {
                    set best [list $inst $candidate]
                    set best_spread $trial_spread
                }
            }
        }
        if {$best eq ""} {
            break
        }

        lassign $best inst candidate
        set old [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set hold [expr {min([sta::worst_slack -min -corner ff], [sta::worst_slack -min -corner ss])}]
        if {$hold < $hold_floor || [sta::max_slew_violation_count] > $slew_before} {
            $inst swapMaster $old
            dict set rejected [$inst getName],$candidate 1
        } else {
            incr swaps
        }
        set arrivals [block_clock_arrivals $clock_port]
    }
    set pins [lmap {name entry} $arrivals {lindex $entry 1}]
    puts [format "eco: block clock pins from %.1f to %.1f ps, then from %.1f to %.1f ps after %d threshold swaps (%d taken back)" \
        [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        $swaps [dict size $rejected]]
    foreach {name entry} $arrivals {
        puts [format "  %s %.1f ps: %s" $name [lindex $entry 1] [join [lmap inst [block_clock_cells $block $name] {[$inst getMaster] getName}] " "]]
    }
}

# nets with two or more pins and neither wires nor guides get guides over their pins
# A clock stage that the trim takes out of a routed level hands its loads to the net ahead of it, whose wires
# and guides are dropped. The incremental global route does not route that net again, even with a load taken
# off and put back inside it, and the detailed router leaves a net without guides unrouted, with no warning
# (two tap lines in runs/r21). Such a net gets one guide over its pins' box, grown by a routing tile, on each
# layer from the lowest signal layer to the lowest clock layer, and one over each pin's tile on the layer
# below them, where the pins are.
proc guide_unguided_nets {block} {
    global route_signal_layers route_clock_layers
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set first [$tech findLayer [lindex [split $route_signal_layers -] 0]]
    set last [$tech findLayer [lindex [split $route_clock_layers -] 0]]
    set layers {}
    for {set layer $first} {$layer ne "NULL"} {set layer [$layer getUpperLayer]} {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
        if {$layer eq $last} {
            break
        }
    }
    set pin_layer [[$first getLowerLayer] getLowerLayer]
    set guided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"
                || [llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set box {}
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set x0 [expr {[$pin xMin] / $tile * $tile}]
            set y0 [expr {[$pin yMin] / $tile * $tile}]
            odb::dbGuide_create $net $pin_layer $pin_layer [odb::Rect x $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]] 0
            if {$box eq {}} {
                set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            } else {
                lassign $box bx0 by0 bx1 by1
                set box [list [expr {min($bx0, [$pin xMin])}] [expr {min($by0, [$pin yMin])}] \
                    [expr {max($bx1, [$pin xMax])}] [expr {max($by1, [$pin yMax])}]]
            }
        }
        lassign $box bx0 by0 bx1 by1
        set rect [odb::Rect x [expr {($bx0 / $tile - 1) * $tile}] [expr {($by0 / $tile - 1) * $tile}] \
            [expr {($bx1 / $tile + 2) * $tile}] [expr {($by1 / $tile + 2) * $tile}]]
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer $rect 0
        }
        lappend guided [format "%s (%.1f x %.1f um)" [$net getName] \
            [expr {($bx1 - $bx0) / double([$block getDbUnitsPerMicron])}] [expr {($by1 - $by0) / double([$block getDbUnitsPerMicron])}]]
    }
    puts "eco: [llength $guided] nets without wires or guides get guides over their pins: [lrange $guided 0 9]"
    return [llength $guided]
}

# guides that change layer in a tile where an obstruction on the lower layer ends
# Where a net's guide climbs from the lower layer to the upper one in a tile that holds the end of an
# obstruction along the lower layer, the via may have to stand in the obstruction: on the top the router
# shorted a net against the wall of lane 1's M6 shapes at x = 96.9 um in every pass of the route and of the
# ECO's reroute, where its M6 guide met its M7 guide only in the wall's first tile (runs/r15, r19, r20,
# r21). Wider guides over the whole span of the marked nets cleared those nets, and the next net took the
# same wall. Such a change of layer gets both layers over the tile and its two neighbours along the lower
# layer's direction, so that the via can stand clear of the obstruction.
proc widen_guides_at_obstruction_edges {block lower_name upper_name {only_nets {}}} {
    set tech [ord::get_db_tech]
    set lower [$tech findLayer $lower_name]
    set upper [$tech findLayer $upper_name]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set tile_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set tile_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set x_origin [lindex $xs 0]
    set y_origin [lindex $ys 0]
    set horizontal [expr {[$lower getDirection] eq "HORIZONTAL"}]
    # tiles that hold an end of an obstruction along the lower layer's direction
    set edges [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $lower} {
            continue
        }
        if {$horizontal} {
            set ends [list [$box xMin] [expr {[$box xMax] - 1}]]
            for {set iy [expr {([$box yMin] - $y_origin) / $tile_y}]} {$iy <= ([$box yMax] - 1 - $y_origin) / $tile_y} {incr iy} {
                foreach x $ends {
                    dict set edges [expr {($x - $x_origin) / $tile_x}],$iy 1
                }
            }
        } else {
            set ends [list [$box yMin] [expr {[$box yMax] - 1}]]
            for {set ix [expr {([$box xMin] - $x_origin) / $tile_x}]} {$ix <= ([$box xMax] - 1 - $x_origin) / $tile_x} {incr ix} {
                foreach y $ends {
                    dict set edges $ix,[expr {($y - $y_origin) / $tile_y}] 1
                }
            }
        }
    }
    set widened 0
    set nets 0
    set nets_to_check [expr {$only_nets eq {} ? [$block getNets] : $only_nets}]
    foreach net $nets_to_check {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set lowers {}
        set uppers {}
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {$layer eq $lower} {
                set r [$guide getBox]
                lappend lowers [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
            } elseif {$layer eq $upper} {
                set r [$guide getBox]
                lappend uppers [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
            }
        }
        if {$lowers eq {} || $uppers eq {}} {
            continue
        }
        set added {}
        foreach u $uppers {
            lassign $u ux0 uy0 ux1 uy1
            foreach l $lowers {
                lassign $l lx0 ly0 lx1 ly1
                set x0 [expr {max($ux0, $lx0)}]
                set y0 [expr {max($uy0, $ly0)}]
                set x1 [expr {min($ux1, $lx1)}]
                set y1 [expr {min($uy1, $ly1)}]
                if {$x0 >= $x1 || $y0 >= $y1} {
                    continue
                }
                for {set ix [expr {($x0 - $x_origin) / $tile_x}]} {$ix <= ($x1 - 1 - $x_origin) / $tile_x} {incr ix} {
                    for {set iy [expr {($y0 - $y_origin) / $tile_y}]} {$iy <= ($y1 - 1 - $y_origin) / $tile_y} {incr iy} {
                        if {[dict exists $edges $ix,$iy] && "$ix,$iy" ni $added} {
                            lappend added $ix,$iy
                        }
                    }
                }
            }
        }
        foreach key $added {
            lassign [split $key ,] ix iy
            set bx0 [expr {$x_origin + $ix * $tile_x}]
            set by0 [expr {$y_origin + $iy * $tile_y}]
            if {$horizontal} {
                set box [odb::Rect x [expr {$bx0 - $tile_x}] $by0 [expr {$bx0 + 2 * $tile_x}] [expr {$by0 + $tile_y}]]
            } else {
                set box [odb::Rect x $bx0 [expr {$by0 - $tile_y}] [expr {$bx0 + $tile_x}] [expr {$by0 + 2 * $tile_y}]]
            }
            odb::dbGuide_create $net $lower $lower $box 0
            odb::dbGuide_create $net $upper $upper $box 0
            incr widened
        }
        if {$added ne {}} {
            incr nets
        }
    }
    puts "eco: $widened guide tiles widened on $upper_name and $lower_name at ends of $lower_name obstructions, on $nets nets"
    return $widened
}

# every signal net loses its wires and keeps its guides
proc drop_all_wires {block} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# router markers in a report of the detailed router, as {nets layer x0 y0 x1 y1} in database units
proc router_markers {report dbu} {
    if {![file exists $report]} {
        error "no marker report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers {}
    foreach entry [lrange [split [regsub -all -line {^\s*violation type:} $text \x01] \x01] 1 end] {
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $entry -> x0 y0 x1 y1 layer]} {
            error "a marker in $report without a box: [string trim $entry]"
        }
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
        lappend markers [list $nets $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
    return $markers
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

# pins over the slew limit less the repair's margin
# The reroute from guides gives every net new wires, and on the top of runs/r15 eight pins that had passed
# came out up to 92 ps over the limit, so the ECO repairs against the margin that the stages before it use.
proc tight_slew_report {report margin} {
    set limit [sta::max_slew_check_limit]
    set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
    report_check_types -max_slew -violators > $report
    return $limit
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
                set net [get_nets -of_objects [exact_pin $pin]]
                foreach driver [get_pins -of_objects $net -filter "direction==output"] {
                    set cell [get_cells -of_objects $driver]
                    dict set drivers [get_full_name $cell] $cell
                }
            }
        }
        if {[dict size $drivers] == 0} {
            break
        }
        set changed 0
        dict for {name cell} $drivers {
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Z0-9a-z]+?)x([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind drive fast flavour]} {
                continue
            }
            set strength [string map {p .} $drive]
            set best ""
            foreach lib_cell [get_lib_cells ${kind}x*$flavour] {
                set candidate [get_name $lib_cell]
                if {[regexp "^${kind}x(\[0-9p\]+)${fast}${flavour}\$" $candidate -> other]
                        && [string map {p .} $other] > $strength && ![get_property $lib_cell dont_use]} {
                    if {$best eq "" || [string map {p .} $other] < [lindex $best 1]} {
                        set best [list $candidate [string map {p .} $other]]
                    }
                }
            }
            if {$best ne ""} {
                replace_cell $cell [lindex [get_lib_cells [lindex $best 0]] 0]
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

proc off_blocks {blocks px py} {
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
            return 0
        }
    }
    return 1
}

# the point a given length along the path from the driver over the corner to the loads
proc path_point {dx dy corner x y first along} {
    lassign $corner cx cy
    if {$along <= $first} {
        set t [expr {$first > 0 ? $along / $first : 0.0}]
        return [list [expr {$dx + ($cx - $dx) * $t}] [expr {$dy + ($cy - $dy) * $t}]]
    }
    set second [expr {abs($x - $cx) + abs($y - $cy)}]
    set t [expr {$second > 0 ? ($along - $first) / $second : 0.0}]
    return [list [expr {$cx + ($x - $cx) * $t}] [expr {$cy + ($y - $cy) * $t}]]
}

# a load pin still over the slew limit at the end of a long net gets BUFx4f repeaters from the driver
# A larger driver does not help there: on the routed top of runs/r14 a BUFx3 drove an AND4 155 um away at
# 346 ps of slew after three sizes up, most of it the wire's own. On the top of runs/r15 the halfway points
# of some nets fell on a lane, and the legalizer moved their BUFx2 buffers up to 80 um away, where their
# inputs reached 435 ps.
proc buffer_slew_loads {block report buffer_cell {prefix eco_slew}} {
    set dbu [$block getDbUnitsPerMicron]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
                [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
        }
    }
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
            set sta_pin [exact_pin $pin]
            if {[get_property $sta_pin direction] ne "input"} {
                continue
            }
            dict lappend loads [get_full_name [get_nets -of_objects $sta_pin]] $sta_pin
        }
    }
    set added 0
    set moved 0
    dict for {net pins} $loads {
        set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        lassign [inst_location [sta::sta_to_db_inst [get_cells -of_objects $driver]]] dx dy
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [inst_location [sta::sta_to_db_inst [get_cells -of_objects $pin]]] px py
            set x [expr {$x + $px / [llength $pins]}]
            set y [expr {$y + $py / [llength $pins]}]
        }
        # repeaters along an L-shaped path to the loads, at most 100 um apart, each at the nearest point of
        # the path within 80 um along it that lies off every block
        # A single buffer halfway left the first half of a 223 um net at 427 ps of slew (runs/r16).
        set corners [list [list $x $dy] [list $dx $y]]
        set corner [lindex $corners 0]
        foreach candidate $corners {
            if {![off_blocks $blocks {*}$candidate]} {
                continue
            }
            set corner $candidate
            break
        }
        set first [expr {abs([lindex $corner 0] - $dx) + abs([lindex $corner 1] - $dy)}]
        set length [expr {$first + abs($x - [lindex $corner 0]) + abs($y - [lindex $corner 1])}]
        set count [expr {max(1, int(ceil($length / 100.0)) - 1)}]
        set targets $pins
        for {set index $count} {$index >= 1} {incr index -1} {
            set wanted [expr {$length * $index / ($count + 1.0)}]
            set spot {}
            set steps 0
            for {set step 1} {$step <= 40} {incr step} {
                lappend steps $step [expr {-$step}]
            }
            foreach step $steps {
                set along [expr {min($length, max(0.0, $wanted + 2.0 * $step))}]
                set point [path_point $dx $dy $corner $x $y $first $along]
                if {[off_blocks $blocks {*}$point]} {
                    set spot $point
                    if {$step != 0} {
                        incr moved
                    }
                    break
                }
            }
            if {$spot eq {}} {
                set spot [path_point $dx $dy $corner $x $y $first $wanted]
            }
            incr added
            insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -net [get_nets $net] -load_pins $targets \
                -location $spot -buffer_name $prefix$added -net_name $prefix${added}_net
            # the buffer's own name gets a number appended, so it is found as the new driver of the loads
            set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $targets 0]] \
                -filter "direction==output"]]
            set targets [get_pins -of_objects $repeater -filter "direction==input"]
        }
    }
    puts "eco: $added buffers on the way to loads still over the slew limit, $moved of them moved along their path to stay off the blocks"
}

# nets that the router left with markers get guides on their marker's layer and the one above over the
# span of their guides on those layers
# On the top the router shorted two nets against a lane's M6 shapes, where their guides climbed to M7 at a
# wall of those shapes, in every pass of the route and of the reroute (runs/r14 and r15).
proc widen_marker_guides {block report top_layer} {
    set tech [[ord::get_db] getTech]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set widened 0
    foreach {match name layer_name} [regexp -all -inline {net:(\S+)\s+bbox = \([^)]*\) - \([^)]*\) on Layer (\S+)} $text] {
        set net [$block findNet $name]
        set layer [$tech findLayer $layer_name]
        if {$net eq "NULL" || $layer eq "NULL"} {
            continue
        }
        set layers [list $layer]
        set above [$layer getUpperLayer]
        while {$above ne "NULL" && [$above getType] ne "ROUTING"} {
            set above [$above getUpperLayer]
        }
        if {$above ne "NULL" && [$above getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} {
            lappend layers $above
        }
        set box {}
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ni $layers} {
                continue
            }
            set rect [$guide getBox]
            if {$box eq {}} {
                set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                    [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
            }
        }
        if {$box eq {}} {
            continue
        }
        foreach guide_layer $layers {
            odb::dbGuide_create $net $guide_layer $guide_layer [odb::Rect x {*}$box] 0
        }
        incr widened
    }
    puts "eco: $widened nets with router markers get wider guides"
}

# extraction in a session of its own, and its parasitics read at both corners
proc extract {odb spef} {
    exec env ECO_EXTRACT=$odb ECO_SPEF=$spef openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# threshold swaps on the routed and extracted level, in a session of its own
# A swap between the kit's flavours keeps the cell's outline and pins, so the routing stays as it is. After
# the reroute of runs/r15 the worst paths ran through new buffers that had no parasitics when the repair
# sized them, and the slew repair's far-load buffers were too weak for their wires. The session neither
# routes nor calls the resizer, and fails if a net loses its wires or a cell changes kind or size.
if {[info exists ::env(ECO_SWAP)]} {
    load_libraries {ss ff}
    read_db $out/5_2_eco.odb
    set block [ord::get_db_block]
    source build/kit/rc.tcl
    set_dont_use_cells
    foreach corner {ss ff} {
        read_spef -corner $corner $out/5_2_eco_output.spef
    }
    read_constraints
    set open_before [nets_without_wires $block]
    puts [lindex [stage_summary "swap before" $block $cts_clock_port] 0]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # block clock pins
    # The trim before the reroute works on parasitics that the reroute changes: on the top of runs/r24 the
    # lanes' clock pins spread 29.6 ps as trimmed and 51.6 ps once routed again and extracted.
    if {[info exists cts_block_gates]} {
        trim_block_pins_by_swaps $block $cts_clock_port 4.0
        puts [lindex [stage_summary "swap after the pin trim" $block $cts_clock_port] 0]
    }

    # drivers of pins over the slew limit, one flavour faster a round
    set swapped 0
    for {set round 0} {$round < 2} {incr round} {
        report_check_types -max_slew -violators > $out/5_2_eco_swap_slew.txt
        set channel [open $out/5_2_eco_swap_slew.txt]
        set text [read $channel]
        close $channel
        set drivers {}
        foreach {match pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text] {
            foreach driver [get_pins -of_objects [get_nets -of_objects [exact_pin $pin]] -filter "direction==output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] $cell
            }
        }
        dict for {name cell} $drivers {
            incr swapped [swap_faster [sta::sta_to_db_inst $cell]]
        }
    }
    puts "eco: $swapped slew drivers swapped to a faster flavour, [sta::max_slew_violation_count] pins left over the limit"

    # setup by threshold swaps along the worst paths
    # Each round takes the paths under the margin, worst first, and on each the cell with the longest stage
    # delay that has a faster flavour. A swap that makes hold at either corner worse than before the
    # session, and below zero, is taken back.
    set hold_floor [expr {min(0.0, [sta::worst_slack -min -corner ff], [sta::worst_slack -min -corner ss])}]
    set setup_swaps 0
    set reverted 0
    set tried {}
    set start_slack [sta::worst_slack -max -corner ss]
    for {set round 0} {$round < 40} {incr round} {
        set paths [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $repair_setup_margin -sort_by_slack]
        if {[llength $paths] == 0} {
            break
        }
        # the candidates are read from every path before any swap, since a swap invalidates the paths
        set candidates {}
        foreach path $paths {
            set best ""
            set best_delay -1.0
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
                    set delay [expr {$arrival - $previous}]
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    if {$delay > $best_delay && ![dict exists $tried [$inst getName]]
                            && [faster_master [[$inst getMaster] getName]] ne ""} {
                        set best $inst
                        set best_delay $delay
                    }
                }
                set previous $arrival
            }
            if {$best ne "" && ![dict exists $candidates [$best getName]]} {
                dict set candidates [$best getName] $best
            }
        }
        set changed 0
        dict for {name best} $candidates {
            dict set tried $name 1
            set old [$best getMaster]
            swap_faster $best
            if {min([sta::worst_slack -min -corner ff], [sta::worst_slack -min -corner ss]) < $hold_floor} {
                $best swapMaster $old
                incr reverted
            } else {
                incr changed
            }
        }
        incr setup_swaps $changed
        if {$changed == 0} {
            break
        }
    }
    puts [format "eco: %d threshold swaps for setup (%d taken back for hold), setup SS %.1f to %.1f ps" \
        $setup_swaps $reverted $start_slack [sta::worst_slack -max -corner ss]]

    # every change must keep the cell's kind and size, and every net its wires
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            error "swap added $name"
        }
        set old [dict get $before $name]
        if {$old ne $master} {
            if {[regsub {_ASAP7_75t_[A-Z]+$} $old ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
                error "swap changed $name from $old to $master"
            }
            incr changed
        }
    }
    if {[dict size $before] != [llength [$block getInsts]]} {
        error "swap removed cells"
    }
    set open_after [nets_without_wires $block]
    if {[llength $open_after] > [llength $open_before]} {
        error "the swaps left [expr {[llength $open_after] - [llength $open_before]}] more nets without wires: [lrange $open_after 0 9]"
    }
    puts "eco: $changed cells swapped to another flavour, [llength $open_after] nets without wires as before"
    puts [lindex [stage_summary "swap after" $block $cts_clock_port] 0]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/5_2_eco_limits.txt
    write_db $out/5_2_eco.odb
    exit
}

# nets left without wires by the swaps are routed again, in a session of its own
# The swap session's cell swaps left the nets of the swapped cells without wires on the top (runs/r15),
# so the router runs once more for those nets, with every other wire kept.
if {[info exists ::env(ECO_ROUTE)]} {
    read_db $out/5_2_eco.odb
    set block [ord::get_db_block]
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set open [nets_without_wires $block]
    puts "eco: [llength $open] nets without wires after the swaps: [lrange $open 0 9]"
    if {$open ne {}} {
        guide_unguided_nets $block
        # with the other wires kept the router stopped on a pin of an untouched net (DRT-1231, runs/r21), so
        # every net is routed again from its guides, as in the ECO's reroute
        drop_all_wires $block
        detailed_route -output_drc $out/5_2_eco_drc.rpt -verbose 1
        write_db $out/5_2_eco.odb
    }
    exit
}

# nets that the router left with markers are routed again, with wider guides, in a session of its own
# Each marker's nets get their marker layer and the routing layer above over the marker's tile and its
# neighbours wherever their guides change between those layers next to the end of an obstruction (see
# widen_guides_at_obstruction_edges), and the level is routed again from every net's guides, since with the
# other wires kept the router stopped on a pin of an untouched net (DRT-1231, runs/r21). That takes as long
# as the ECO's reroute, so the session only runs when markers are left.
if {[info exists ::env(ECO_MARKERS)]} {
    read_db $out/5_2_eco.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set report $out/5_2_eco_drc.rpt
    set markers [router_markers $report $dbu]
    puts "eco: [llength $markers] router markers before the marker reroute"
    if {$markers eq {}} {
        exit
    }
    set rerouted {}
    foreach marker $markers {
        lassign $marker names layer_name
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "marker on $layer_name, which is no routing layer"
        }
        set upper [$layer getUpperLayer]
        while {$upper ne "NULL" && [$upper getType] ne "ROUTING"} {
            set upper [$upper getUpperLayer]
        }
        set marker_nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend marker_nets $net
            }
        }
        if {$marker_nets eq {}} {
            error "a marker on $layer_name names no signal net: $names"
        }
        if {$upper ne "NULL"} {
            widen_guides_at_obstruction_edges $block $layer_name [$upper getName] $marker_nets
        }
        foreach net $marker_nets {
            if {$net ni $rerouted} {
                lappend rerouted $net
            }
        }
    }
    drop_all_wires $block
    set open [nets_without_wires $block]
    puts "eco: [llength $open] nets without wires go to the router: [lrange $open 0 9]"
    detailed_route -output_drc $report -verbose 1
    puts "eco: [llength [router_markers $report $dbu]] router markers after the marker reroute"
    write_db $out/5_2_eco.odb
    exit
}

# pins left over the slew limit after the reroute are repaired again, in a session of its own
# The reroute from guides gives long wires new neighbours. On the top of runs/r22 net7766 kept its 166.8 um
# on M7 and went from 20.0 fF extracted before the ECO to 44.7 fF after it, 39.7 fF of that coupling to two
# nets on the tracks beside it, and 18 pins that the ECO had left within its margin ended up to 38 ps over
# the limit; the flavour swaps cannot mend a wire. The session sizes up the drivers of the pins over the
# limit and puts repeaters before loads still over it, as the ECO's repair does, legalizes the new and
# resized cells with every other cell locked, and takes the wires off the nets that it touched. The result
# is 5_2_eco_slew.odb, which is only written when pins are over the limit. A session of its own then routes
# the level again from every net's guides (ECO_SLEW_ROUTE=all): with the other wires kept
# (ECO_SLEW_ROUTE=touched) the router computed pin access for the touched nets' pins only and stopped after
# its first pass on a register's pin 160 um from any changed cell (DRT-1231, on runs/r22's finished level).
if {[info exists ::env(ECO_SLEW)]} {
    set round $::env(ECO_SLEW)
    file delete -force $out/5_2_eco_slew.odb
    load_libraries {ss ff}
    read_db $out/5_2_eco.odb
    set block [ord::get_db_block]
    source build/kit/rc.tcl
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_dont_use_cells
    extract $out/5_2_eco.odb $out/5_2_eco_slew$round.spef
    read_constraints
    set over [sta::max_slew_violation_count]
    puts "eco: slew round $round, $over pins over the slew limit"
    if {$over == 0} {
        exit
    }
    puts [lindex [stage_summary "slew round $round before" $block $cts_clock_port] 0]
    remove_fillers
    set before [net_signatures $block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    est::set_parasitics_src detailed_routing
    global_route -start_incremental
    global_route -end_incremental -allow_congestion

    # the legalizer that places the repeaters is set up by a legalization that moves nothing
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

    report_check_types -max_slew -violators > $out/5_2_eco_slew$round.txt
    size_up_slew_drivers $block $out/5_2_eco_slew$round.txt
    buffer_slew_loads $block $out/5_2_eco_slew$round.txt BUFx4f_ASAP7_75t_R eco_slew_r${round}_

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
    global_route -end_incremental -allow_congestion
    guide_unguided_nets $block

    set after [net_signatures $block]
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            lappend touched $name
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: slew round $round touched [llength $touched] nets, which lose their wires: [lrange $touched 0 9]"
    set fill_cells {}
    foreach cell $kit_fill_cells {
        foreach flavour {R L SL} {
            lappend fill_cells [regsub {_R$} $cell _$flavour]
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    puts [lindex [stage_summary "slew round $round after, before routing" $block $cts_clock_port] 0]
    write_db $out/5_2_eco_slew.odb
    exit
}

# the nets of a slew round are routed, with every other wire kept or from every net's guides
if {[info exists ::env(ECO_SLEW_ROUTE)]} {
    read_db $out/5_2_eco_slew.odb
    set block [ord::get_db_block]
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    if {$::env(ECO_SLEW_ROUTE) eq "all"} {
        drop_all_wires $block
    }
    set open [nets_without_wires $block]
    puts "eco: [llength $open] nets without wires go to the router ($::env(ECO_SLEW_ROUTE)): [lrange $open 0 9]"
    detailed_route -output_drc $out/5_2_eco_drc.rpt -verbose 1
    set open [nets_without_wires $block]
    if {$open ne {}} {
        error "[llength $open] nets without wires after the slew round's route: [lrange $open 0 9]"
    }
    write_db $out/5_2_eco.odb
    exit
}

load_libraries {ss ff}
read_db $out/5_route.odb
set block [ord::get_db_block]
source build/kit/rc.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells
set failures {}

# extracted parasitics of the routed level
# The constraints are read after them, as sign-off reads them: the port budgets count from the register
# at the clock's mean arrival, which the constraints pick when they are read. Read before the parasitics,
# they took another register, and the flow read setup on the routed top of runs/r15 at +2.0 ps where
# sign-off read -7.4 ps; read after them, -5.9 ps.
extract $out/5_route.odb $out/5_2_eco_input.spef
read_constraints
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
    # a copy keeps the routed database's time, which is older than the stage's hash, so make would run
    # the stage again every time
    file mtime $out/5_2_eco.odb [clock seconds]
    exit
}
if {[info exists eco_repair] && !$eco_repair} {
    puts "eco: misses left to the final report, since this level's configuration turns the repair off"
    file copy -force $out/5_route.odb $out/5_2_eco.odb
    # a copy keeps the routed database's time, which is older than the stage's hash, so make would run
    # the stage again every time
    file mtime $out/5_2_eco.odb [clock seconds]
    exit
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
# those rebuilt from the routed database do not reach every pin (RSZ-0074, runs/r14). The reroute from
# guides moved the worst setup from +10.2 ps on the resizer's figures to -5.4 ps extracted (runs/r15), so
# setup is repaired to 20 ps beyond the stage margin.
global_route -start_incremental
global_route -end_incremental -allow_congestion

# hold buffers that a failing setup path carries and that hold at every corner can spare
# Hold is repaired before routing on estimated parasitics. On the routed top of runs/r14 the input port
# paths carried three hold buffers in front of the input buffer, shared by a receive slice's skid
# register that still had 59.8 ps of hold slack at FF once extracted, while the other branch missed setup
# by 62.8 ps. A buffer goes when the worst hold slack through it at any corner, less its own least delay
# and 3 ps, keeps the hold margin. The candidates are taken worst setup first, and the slack is read
# again after each removal, so a chain loses only as many buffers as its hold allows.
set eco_setup_margin [expr {$repair_setup_margin + 20}]
recover_hold_buffers $block $eco_setup_margin $repair_hold_margin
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
# block gates and clock lines on extracted parasitics
# The block gates come from the RTL at x2 and drove the lanes' clock pins at 45 ps of slew, where the
# lanes' own constraints put an x4 buffer, and the lanes' trees measured 201.2 to 201.9 ps from the pin
# against 198.5 ps alone, so the gates take the tree's own gate cell. The lines are then trimmed once: the
# taps came out up to 40 ps earlier extracted than on global-route parasitics, and one lane's pin 26 ps
# later than the rest (runs/r14).
if {[info exists cts_block_gates]} {
    foreach gate [get_cells $cts_block_gates] {
        replace_cell $gate [lindex [get_lib_cells */$cts_gate] 0]
    }

    # tap lines one size down
    # Every stage of the taps' lines toggles at the clock rate, and their 514 BUFx4 stages drew 1.17 of the
    # 8.59 mW that the top burned idle (runs/r15). As BUFx2 they took the top's power down by 0.44 mW idle
    # and at full load, and brought the taps' registers 13.5 ps earlier on average, which the trim then
    # makes up with stages of the tree's own delay cell (244 where 175 had been added without the swap).
    set line_cell [string map {BUFx4 BUFx2} $cts_delay_cell]
    set smaller 0
    if {$line_cell ne $cts_delay_cell && [get_lib_cells -quiet */$line_cell] ne ""} {
        foreach inst [$block getInsts] {
            if {[string match ${cts_clock_port}_tap*_line* [$inst getName]] && [[$inst getMaster] getName] eq $cts_delay_cell} {
                $inst swapMaster [[ord::get_db] findMaster $line_cell]
                incr smaller
            }
        }
    }
    puts "eco: $smaller tap line stages from $cts_delay_cell to $line_cell"
    trim_clock_lines eco {} {}
    # the trim moved the register from which the port budgets count, so the constraints are read again
    if {[info exists cts_trim_reads_sdc] && $cts_trim_reads_sdc} {
        read_constraints
    }
}

# drivers over the slew limit are sized up, since the electrical repair cannot run here
set slew_limit [tight_slew_report $out/5_2_eco_slew.txt $repair_slew_margin]
size_up_slew_drivers $block $out/5_2_eco_slew.txt
buffer_slew_loads $block $out/5_2_eco_slew.txt BUFx4f_ASAP7_75t_R
set_max_transition $slew_limit [current_design]

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $eco_setup_margin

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
guide_unguided_nets $block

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
if {[file exists $out/5_route_drc.rpt]} {
    widen_marker_guides $block $out/5_route_drc.rpt $max_routing_layer
}
if {[info exists block_shape_obstructions]} {
    foreach {master_name lef layer_name} $block_shape_obstructions {
        set upper [[[ord::get_db_tech] findLayer $layer_name] getUpperLayer]
        while {$upper ne "NULL" && [$upper getType] ne "ROUTING"} {
            set upper [$upper getUpperLayer]
        }
        widen_guides_at_obstruction_edges $block $layer_name [$upper getName]
    }
}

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
exec env ECO_SWAP=1 openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr
exec env ECO_ROUTE=1 openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr
# up to two slew rounds; a route that stops leaves the database of the sessions before, and is a miss
for {set round 1} {$round <= 2} {incr round} {
    if {[catch {exec env ECO_SLEW=$round openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr} message]} {
        lappend failures "slew round $round stopped: [lindex [split $message \n] end]"
        break
    }
    if {![file exists $out/5_2_eco_slew.odb]} {
        break
    }
    if {[catch {exec env ECO_SLEW_ROUTE=all openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr} message]} {
        lappend failures "slew round $round route stopped: [lindex [split $message \n] end]"
        break
    }
}
# a stop in it leaves the database of the sessions before, and is a miss
if {[catch {exec env ECO_MARKERS=1 openroad -exit -no_init flow/scripts/eco.tcl >@ stdout 2>@ stderr} message]} {
    lappend failures "marker reroute stopped: [lindex [split $message \n] end]"
}
# the markers are counted again on the last route's report
set failures [lsearch -all -inline -not -glob $failures {* router markers in *}]
set markers [llength [router_markers $out/5_2_eco_drc.rpt [$block getDbUnitsPerMicron]]]
if {$markers > 0} {
    lappend failures "$markers router markers in $out/5_2_eco_drc.rpt"
}
puts "eco: $markers router markers at the end"

# misses are written down and left to sign-off, as after routing, so that the level still gets its GDS
# (the make target of a failed stage is deleted, which lost a routed ECO in runs/r15)
set channel [open $out/5_2_eco_misses.txt w]
foreach failure $failures {
    puts $channel $failure
}
close $channel
puts "eco: [llength $failures] misses in $out/5_2_eco_misses.txt"
foreach failure $failures {
    puts "  $failure"
}
