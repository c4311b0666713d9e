# lane ports face top registers a short distance away. Inputs leave 40% of
# the period outside for the top register's clock-to-output and the channel
# wire, and 60% to the lane's first register. Outputs get 50% inside for the
# lane's register and its path to the pin, and 50% outside for the channel
# wire, the top's logic and setup. Each split adds up to one period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.40 * $core_period}]
set output_budget [expr {0.50 * $core_period}]

# receive slice
set_input_delay {*}$outside -max $input_budget [get_ports {rx_tdata rx_tkeep rx_tlast rx_tuser rx_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {rx_tdata rx_tkeep rx_tlast rx_tuser rx_tvalid}]
set_output_delay {*}$outside -max $output_budget [get_ports rx_tready]
set_output_delay {*}$outside -min 0 [get_ports rx_tready]

# command broadcast
set_input_delay {*}$outside -max $input_budget [get_ports {cmd_valid cmd_op cmd_data}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_op cmd_data}]
set_output_delay {*}$outside -max $output_budget [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# event merge
set_input_delay {*}$outside -max $input_budget [get_ports ev_tready]
set_input_delay {*}$outside -min 0 [get_ports ev_tready]
set_output_delay {*}$outside -max $output_budget [get_ports {ev_tdata ev_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {ev_tdata ev_tvalid}]

# counters and clock gate enable
set_output_delay {*}$outside -max $output_budget [get_ports {stat_* busy}]
set_output_delay {*}$outside -min 0 [get_ports {stat_* busy}]

# synchronized reset from the top
set_input_delay {*}$outside -max $input_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# test
set_input_delay {*}$outside -max $input_budget [get_ports {test_mode scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
