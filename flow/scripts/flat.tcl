# threshold swaps on paths between a level and its hardened blocks, timed flat
# The top's flow times the lanes by their Liberty views. On the top of runs/r25 a path from a receive slice's
# control register into a lane read -6.6 ps of setup at SS flat, where the flow's worst path read +10.2 ps. The stage writes the level's netlist and parasitics, times it in sta with the blocks' netlists and
# SPEF, swaps top cells on paths under the margin one flavour faster, and applies the swaps to the
# database, which keeps every wire.
set step $::env(FLAT_STEP)

if {$step eq "pick"} {
    source scripts/timing_load.tcl
    set lanes [read_flat ss]
    set margin $::env(FLAT_MARGIN)
    set flavours {R L SL}
    set dont_use [get_lib_cells $kit_dont_use]
    set swaps {}
    set tried {}
    set start [sta::worst_slack -max]
    for {set round 0} {$round < 20} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        set candidates {}
        foreach path $paths {
            set best ""
            set best_delay -1.0
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
                    set inst [$pin instance]
                    set name [get_full_name $inst]
                    set master [get_property $inst ref_name]
                    if {[lsearch -exact $lanes [lindex [split $name /] 0]] < 0 && ![dict exists $tried $name]
                            && [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
                        set faster $stem[lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
                        set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
                        if {$lib_cell ne "" && $lib_cell ni $dont_use && $arrival - $previous > $best_delay} {
                            set best [list $inst $name $lib_cell $faster]
                            set best_delay [expr {$arrival - $previous}]
                        }
                    }
                }
                set previous $arrival
            }
            if {$best ne "" && ![dict exists $candidates [lindex $best 1]]} {
                dict set candidates [lindex $best 1] $best
            }
        }
        if {[dict size $candidates] == 0} {
            break
        }
        dict for {name candidate} $candidates {
            lassign $candidate inst name lib_cell faster
            dict set tried $name 1
            replace_cell $inst $lib_cell
            dict set swaps $name $faster
        }
    }
    puts [format "flat: %d threshold swaps, flat setup at SS %.1f to %.1f ps" [dict size $swaps] $start [sta::worst_slack -max]]
    set channel [open $::env(FLAT_SWAPS) w]
    dict for {name master} $swaps {
        puts $channel "$name $master"
    }
    close $channel
    exit
}

source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# netlist and parasitics of the ECO's database
if {$step eq "write"} {
    load_libraries {ss}
    read_db $out/5_2_eco.odb
    write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $out/5_3_flat.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/5_3_flat.spef
    exit
}

# the swaps, by the database alone
read_db $out/5_2_eco.odb
set block [ord::get_db_block]
set count 0
if {[file exists $::env(FLAT_SWAPS)]} {
    set channel [open $::env(FLAT_SWAPS)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # sta prints a flat name's escaped slashes and brackets bare
            set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
        }
        set new [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL"} {
            error "flat: no instance $name or master $master"
        }
        if {[regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
            error "flat: $name is [[$inst getMaster] getName], not a flavour of $master"
        }
        $inst swapMaster $new
        incr count
    }
    close $channel
}
puts "flat: $count cells swapped to a faster flavour"
write_db $out/5_3_flat.odb
