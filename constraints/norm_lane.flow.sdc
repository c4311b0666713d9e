set core_period 1000
source [file join [file dirname [info script]] norm_lane.clocks.sdc]
source [file join [file dirname [info script]] norm_lane.electrical.sdc]
source [file join [file dirname [info script]] norm_lane.derates.sdc]
source [file join [file dirname [info script]] norm_lane.ports.sdc]

# scan_en is left free so that shift paths get hold repair. It only changes
# between shift cycles of 10 ns, so setup from it is relaxed to ten core_clk
# periods and hold stays at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
