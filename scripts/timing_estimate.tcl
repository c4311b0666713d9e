source flow/scripts/load.tcl
source scripts/timing_common.tcl
set database [input_file DATABASE]
set netlist [setting ESTIMATE_NETLIST]
set spef [setting ESTIMATE_SPEF]
file mkdir [file dirname $netlist] [file dirname $spef]

# netlist and placement-estimated parasitics of a level that is not routed yet, with the wire values
# that the flow's placement uses. The lanes' views are left out, since only wires are estimated.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $kit_libs(ss) $kit_macro_libs] {
    read_liberty $lib
}
read_db $database
source build/kit/rc.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
puts "estimate: $netlist and $spef from $database"
