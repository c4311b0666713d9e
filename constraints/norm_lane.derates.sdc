set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memory has a typical view only, so its delays carry 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
