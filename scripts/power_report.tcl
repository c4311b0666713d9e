# standard-cell power of one database at the slow corner, with switching activity from a simulation
source build/kit/kit.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set odb $::env(POWER_ODB)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)
foreach path [list $odb $activity $::env(POWER_SDC)] {
    if {![file readable $path]} {
        error "power_report: $path is missing"
    }
}

# slow corner, memory and hardened blocks included
foreach lib [concat $kit_libs(ss) $kit_macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(POWER_BLOCK_LIBS)]} {
    foreach lib $::env(POWER_BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_db $odb
read_sdc $::env(POWER_SDC)

# OpenSTA gives every pin of a clock network the clock's own activity, whatever the simulation says,
# so a stopped lane clock would count as running. The clocks are made virtual, and the clock nets
# then take their activity from the simulation like every other net.
set core_period [get_property [get_clocks core_clk] period]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    delete_clock $clock
    create_clock -name $name -period $period
}
if {[get_property [get_clocks core_clk] sources] ne {}} {
    error "power_report: core_clk still has a source pin"
}

# extracted parasitics, or the placement estimate for a database that is not routed yet
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file readable $::env(POWER_SPEF)]} {
        error "power_report: $::env(POWER_SPEF) is missing"
    }
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted from $::env(POWER_SPEF)"
} else {
    source build/kit/rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# toggles and time at one of each net over the simulated window, as activity per core_clk cycle
set channel [open $activity]
set header [gets $channel]
if {![regexp {^# window_ps (\d+)} $header -> window]} {
    error "power_report: $activity has no window"
}
set cycles [expr {double($window) / $core_period}]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name toggles high
    set simulated($name) [list [expr {$toggles / $cycles}] [expr {double($high) / $window}]]
}
close $channel

set matched 0
set unmatched 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists simulated($name)]} {
        incr unmatched
        continue
    }
    lassign $simulated($name) density duty
    set pins [get_pins -quiet -of_objects $net]
    if {$pins ne {}} {
        set_power_activity -pins $pins -activity $density -duty $duty -clock [get_clocks core_clk]
    }
    incr matched
    unset simulated($name)
}

set channel [open $report w]
puts $channel "database $odb"
puts $channel "parasitics $parasitics"
puts $channel "activity $activity, [format %.0f $cycles] core_clk cycles"
puts $channel "nets with activity $matched"
puts $channel "nets without activity $unmatched"
puts $channel "simulated nets not in the database [array size simulated]"
close $channel
report_activity_annotation >> $report
report_power -digits 6 >> $report
puts "power_report: $report"
