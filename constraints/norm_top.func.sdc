set core_period 1000
set fabric_period 2500
source [file join [file dirname [info script]] norm_top.clocks.sdc]

# functional mode holds both test controls low
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] norm_top.electrical.sdc]
source [file join [file dirname [info script]] norm_top.derates.sdc]

set rx_budget 450
set event_budget 550
set ahb_budget 1000
set test_share 0.10
source [file join [file dirname [info script]] norm_top.ports.sdc]

source [file join [file dirname [info script]] norm_top.crossings.sdc]
