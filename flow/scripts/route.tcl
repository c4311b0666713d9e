source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_libraries {ss ff}
read_db $out/5_1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set failures {}

# detailed routing only starts from timing that is nearly met
set channel [open $out/5_1_grt_slack.txt]
lassign [read $channel] setup hold
close $channel
if {$setup < $route_min_setup_slack || $hold < $route_min_hold_slack} {
    puts [format "route: stopped at global route, setup %.1f ps (at least %.1f), hold %.1f ps (at least %.1f)" \
        $setup $route_min_setup_slack $hold $route_min_hold_slack]
    exit 1
}

# fill
# decap cells carry M1 shapes, so the rows are filled before detailed routing, where the router can see them.
# A gap beside an LVT or SLVT cell needs a filler of the same implant, so every flavour is offered.
set fill_cells {}
foreach cell $kit_fill_cells {
    foreach flavour {R L SL} {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route, on the layers that set_routing_layers gave
detailed_route -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log -verbose 1
write_db $out/5_route.odb

# markers, antennas and open nets
if {![file exists $out/5_route_drc.rpt]} {
    lappend failures "no marker report from the router"
} else {
    set channel [open $out/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers > 0} {
        lappend failures "$markers router markers in $out/5_route_drc.rpt"
    }
    puts "route: $markers router markers"
}
set antenna_nets [check_antennas -report_file $out/5_route_antenna.rpt]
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

# misses are written down and left to the ECO stage and sign-off, so that a dirty level still reaches its GDS
set channel [open $out/5_route_misses.txt w]
foreach failure $failures {
    puts $channel $failure
}
close $channel
puts "route: [llength $failures] misses in $out/5_route_misses.txt"
foreach failure $failures {
    puts "  $failure"
}
