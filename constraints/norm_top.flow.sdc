set core_period 1000
set fabric_period 2500
source [file join [file dirname [info script]] norm_top.clocks.sdc]
source [file join [file dirname [info script]] norm_top.electrical.sdc]
source [file join [file dirname [info script]] norm_top.derates.sdc]

set rx_budget 450
set event_budget 550
set ahb_budget 1000
set test_share 0.10
source [file join [file dirname [info script]] norm_top.ports.sdc]

source [file join [file dirname [info script]] norm_top.crossings.sdc]

# scan_en and test_mode are left free so that shift paths get hold repair.
# They only change between shift cycles of 10 ns, so setup from them is
# relaxed to ten core_clk periods and hold stays at the launch edge.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
