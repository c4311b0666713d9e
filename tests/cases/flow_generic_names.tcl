# a step written for one level, which the flow's generic check must refuse
set database build/norm_top/3_placed.odb
set counters [get_cells u_counters3/strobe_q*]
set memories [get_cells u_mem_*/u_ram]
