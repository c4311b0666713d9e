source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# lane inputs
set rx_inputs [get_ports {rx*_tdata rx*_tkeep rx*_tlast rx*_tuser rx*_tvalid}]
set_input_delay {*}$core_outside -max $rx_budget $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max $rx_budget [get_ports rx*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rx*_tready]

# event streams
set_input_delay {*}$core_outside -max $event_budget [get_ports ev*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports ev*_tready]
set_output_delay {*}$core_outside -max $event_budget [get_ports {ev*_tdata ev*_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {ev*_tdata ev*_tvalid}]

# ahb slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# test controls and core_clk chains
set core_test_inputs [get_ports {test_mode scan_en}]
set core_scan_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_test_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# fabric_clk chains 38 and 39
set fabric_scan_inputs [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$fabric_outside -max [expr {$test_share * $fabric_period}] $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max [expr {$test_share * $fabric_period}] $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
