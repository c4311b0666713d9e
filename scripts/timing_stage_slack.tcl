source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source scripts/timing_common.tcl
set stage [setting STAGE]
set endpoint_count [setting ENDPOINTS]
set slack_dir [setting CHECK_DIR]/timing
set database [input_file DATABASE]
# the stage whose worst endpoints the others are compared on: the routed level, or global route to judge a
# change before detailed routing
set reference route
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    set reference $::env(REFERENCE)
}
file mkdir $slack_dir

# each stage as the flow timed it, with estimated wires after placement and the tree and extracted
# ones after routing, at the slow corner in functional mode
load_libraries ss
read_db $database
source build/kit/rc.tcl
if {$stage eq "route"} {
    read_spef [input_file SPEF]
} elseif {$stage eq "grt"} {
    # the saved database holds no global route, so the nets are routed again as the stage routed them
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
    global_route
    estimate_parasitics -global_routing
} elseif {$stage in {place cts}} {
    if {$stage eq "cts"} {
        set_wire_rc -clock -layer $cts_wire_layer
    }
    # a stage whose last setup repair saw a trial global route is timed on one routed as it was
    if {[info exists ${stage}_route_repair] && [set ${stage}_route_repair]} {
        set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
        set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
        global_route -allow_congestion
        estimate_parasitics -global_routing
        puts "$stage: timed on a trial global route, as its last setup repair was"
    } else {
        estimate_parasitics -placement
    }
} else {
    error "unknown stage $stage"
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/$design_top.func.sdc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
} elseif {[info exists place_clock_model]} {
    # the latencies with which the level's placement timed its ideal clocks
    apply_placement_clock_model
}

# the worst endpoints at the reference stage, then the same endpoints at the earlier stages
set slacks {}
if {$stage eq $reference} {
    if {$stage eq "route"} {
        check_annotation
        if {$failures ne {}} {
            error "route: [join $failures {, }]"
        }
    }
    # an endpoint can head several path groups, its worst path comes first
    set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $slacks $name] && [dict size $slacks] < $endpoint_count} {
            dict set slacks $name [get_property $path slack]
        }
    }
    if {[llength $slacks] / 2 < $endpoint_count} {
        error "$stage: only [expr {[llength $slacks] / 2}] constrained endpoints"
    }
} else {
    set channel [open $slack_dir/stage_slack_$reference.txt]
    set endpoints [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
    close $channel
    foreach name $endpoints {
        # instance names hold slashes in a flat database, so pins are found by pattern and then matched exactly
        if {[string first / $name] < 0} {
            set objects [get_ports -quiet $name]
        } else {
            set objects [get_pins -quiet $name]
        }
        set objects [lmap object $objects {expr {[get_full_name $object] eq $name ? $object : [continue]}}]
        if {[llength $objects] != 1} {
            lappend slacks $name missing
        } else {
            lappend slacks $name [get_property [lindex $objects 0] slack_max]
        }
    }
}

set channel [open $slack_dir/stage_slack_$stage.txt w]
foreach {name slack} $slacks {
    puts $channel [list $name $slack]
}
close $channel
puts [format "%s: %d endpoints, worst slack %.1f ps" $stage [expr {[llength $slacks] / 2}] [sta::worst_slack -max]]
