source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_libraries {ss ff}
read_db $out/3_placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $design_sdc
source build/kit/rc.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use_cells

# port buffers
# every port that switches gets a buffer of its own, so that the outside sees one known pin load and drive
buffer_ports -inputs -outputs
detailed_placement

# clock gates
# synthesis leaves the weakest gate, which needs a deep tree below it, so every gate is swapped for a stronger one
set gate_master [$db findMaster $cts_gate]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit_clock_gate} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates swapped to $cts_gate"

# gates cloned to the leaves
# a gate of a few hundred registers still has a tree of its own below it, which sets the insertion,
# so its registers are split by location into groups that each get a copy of the gate beside them
proc split_by_location {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set entries {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend entries [list $x $y $iterm]
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $index $entries] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set output [$gate findITerm GCLK]
    set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set groups [split_by_location $sinks $cts_gate_fanout]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gate getName]_gclk$index]
            [$copy findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "cts: $clones clock gates added as copies"
global_connect
detailed_placement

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
puts [lindex [stage_summary "cts before repair" $block $cts_clock_port] 0]

# timing repair at both corners
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
lassign [stage_summary cts $block $cts_clock_port] summary
puts $summary
write_timing_report $out/4_cts_timing.txt
exec echo $summary >> $out/4_cts_timing.txt
write_db $out/4_cts.odb
