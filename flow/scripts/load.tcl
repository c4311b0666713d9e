set level $::env(LEVEL)
set out build/$level
source build/kit/kit.tcl
source flow/config/$level.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $out

proc load_lefs {} {
    global kit_tech_lef kit_cell_lefs kit_macro_lefs design_block_lefs
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs $design_block_lefs] {
        read_lef $lef
    }
}

# liberty for each corner, the memory and any hardened block included
proc load_libraries {corners} {
    global kit_libs kit_macro_libs design_block_libs
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        set block_libs {}
        if {[info exists design_block_libs($corner)]} {
            set block_libs $design_block_libs($corner)
        }
        foreach lib [concat $kit_libs($corner) $kit_macro_libs $block_libs] {
            read_liberty {*}$corner_args $lib
        }
    }
}

proc set_dont_use_cells {} {
    global kit_dont_use
    set_dont_use [get_lib_cells $kit_dont_use]
}

# cells whose outputs drive nothing, repeated until none is left
proc remove_unloaded_cells {block} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set loaded 1
                }
            }
            if {$outputs > 0 && !$loaded} {
                odb::dbInst_destroy $inst
                incr removed
                set changed 1
            }
        }
    }
    return $removed
}
