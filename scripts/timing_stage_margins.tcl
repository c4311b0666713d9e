set level $::env(LEVEL)
set slack_dir $::env(CHECK_DIR)/timing
set share [expr {$::env(STAGE_MARGIN_SHARE) / 100.0}]
set failures {}

# the margin of each stage is the setup margin that the stage repairs to, as the level's flow
# configuration records it (place_setup_margin after placement, repair_setup_margin after the tree),
# or one given on the command line
set config_file flow/config/$level.tcl
set config_channel [open $config_file]
set config_text [read $config_channel]
close $config_channel
foreach {stage setting} {place place_setup_margin cts repair_setup_margin} {
    set override STAGE_MARGIN_[string toupper $stage]
    if {[info exists ::env($override)] && $::env($override) ne ""} {
        set margin($stage) $::env($override)
    } elseif {[regexp -line "^set $setting (\[0-9.\]+)\$" $config_text -> value]} {
        set margin($stage) $value
    } else {
        puts "FAIL $setting is not set in $config_file"
        exit 1
    }
}

proc read_slacks {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set slacks {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set slacks [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $slacks
}

proc percentile {sorted fraction} {
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max($index, 0)}]]
}

set reference route
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    set reference $::env(REFERENCE)
}
set route [read_slacks $slack_dir/stage_slack_$reference.txt]
set count [dict size $route]
set lines [list "Setup slack lost by $level at its $count worst endpoints at $reference, SS in functional mode" ""]
lappend lines [format "%-14s %11s %8s %8s %8s %8s %8s %8s %13s %8s" \
    stage "margin (ps)" p50 p90 p95 p99 max missing "within margin" result]

# loss is the earlier stage's slack less the routed one, so a positive loss is slack that went away
foreach stage {place cts} {
    set earlier [read_slacks $slack_dir/stage_slack_$stage.txt]
    set losses {}
    set missing 0
    set within 0
    dict for {name slack} $route {
        if {![dict exists $earlier $name] || ![string is double -strict [dict get $earlier $name]]} {
            incr missing
            continue
        }
        set loss [expr {[dict get $earlier $name] - $slack}]
        lappend losses $loss
        if {$loss <= $margin($stage)} {
            incr within
        }
    }

    # an endpoint that the earlier stage does not have counts as over the margin
    set sorted [lsort -real $losses]
    set needed [expr {int(ceil($share * $count))}]
    set result [expr {$within >= $needed ? "pass" : "FAIL"}]
    if {$sorted eq ""} {
        lappend failures "$stage: no endpoint found at this stage"
        continue
    }
    lappend lines [format "%-14s %11s %8.1f %8.1f %8.1f %8.1f %8.1f %8d %13s %8s" "$stage to $reference" $margin($stage) \
        [percentile $sorted 0.50] [percentile $sorted 0.90] [percentile $sorted 0.95] [percentile $sorted 0.99] \
        [lindex $sorted end] $missing "$within of $count" $result]
    if {$within < $needed} {
        lappend failures [format "%s to %s: %d of %d endpoints within %s ps, %d needed" $stage $reference $within $count $margin($stage) $needed]
    }
}

lappend lines "" "Percentiles are of the loss in ps over the endpoints found at both stages. A stage passes when\
at least [expr {int(ceil($share * $count))}] endpoints lose no more than its margin, and an endpoint missing at a stage counts as over."
set report $::env(CHECK_DIR)/stage_margins[expr {$reference eq "route" ? "" : "_$reference"}].txt
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel [expr {$failures eq {} ? "\nPASS" : "\nFAIL\n  [join $failures "\n  "]"}]
close $channel
puts [join $lines \n]
puts "report: $report"
if {$failures ne {}} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts PASS
