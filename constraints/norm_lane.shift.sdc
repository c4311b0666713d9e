set core_period 10000
source [file join [file dirname [info script]] norm_lane.clocks.sdc]

# shift mode holds the shift enable high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] norm_lane.electrical.sdc]
source [file join [file dirname [info script]] norm_lane.derates.sdc]
source [file join [file dirname [info script]] norm_lane.ports.sdc]
