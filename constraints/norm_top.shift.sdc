set core_period 10000
set fabric_period 10000
source [file join [file dirname [info script]] norm_top.clocks.sdc]

# shift mode holds both test controls high
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the tester holds both resets inactive while it shifts, so no path starts at them in this mode
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

source [file join [file dirname [info script]] norm_top.electrical.sdc]
source [file join [file dirname [info script]] norm_top.derates.sdc]

set rx_budget [expr {0.30 * $core_period}]
set event_budget [expr {0.30 * $core_period}]
set ahb_budget [expr {0.30 * $fabric_period}]
set test_share 0.30
source [file join [file dirname [info script]] norm_top.ports.sdc]

source [file join [file dirname [info script]] norm_top.crossings.sdc]
