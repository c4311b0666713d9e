source flow/scripts/load.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pins
foreach stripe $pdn_stripes {
    add_pdn_stripe -grid core {*}$stripe
}
foreach connect $pdn_connects {
    add_pdn_connect -grid core {*}$connect
}

# macro grids
# the halo keeps straps off the pin edge, which faces a different side in each orientation
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach {orient halo} $pdn_macro_halos {
    define_pdn_grid -name macros_[join $orient _] -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -orient $orient -halo $halo -grid_over_boundary
    foreach stripe $pdn_macro_stripes {
        add_pdn_stripe -grid macros_[join $orient _] {*}$stripe
    }
    foreach connect $pdn_macro_connects {
        add_pdn_connect -grid macros_[join $orient _] {*}$connect
    }
}

# the routing keep-outs on the memories' pin edges would cut the M6 straps that cross them and
# leave the memories off the grid, so they are lifted while the grid is built
set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepouts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}

# a block whose abstract leaves out a layer is obstructed whole on it while the grid is built,
# which keeps the core grid's straps off the block as the abstract's own obstruction did
set covers {}
if {[info exists block_shape_obstructions]} {
    foreach {master_name lef layer_name} $block_shape_obstructions {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name} {
                set box [$inst getBBox]
                lappend covers [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
pdngen
foreach cover $covers {
    odb::dbObstruction_destroy $cover
}
foreach keepout $keepouts {
    odb::dbObstruction_create $block {*}$keepout
}
write_db $out/2_pdn.odb
