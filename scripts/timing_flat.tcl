source scripts/timing_load.tcl
set corner [string tolower [setting CORNER]]
set min_slack [setting MIN_SLACK]
set report [setting CHECK_DIR]/flat_timing_[string toupper $corner].txt
set start [clock seconds]

set lanes [read_flat $corner]
set lines [list "Flat timing of norm_top at [string toupper $corner] in functional mode, clocks propagated" ""]
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
    lappend lines [format "%-13s %s" $name $::env($name)]
}
lappend lines [format "%-13s %s" lanes $lanes] [format "%-13s %s" parasitics $annotation]
foreach {clock label} $::port_references {
    lappend lines [format "%-13s %s: %s" "port budgets" $clock $label]
}
lappend lines ""

# constraint faults, unconstrained endpoints among them
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        fail "check_setup: $line"
    }
}

# setup at the slow and typical corners, hold at every corner
set sides {max min}
if {$corner eq "ff"} {
    set sides min
}
set check_names {max setup min hold}
lappend lines [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" violations]
foreach side $sides {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    lappend lines [format "%-6s %10.1f %12.1f %10d" [dict get $check_names $side] $worst $total $violations]
    if {$worst < $min_slack} {
        fail [format "%s WNS %.1f ps below %s ps" [dict get $check_names $side] $worst $min_slack]
    }
}

# the worst endpoints of the whole design, wherever they lie
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
set details {}
foreach side $sides {
    set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    lappend lines "" "worst [dict get $check_names $side] paths"
    if {$paths eq ""} {
        fail "no [dict get $check_names $side] path"
        continue
    }
    lappend lines [format "%10s  %s" "slack (ps)" "startpoint -> endpoint"]
    foreach path [lrange $paths 0 9] {
        lappend lines [format "%10.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    sta::redirect_string_begin
    sta::report_path_end [lindex $paths 0]
    lappend details [sta::redirect_string_end]
}

# paths across the lane boundary, in both directions
# a search frees the paths of the one before, so the worst path is reported at once
set lane_inputs [get_pins -filter "direction == input" [lmap lane $lanes {string cat $lane /*}]]
set lane_outputs [get_pins -filter "direction == output" [lmap lane $lanes {string cat $lane /*}]]
foreach side $sides {
    foreach {direction through} [list "top to lane" $lane_inputs "lane to top" $lane_outputs] {
        set paths [find_timing_paths -through $through -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        lappend lines "" "worst [dict get $check_names $side] paths $direction"
        if {$paths eq ""} {
            fail "no [dict get $check_names $side] path $direction"
            continue
        }
        lappend lines [format "%10s  %s" "slack (ps)" "startpoint -> endpoint"]
        foreach path [lrange $paths 0 9] {
            lappend lines [format "%10.1f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        sta::redirect_string_begin
        sta::report_path_end [lindex $paths 0]
        lappend details [sta::redirect_string_end]
    }
}
lappend lines "" {*}$details

lappend lines [format "run time %d s" [expr {[clock seconds] - $start}]]
write_report $report $lines
finish
