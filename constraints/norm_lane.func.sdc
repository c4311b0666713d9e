set core_period 1000
source [file join [file dirname [info script]] norm_lane.clocks.sdc]

# functional mode holds the shift enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] norm_lane.electrical.sdc]
source [file join [file dirname [info script]] norm_lane.derates.sdc]
source [file join [file dirname [info script]] norm_lane.ports.sdc]
