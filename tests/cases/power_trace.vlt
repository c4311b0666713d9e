`verilator_config

// the netlists are traced, the insides of cells, memories and RTL lanes are not
tracing_off -file "*/cells.v"
tracing_off -file "*/rtl/*"
tracing_off -file "*/model/*"
