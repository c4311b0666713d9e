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

# test_mode only bypasses the reset synchronizers and is static in functional
# operation, so it is held low as in the functional mode. Left free, it would
# reach the AHB outputs through the bypass under the crossing bound.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free so that shift paths get hold repair. It only changes
# between shift cycles of 10 ns, so setup from it is relaxed to ten core_clk
# periods and hold stays at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
