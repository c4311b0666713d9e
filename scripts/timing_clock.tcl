source scripts/timing_load.tcl
set level [setting LEVEL]
set max_insertion [setting MAX_INSERTION]
set lane_max_insertion [setting LANE_MAX_INSERTION]
set max_skew [setting MAX_SKEW]
set report [setting CHECK_DIR]/clock_tree.txt
set start [clock seconds]

# the slow corner with its derates gives every late arrival
if {$level eq "norm_top"} {
    set lanes [read_flat ss]
    set clocks {core_clk fabric_clk}
} elseif {$level eq "norm_lane"} {
    read_lane ss
    set lanes {}
    set clocks {core_clk}
} else {
    error "no clock tree check for $level"
}

# late arrival of a rising clock edge at a pin, by clock, from propagated clocks only
proc rise_arrivals {pin} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
            dict set arrivals $clock $arrival
        }
    }
    $paths finish
    return $arrivals
}

# earliest arrival at the cells behind a clock port, which leaves out the outside driver
proc port_arrival {net_name clock} {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
        error "no net $net_name"
    }
    set arrivals {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
            continue
        }
        set found [rise_arrivals $pin]
        if {[dict exists $found $clock]} {
            lappend arrivals [dict get $found $clock]
        }
    }
    if {$arrivals eq ""} {
        error "no $clock arrival behind $net_name"
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# arrivals at every register and memory clock pin, the clock gates aside
sta::worst_slack -max
set sinks {}
set memories 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    if {$cell in $kit_macro_cells} {
        incr memories
    }
    set name [get_full_name $pin]
    set expected [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$expected eq ""} {
        fail "$name has no clock"
        continue
    }
    set found [rise_arrivals $pin]
    foreach clock $expected {
        if {![dict exists $found $clock]} {
            fail "$name has no propagated $clock"
            continue
        }
        dict lappend sinks $clock $name [dict get $found $clock]
    }
}

set memory_cells [get_cells -quiet -hierarchical -filter "ref_name == [join $kit_macro_cells { || ref_name == }]" *]
if {$memories != [llength $memory_cells]} {
    fail "$memories memory clock pins among the registers, for [llength $memory_cells] memories"
}

proc spread {pairs reference} {
    set low ""
    set high ""
    foreach {name arrival} $pairs {
        set latency [expr {$arrival - $reference}]
        if {$low eq "" || $latency < [lindex $low 1]} {
            set low [list $name $latency]
        }
        if {$high eq "" || $latency > [lindex $high 1]} {
            set high [list $name $latency]
        }
    }
    return [list $low $high]
}

set lines [list "Clock tree of $level at SS with derates, rising edges, latency from the clock port's first cells" ""]
lappend lines "[llength [all_registers -clock_pins]] register clock pins, $memories of them on memories, clock gates aside" ""

# insertion and skew of each clock over every register it clocks
if {$level eq "norm_top"} {
    lappend lines [format "%-11s %9s %14s %14s %10s" clock registers "shortest (ps)" "insertion (ps)" "skew (ps)"]
    foreach clock $clocks {
        if {![dict exists $sinks $clock]} {
            fail "$clock reaches no register"
            continue
        }
        set pairs [dict get $sinks $clock]
        lassign [spread $pairs [port_arrival $clock $clock]] low high
        set skew [expr {[lindex $high 1] - [lindex $low 1]}]
        lappend lines [format "%-11s %9d %14.1f %14.1f %10.1f" $clock [expr {[llength $pairs] / 2}] [lindex $low 1] [lindex $high 1] $skew]
        lappend lines "    earliest [lindex $low 0]" "    latest   [lindex $high 0]"
        if {[lindex $high 1] > $max_insertion} {
            fail [format "%s insertion %.1f ps over %s ps" $clock [lindex $high 1] $max_insertion]
        }
        if {$skew > $max_skew} {
            fail [format "%s skew %.1f ps over %s ps" $clock $skew $max_skew]
        }
    }
    lappend lines ""
}

# each lane from its own clock pin
if {$level eq "norm_top"} {
    set prefixes [lmap lane $lanes {string cat $lane /}]
} else {
    set prefixes [list ""]
}
lappend lines [format "%-9s %9s %14s %14s %10s" lane registers "shortest (ps)" "insertion (ps)" "skew (ps)"]
foreach prefix $prefixes {
    set pairs {}
    foreach {name arrival} [dict get $sinks core_clk] {
        if {$prefix eq "" || [string first $prefix $name] == 0} {
            lappend pairs $name $arrival
        }
    }
    set label [expr {$prefix eq "" ? "norm_lane" : [string trimright $prefix /]}]
    if {$pairs eq ""} {
        fail "$label has no clocked register"
        continue
    }
    lassign [spread $pairs [port_arrival ${prefix}core_clk core_clk]] low high
    set skew [expr {[lindex $high 1] - [lindex $low 1]}]
    lappend lines [format "%-9s %9d %14.1f %14.1f %10.1f" $label [expr {[llength $pairs] / 2}] [lindex $low 1] [lindex $high 1] $skew]
    if {[lindex $high 1] > $lane_max_insertion} {
        fail [format "%s insertion %.1f ps over %s ps, at %s" $label [lindex $high 1] $lane_max_insertion [lindex $high 0]]
    }
    if {$skew > $max_skew} {
        fail [format "%s skew %.1f ps over %s ps" $label $skew $max_skew]
    }
}

# the timer's own view over launch and capture pairs, uncertainty and pessimism removal included
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
lappend lines "" [sta::redirect_string_end]

lappend lines [format "run time %d s" [expr {[clock seconds] - $start}]]
write_report $report $lines
finish
