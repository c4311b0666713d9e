# logic netlist of a database for gate-level simulation, without fill, decap and taps
source build/kit/kit.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set odb $::env(POWER_ODB)
set netlist $::env(POWER_NETLIST)

foreach lib [concat $kit_libs(ss) $kit_macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(POWER_BLOCK_LIBS)]} {
    foreach lib $::env(POWER_BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_db $odb

# fill, decap and taps have no Liberty, so they are taken out of the loaded copy by master name
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "power_netlist: $odb to $netlist without $removed physical cells"
