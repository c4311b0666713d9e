# power of one database by cell group and by unit, on the annotation of power_report.tcl
source [file join [file dirname [info script]] power_report.tcl]

set groups_report $::env(POWER_GROUPS)
set hold_pattern [expr {[info exists ::env(POWER_HOLD_PATTERN)] ? $::env(POWER_HOLD_PATTERN) : "hold*"}]
set unit_rules [expr {[info exists ::env(POWER_UNIT_RULES)] ? $::env(POWER_UNIT_RULES) : {}}]
set clock_parts [expr {[info exists ::env(POWER_CLOCK_PARTS)] ? $::env(POWER_CLOCK_PARTS) : {}}]
set scene [sta::cmd_scene]

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc output_nets {inst} {
    set nets {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        # an unconnected output (dummy clock loads) yields the null net
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne {} && $net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# cell kinds
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [plain $inst] 1
}
array set kind {}
foreach inst [get_cells *] {
    set name [plain $inst]
    set master [get_property $inst ref_name]
    if {![info exists master_kind($master)]} {
        set cell [get_lib_cells -quiet */$master]
        if {$cell eq {}} {
            set master_kind($master) physical
        } elseif {[get_property [lindex $cell 0] is_memory] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            set master_kind($master) block
        } elseif {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]} {
            set master_kind($master) buffer
        } else {
            set master_kind($master) logic
        }
    }
    set kind($name) $master_kind($master)
    if {$kind($name) ne "block" && [dict exists $registers $name]} {
        set kind($name) register
    }
    set object($name) $inst
}

# clock roots, traced back from every register clock pin through buffers and gates
array set root_of {}
proc clock_root {net} {
    global root_of kind
    set key [plain $net]
    if {[info exists root_of($key)]} {
        return $root_of($key)
    }
    set root $key
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne {}} {
        set inst [get_cells -of_objects [lindex $driver 0]]
        set name [plain $inst]
        set through {}
        if {$kind($name) eq "buffer"} {
            set through [get_pins -quiet -of_objects $inst -filter "direction==input"]
        } elseif {$kind($name) eq "logic"} {
            set through [get_pins -quiet -of_objects $inst -filter "direction==input && is_clock==1"]
        }
        if {[llength $through] == 1} {
            set root [clock_root [get_nets -of_objects $through]]
        }
    }
    set root_of($key) $root
    return $root
}

set roots {}
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {}} {
        set root [clock_root $net]
        if {$root ni $roots} {
            lappend roots $root
        }
    }
}

# clock network forward from the roots, before and after the first gating cell
array set stage {}
array set clocked {}
array set children {}
set queue {}
foreach root $roots {
    lappend queue [list [get_nets $root] before $root ""]
}
while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net side root parent
    foreach pin [loads $net] {
        set inst [get_cells -of_objects $pin]
        set name [plain $inst]
        if {$parent ne "" && $side eq "before"} {
            lappend children($parent) $name
        }
        switch $kind($name) {
            register - block {
                set clocked($name) $side
            }
            buffer {
                if {![info exists stage($name)]} {
                    set stage($name) $side
                    set clock_root($name) $root
                    foreach next [output_nets $inst] {
                        lappend queue [list $next $side $root $name]
                    }
                }
            }
            logic {
                if {[get_property $pin is_clock] && ![info exists stage($name)]} {
                    set stage($name) gate
                    set clock_root($name) $root
                    foreach next [output_nets $inst] {
                        lappend queue [list $next after $root $name]
                    }
                }
            }
        }
    }
}

# groups
proc group_of {name} {
    global kind stage clocked hold_pattern
    if {[info exists stage($name)]} {
        return [dict get {before "clock before gates" gate "clock gates" after "clock after gates"} $stage($name)]
    }
    if {[string match $hold_pattern $name]} {
        return "hold buffers"
    }
    switch $kind($name) {
        register {
            if {[info exists clocked($name)] && $clocked($name) eq "after"} {
                return "registers behind gates"
            }
            return "registers on ungated clock"
        }
        block {
            return "blocks and memories"
        }
        physical {
            return "physical cells"
        }
    }
    return "combinational"
}

# units, by hierarchical name, then by rule, then from the loads and at last the drivers
array set unit {}
set pending {}
foreach name [array names kind] {
    if {[info exists stage($name)] && $stage($name) eq "before"} {
        set unit($name) "$clock_root($name) tree"
        continue
    }
    if {[regexp {^([^/]+)/} $name -> prefix]} {
        set unit($name) $prefix
        continue
    }
    foreach {pattern target} $unit_rules {
        if {[string match $pattern $name]} {
            set unit($name) $target
            break
        }
    }
    if {![info exists unit($name)] && $kind($name) ne "physical"} {
        lappend pending $name
    }
}

array set fanout {}
array set fanin {}
foreach name $pending {
    set inst $object($name)
    set fanout($name) {}
    foreach net [output_nets $inst] {
        foreach pin [loads $net] {
            lappend fanout($name) [plain [get_cells -of_objects $pin]]
        }
    }
    set fanin($name) {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq {}} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend fanin($name) [plain [get_cells -of_objects $driver]]
        }
    }
}

proc vote {names} {
    global unit
    set counts {}
    foreach name $names {
        if {[info exists unit($name)]} {
            dict incr counts $unit($name)
        }
    }
    if {$counts eq {}} {
        return ""
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

foreach direction {fanout fanin} {
    for {set pass 0} {$pass < 64 && $pending ne {}} {incr pass} {
        set found {}
        set left {}
        foreach name $pending {
            set choice [vote [set ${direction}($name)]]
            if {$choice eq ""} {
                lappend left $name
            } else {
                lappend found $name $choice
            }
        }
        if {$found eq {}} {
            break
        }
        foreach {name choice} $found {
            set unit($name) $choice
        }
        set pending $left
    }
}
foreach name $pending {
    set unit($name) "(top)"
}

# sinks of each cell before the gates, by unit, to share its power among the units it clocks
array set sinks {}
proc sinks_of {name} {
    global sinks children unit stage
    if {[info exists sinks($name)]} {
        return $sinks($name)
    }
    set counts {}
    if {[info exists stage($name)] && $stage($name) eq "before"} {
        if {[info exists children($name)]} {
            foreach child $children($name) {
                dict for {key count} [sinks_of $child] {
                    dict incr counts $key $count
                }
            }
        }
    } elseif {[info exists unit($name)]} {
        dict set counts $unit($name) 1
    }
    set sinks($name) $counts
    return $counts
}

# sums in mW
proc add {table key values} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) {0 0.0 0.0 0.0 0.0}
    }
    lassign $sums($key) cells internal switching leakage total
    lassign $values add_internal add_switching add_leakage add_total
    set sums($key) [list [expr {$cells + 1}] [expr {$internal + 1e3 * $add_internal}] [expr {$switching + 1e3 * $add_switching}] \
        [expr {$leakage + 1e3 * $add_leakage}] [expr {$total + 1e3 * $add_total}]]
}

array set by_group {}
array set by_unit {}
array set by_part {}
array set by_unit_group {}
array set by_clock_unit {}
set sum 0.0
foreach name [lsort [array names kind]] {
    if {$kind($name) eq "physical"} {
        continue
    }
    set values [sta::instance_power $object($name) $scene]
    set sum [expr {$sum + [lindex $values 3]}]
    set group [group_of $name]
    add by_group $group $values
    add by_unit $unit($name) $values
    add by_unit_group "$unit($name)/$group" $values
    if {$group eq "clock before gates"} {
        set counts [sinks_of $name]
        set all [tcl::mathop::+ 0 {*}[dict values $counts]]
        dict for {key count} $counts {
            add by_clock_unit $key [lmap value $values {expr {$value * $count / double($all)}}]
        }
        set part other
        foreach {pattern label} $clock_parts {
            if {[string match $pattern $name]} {
                set part $label
                break
            }
        }
        add by_part $part $values
    }
}

# the parts must add up to the design total, or an instance was lost on the way
set design [lindex [sta::design_power $scene] 3]
if {abs($sum - $design) > 1e-3 * abs($design) + 1e-12} {
    error [format "power_groups: instances add up to %.6f mW, the design to %.6f mW" [expr {1e3 * $sum}] [expr {1e3 * $design}]]
}

set channel [open $groups_report w]
puts $channel "# database $odb"
puts $channel "# activity $activity"
puts $channel "# clock roots $roots"
puts $channel [format "# design total %.6f mW" [expr {1e3 * $design}]]
puts $channel "table\tname\tcells\tinternal\tswitching\tleakage\ttotal"
foreach {table label} {by_group group by_part clock_part by_unit unit by_unit_group unit_group by_clock_unit clock_unit} {
    foreach key [lsort [array names $table]] {
        lassign [set ${table}($key)] cells internal switching leakage total
        puts $channel [format "%s\t%s\t%d\t%.6f\t%.6f\t%.6f\t%.6f" $label $key $cells $internal $switching $leakage $total]
    }
}
close $channel
puts "power_groups: $groups_report"
