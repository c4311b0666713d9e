source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_libraries {ss ff}
read_db $out/3_placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $design_sdc
apply_flow_limits
source build/kit/rc.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells

# port buffers and clock gates
# a level whose placement already timed the tree's view of the design has them from placement
if {![info exists place_clock_model]} {
    # every port that switches gets a buffer of its own, so that the outside sees one known pin load and drive
    buffer_ports -inputs -outputs
    detailed_placement
    lassign [clone_clock_gates] gates clones
    puts "cts: $gates clock gates swapped to $cts_gate"
    puts "cts: $clones clock gates added as copies"
    global_connect
    detailed_placement
}

# block gates and taps
# each buffer added for the gates and taps drives a net named after it with _out appended, because
# Yosys cannot read back a netlist in which a net and an instance share a name
# a block's registers lie a gate and the block's own tree below the top's root, so the top's other sinks are split
# by location into groups behind taps, each a short line of buffers with a tree of its own below it. Each block
# gate stands beside the clock pin of its block. The tree builder then builds only the taps' trees.
set clock_nets {}
if {[info exists cts_block_gates]} {
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $cts_clock_port] getNet]
    set gate_pins {}
    foreach cell [get_cells $cts_block_gates] {
        set gate [sta::sta_to_db_inst $cell]
        lappend gate_pins [$gate findITerm CLK]
        set loads [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
        if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
            error "block gate [$gate getName] does not drive exactly one block clock pin"
        }
        set pin [lindex $loads 0]
        set box [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] found x y
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set x [expr {[$box xMin] - [[$gate getMaster] getWidth]}]
        } else {
            set x [$box xMax]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    if {[llength $gate_pins] == 0} {
        error "no block gate matches $cts_block_gates"
    }

    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $gate_pins} {
            lappend sinks $iterm
        }
    }

    # trunk
    # a spine runs from the port to the root at the channel crossing, and from there a line of buffers
    # runs along the channels to each gate and each tap. The tree builder's own trunk around the blocks
    # was 200 ps slower than the direct path.
    proc channel_path {from to} {
        global cts_channels_x
        lassign $from from_x from_y
        lassign $to to_x to_y
        set best ""
        foreach candidate $cts_channels_x {
            set cost [list [expr {abs($candidate - $from_x) + abs($to_x - $candidate)}] [expr {abs($to_x - $candidate)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0] - 1e-6
                    || (abs([lindex $cost 0] - [lindex $best 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 1])} {
                set best $cost
                set channel_x $candidate
            }
        }
        return [list $from [list $channel_x $from_y] [list $channel_x $to_y] $to]
    }

    proc feed_line {net points name {first 0.0}} {
        global block db cts_feed_cell cts_feed_distance
        set master [$db findMaster $cts_feed_cell]
        set dbu [$block getDbUnitsPerMicron]
        set position 0.0
        set next $first
        set index 0
        foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
            lassign $start x0 y0
            lassign $end x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            while {$next <= $position + $length} {
                set fraction [expr {$length > 0 ? ($next - $position) / $length : 0.0}]
                set buffer [odb::dbInst_create $block $master ${name}_$index]
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $block ${name}_${index}_out]
                $net setSigType CLOCK
                [$buffer findITerm Y] connect $net
                $buffer setLocation [expr {round(($x0 + $fraction * ($x1 - $x0)) * $dbu)}] [expr {round(($y0 + $fraction * ($y1 - $y0)) * $dbu)}]
                $buffer setPlacementStatus PLACED
                incr index
                set next [expr {$next + $cts_feed_distance}]
            }
            set position [expr {$position + $length}]
        }
        return $net
    }

    proc location {iterm} {
        global block
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    set port_box [lindex [[$block findBTerm $cts_clock_port] getBPins] 0]
    set port_box [$port_box getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    lassign $cts_root_location root_x root_y
    set hub [feed_line $port_net [list [list $port_x $port_y] [list $port_x $root_y] [list $root_x $root_y]] ${cts_clock_port}_spine]

    # groups of sinks
    # clock gates and registers go behind separate taps, since a gate's registers come a gate delay later.
    # A group also stays within the tap extent, because sparse groups spread their registers by 200 ps.
    set gated {}
    set direct {}
    foreach iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gated $iterm
        } else {
            lappend direct $iterm
        }
    }
    set limit [expr {int(ceil([llength $sinks] / double($cts_taps)))}]
    set groups {}
    foreach class [list $gated $direct] {
        if {$class ne {}} {
            lappend groups {*}[split_by_extent $class $limit [expr {round($cts_tap_extent * $dbu)}]]
        }
    }

    # taps at the centre of their groups
    set tap_of {}
    set centres {}
    set tap 0
    foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            set inst [$iterm getInst]
            dict set tap_of [string map {\\ ""} [$inst getName]] $tap
            if {[string match ICG* [[$inst getMaster] getName]]} {
                foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                    dict set tap_of [string map {\\ ""} [[$load getInst] getName]] $tap
                }
            }
        }
        lappend centres [list [expr {$x / double([llength $group]) / $dbu}] [expr {$y / double([llength $group]) / $dbu}]]
        incr tap
    }

    # block gates
    # each gate gets a line of its own from a root at the crossing
    set gate_root [odb::dbInst_create $block [$db findMaster $cts_root_cell] ${cts_clock_port}_gate_root]
    [$gate_root findITerm A] connect $hub
    set gate_root_net [odb::dbNet_create $block ${cts_clock_port}_gate_root_out]
    $gate_root_net setSigType CLOCK
    [$gate_root findITerm Y] connect $gate_root_net
    $gate_root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
    $gate_root setPlacementStatus PLACED
    set index 0
    foreach iterm $gate_pins {
        set gate_net [feed_line $gate_root_net [channel_path [list $root_x $root_y] [location $iterm]] ${cts_clock_port}_gate${index}_feed $cts_feed_spread]
        $iterm disconnect
        $iterm connect $gate_net
        incr index
    }

    # trunk of the taps
    # A root at the crossing drives a trunk along the channel between the rows of blocks, and one up and
    # one down each channel between the columns, with a buffer at least every trunk step. Each tap hangs
    # off the last trunk buffer before it. A line of its own from the root to each tap, as the first
    # builds had, stacked 140 buffers at the crossing (3.1% static IR drop there) and drew 8.8 mW of
    # the idle power in 50 mm of clock wire (runs/r08, runs/r10).
    set feed_master [$db findMaster $cts_feed_cell]
    proc trunk_buffer {net name x y} {
        global block feed_master dbu
        set buffer [odb::dbInst_create $block $feed_master $name]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        return $output
    }
    set top_root [odb::dbInst_create $block [$db findMaster $cts_root_cell] ${cts_clock_port}_root]
    [$top_root findITerm A] connect $hub
    set top_root_net [odb::dbNet_create $block ${cts_clock_port}_root_out]
    $top_root_net setSigType CLOCK
    [$top_root findITerm Y] connect $top_root_net
    $top_root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
    $top_root setPlacementStatus PLACED

    # the channel of each tap, and how far up or down it runs
    set channel_of {}
    set reach {}
    set tap 0
    foreach centre $centres {
        set path [channel_path [list $root_x $root_y] $centre]
        set channel [lsearch -real $cts_channels_x [lindex $path 1 0]]
        set rise [expr {[lindex $centre 1] - $root_y}]
        set side [expr {$rise >= 0 ? "up" : "down"}]
        dict set channel_of $tap [list $channel $side [expr {abs($rise)}]]
        set key $channel,$side
        if {![dict exists $reach $key] || [dict get $reach $key] < abs($rise)} {
            dict set reach $key [expr {abs($rise)}]
        }
        incr tap
    }

    # crossings of the channels along the row channel, from the root out to the last channel with taps
    set crossing_net {}
    foreach direction {1 -1} {
        set net $top_root_net
        set x $root_x
        set channels [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] \
            [lmap candidate $cts_channels_x {expr {($candidate - $root_x) * $direction > 1e-3 ? $candidate : [continue]}}]]
        set last -1
        foreach candidate $channels {
            set channel [lsearch -real $cts_channels_x $candidate]
            if {[dict exists $reach $channel,up] || [dict exists $reach $channel,down]} {
                set last [lsearch -real $channels $candidate]
            }
        }
        foreach candidate [lrange $channels 0 $last] {
            set steps [expr {int(ceil(abs($candidate - $x) / $cts_trunk_step))}]
            for {set step 1} {$step <= $steps} {incr step} {
                set node_x [expr {$x + ($candidate - $x) * $step / double($steps)}]
                set net [trunk_buffer $net ${cts_clock_port}_trunk_[expr {$direction > 0 ? "east" : "west"}]_[format %.0f $node_x] $node_x $root_y]
            }
            set x $candidate
            dict set crossing_net [lsearch -real $cts_channels_x $candidate] $net
        }
    }
    dict set crossing_net [lsearch -real $cts_channels_x $root_x] $top_root_net

    # trunk buffers up and down each channel, and the taps on them
    set line_master [$db findMaster $cts_delay_cell]
    set branches {}
    dict for {key length} $reach {
        lassign [split $key ,] channel side
        set channel_x [lindex $cts_channels_x $channel]
        set sign [expr {$side eq "up" ? 1 : -1}]
        set nets [list [dict get $crossing_net $channel]]
        set steps [expr {int(floor($length / $cts_trunk_step))}]
        set net [lindex $nets 0]
        for {set step 1} {$step <= $steps} {incr step} {
            set node_y [expr {$root_y + $sign * $step * $cts_trunk_step}]
            set net [trunk_buffer $net ${cts_clock_port}_trunk_${channel}_${side}_$step $channel_x $node_y]
            lappend nets $net
        }
        dict for {tap entry} $channel_of {
            lassign $entry tap_channel tap_side rise
            if {$tap_channel == $channel && $tap_side eq $side} {
                dict lappend branches [lindex $nets [expr {min($steps, int(floor($rise / $cts_trunk_step)))}]] $tap
            }
        }
    }

    # a trunk buffer drives at most the trunk fanout of taps, and more are served by copies beside it
    dict for {net taps} $branches {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set sources [list $net]
        for {set copy 1} {$copy * $cts_trunk_fanout < [llength $taps]} {incr copy} {
            set input [[$driver findITerm A] getNet]
            lassign [$driver getLocation] x y
            lappend sources [trunk_buffer $input [$driver getName]_copy$copy [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        set index 0
        foreach tap $taps {
            set source [lindex $sources [expr {$index / $cts_trunk_fanout}]]
            lassign [lindex $centres $tap] x y
            set net $source
            for {set stage 0} {$stage < $cts_delay_stages} {incr stage} {
                set buffer [odb::dbInst_create $block $line_master ${cts_clock_port}_tap${tap}_line$stage]
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $block ${cts_clock_port}_tap${tap}_line${stage}_out]
                $net setSigType CLOCK
                [$buffer findITerm Y] connect $net
                $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $buffer setPlacementStatus PLACED
            }
            foreach iterm [lindex $groups $tap] {
                $iterm disconnect
                $iterm connect $net
            }
            lappend clock_nets [$net getName]
            incr index
        }
    }
    puts "cts: [llength $gate_pins] block gates, [llength $gated] clock gates and [llength $direct] registers behind [llength $groups] taps"
    global_connect
    detailed_placement
}

# memories off the tree
# the tree builder would give them a macro tree of their own, clocked apart from the registers,
# so their clock pins are disconnected now and joined to the register tree once it is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $design_macros} {
        continue
    }
    set iterm [$inst findITerm $cts_macro_clock_pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

if {[info exists cts_clock_nets]} {
    lappend cts_args -clk_nets [concat $cts_clock_nets $clock_nets]
}
clock_tree_synthesis {*}$cts_args

# memories onto the nearest leaf of the tree
foreach {iterm root} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach net [tree_leaf_nets $root] {
        lassign [net_driver_location $net] found net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no clock tree leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $nearest
    puts [format "cts: [[$iterm getInst] getName] clocked from %s, %.1f um away" [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement


# port budgets follow the tree, so the constraints are read again
read_constraints
estimate_parasitics -placement

# gates and taps trimmed on placement parasitics
if {[info exists cts_block_gates]} {
    trim_clock_lines cts {} {estimate_parasitics -placement}

    # delay shared by the taps of one trunk buffer
    # The taps near the crossing need up to 15 stages each to reach the blocks' registers, so the stages
    # that every tap of a trunk buffer has go in front of the branch once, the last of them a feed buffer
    # that drives the branches. Then the taps are trimmed again.
    set line_master [$db findMaster $cts_delay_cell]
    set feed_master [$db findMaster $cts_feed_cell]
    set heads {}
    foreach inst [$block getInsts] {
        if {[regexp "^${cts_clock_port}_tap\\d+_line0\$" [$inst getName]]} {
            dict lappend heads [[[$inst findITerm A] getNet] getName] $inst
        }
    }
    set branch 0
    set moved 0
    dict for {source members} $heads {
        if {[llength $members] < 2} {
            continue
        }
        set shared [tcl::mathfunc::min {*}[lmap head $members {expr {[llength [tap_stages $head]] - 1}}]]
        if {$shared < 2} {
            continue
        }
        foreach head $members {
            for {set index 0} {$index < $shared} {incr index} {
                set second [lindex [tap_stages $head] 1]
                set second_output [[$second findITerm Y] getNet]
                foreach iterm [lsearch -all -inline -not [$second_output getITerms] [$second findITerm Y]] {
                    $iterm disconnect
                    $iterm connect [[$head findITerm Y] getNet]
                }
                odb::dbInst_destroy $second
                odb::dbNet_destroy $second_output
            }
        }
        set net [$block findNet $source]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $shared} {incr index} {
            set master [expr {$index == $shared - 1 ? $feed_master : $line_master}]
            set buffer [odb::dbInst_create $block $master ${cts_clock_port}_branch${branch}_line$index]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block ${cts_clock_port}_branch${branch}_line${index}_out]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        foreach head $members {
            [$head findITerm A] disconnect
            [$head findITerm A] connect $net
        }
        incr branch
        incr moved [expr {$shared * ([llength $members] - 1)}]
    }
    puts "cts: $branch branches share their taps' common stages, $moved stages fewer"
    detailed_placement
    estimate_parasitics -placement
    trim_clock_lines cts {} {estimate_parasitics -placement}
    detailed_placement
    estimate_parasitics -placement

    # the trim moved the register at the clock's mean arrival, from which the port budgets count, so the
    # constraints are read again before the repairs; with the budgets of the untrimmed tree the hold repair put
    # buffers on receive inputs whose registers had hold slack to spare against the trimmed reference
    if {[info exists cts_trim_reads_sdc] && $cts_trim_reads_sdc} {
        read_constraints
        estimate_parasitics -placement
    }
}

# scan chains stitched again tap by tap
# placement stitched each chain along strips, so neighbours in a chain often sit behind different taps, and
# a shift path between two taps carries their skew and the derate of both branches into its hold check.
# Each chain keeps its flops and both its ends; only the order changes: the taps in the order in which
# the chain first reaches them, and within a tap the order from placement.
# Repair after placement may have put buffers into a chain, so the next SI pin or the chain's output
# buffer is looked for through buffers, and buffers left without loads are removed.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc scan_loads {net chain depth} {
    global scan_buffers
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [$inst getName] eq "scan_out_buffer_$chain"} {
            lappend found $iterm
        } elseif {$depth < 64 && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL"} {
                set below [scan_loads $output $chain [expr {$depth + 1}]]
                if {$below ne {}} {
                    dict set scan_buffers [$inst getName] $inst
                    lappend found {*}$below
                }
            }
        }
    }
    return $found
}

proc chain_flops {chain} {
    global block
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set first_net ""
    while 1 {
        set loads [scan_loads $net $chain 0]
        if {[llength $loads] != 1} {
            error "chain $chain reaches [llength $loads] scan inputs from net [$net getName]"
        }
        set load [lindex $loads 0]
        if {$first_net eq ""} {
            set first_net [$load getNet]
        }
        if {[[$load getInst] getName] eq "scan_out_buffer_$chain"} {
            return [list $flops $first_net $load]
        }
        lappend flops [$load getInst]
        set net [[[$load getInst] findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "chain $chain does not end"
        }
    }
}

if {[info exists cts_restitch_by_tap] && $cts_restitch_by_tap} {
    set scan_buffers {}
    set crossings_before 0
    set crossings_after 0
    set untapped 0
    foreach {clock chains} $scan_chains {
        foreach chain $chains {
            lassign [chain_flops $chain] flops first_net out_pin
            if {[llength $flops] < 3} {
                continue
            }

            # the flop that placement put last stays last, so that no chain ends on a synchronizer's first stage
            set tail [lindex $flops end]
            set order {}
            set members {}
            set previous_tap ""
            foreach flop [lrange $flops 0 end-1] {
                set name [string map {\\ ""} [$flop getName]]
                set tap [expr {[dict exists $tap_of $name] ? [dict get $tap_of $name] : "none"}]
                if {$tap eq "none"} {
                    incr untapped
                }
                if {$previous_tap ne "" && $tap ne $previous_tap} {
                    incr crossings_before
                }
                set previous_tap $tap
                if {![dict exists $members $tap]} {
                    lappend order $tap
                }
                dict lappend members $tap $flop
            }
            set reordered {}
            foreach tap $order {
                lappend reordered {*}[dict get $members $tap]
            }
            lappend reordered $tail
            set crossings_after [expr {$crossings_after + [llength $order] - 1}]

            set previous $first_net
            foreach flop $reordered {
                set input [$flop findITerm SI]
                $input disconnect
                $input connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            $out_pin disconnect
            $out_pin connect $previous
            lassign [chain_flops $chain] check_flops
            if {$check_flops ne $reordered} {
                error "chain $chain does not follow the new order after stitching"
            }
        }
    }

    # buffers of the old order that drive nothing now
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name buffer} $scan_buffers {
            set output [[output_iterm $buffer] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
                odb::dbInst_destroy $buffer
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                dict unset scan_buffers $name
                incr removed
                set changed 1
            }
        }
    }
    puts "cts: scan chains stitched by tap, $crossings_before crossings between taps before and $crossings_after after,\
        $untapped flops behind no tap, $removed buffers removed"
    estimate_parasitics -placement
}

puts [lindex [stage_summary "cts before repair" $block $cts_clock_port] 0]

# timing repair at both corners
set design_margins [list -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin {*}[wire_length_args]]
if {[info exists design_repair_on_route] && $design_repair_on_route} {
    repair_design_on_global_route {*}$design_margins
} else {
    repair_design {*}$design_margins
}
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
if {[info exists cts_port_hold_behind_buffers] && $cts_port_hold_behind_buffers} {
    lassign [move_port_hold_chains $block $repair_hold_margin] ports buffers
    puts [format "cts: %d hold buffers on %d input ports moved behind their port buffers, setup SS WNS %.1f, hold FF WNS %.1f" \
        $buffers $ports [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
}
detailed_placement
if {[info exists cts_route_repair] && $cts_route_repair} {
    repair_setup_on_global_route cts $repair_setup_margin -repair_tns 100
}
check_placement -verbose
global_connect

estimate_parasitics -placement
lassign [stage_summary cts $block $cts_clock_port] summary
puts $summary
write_timing_report $out/4_cts_timing.txt
exec echo $summary >> $out/4_cts_timing.txt
write_db $out/4_cts.odb
