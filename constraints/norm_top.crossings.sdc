# core to fabric
# the clocks are asynchronous, and every crossing passes a synchronizer, a Gray
# pointer or held data. Setup is bounded to one core_clk period so that the bits
# of a pointer arrive within a cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# fabric to core
# the same bound covers the write pointer, the access request and the fabric
# reset as the core side sees it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# resets
# both resets are asserted asynchronously and released through synchronizers,
# so the pins carry the crossing bound instead of a cycle budget
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# hold is not defined from an asynchronous reset pin
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
