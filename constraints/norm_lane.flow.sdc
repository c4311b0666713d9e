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

# Nets of a hundred loads came out of extraction with three times the resistance that the
# pre-route estimate gives them, mostly in the vias down to each pin, and missed setup by
# 27 ps after meeting it at global route. The flow splits such nets into trees.
set_max_fanout 32 [current_design]
