# design
set design_top norm_lane
set design_json designs/norm_lane.json
set design_sdc constraints/norm_lane.flow.sdc
set design_macros {fakeram_256x64}
set design_blackboxes {}
set design_block_lefs {}

# synthesis
set synth_clock_period 1000

# floorplan
# the core is sized from the synthesized area with scan flops, at 52% for cells and macros
set core_utilization 0.52
set core_aspect 1.5
set core_margin {1.296 1.08}
set die_grid {1.728 0.27}

# macros in columns from west to east, each listed from bottom to top
# the columns stand flush with the core edges. Memories one above the other stand 48 nm apart,
# because abutted M4 pins of neighbouring memories break the M4 spacing rule.
set macro_columns {
    {MY {u_mem_way0/u_ram u_mem_way1/u_ram u_mem_way2/u_ram}}
    {R0 {u_mem_way3/u_ram u_mem_id/u_ram u_mem_bitmap/u_ram}}
}
# margins west, south, east and north of the macro array
set macro_margins {0 0 0 0}
set macro_row_gap 0.048
set macro_keepout 2.0

# memory pins on M4 land on tracks when the macro origin is on the 48 nm grid
set macro_grid {0.001 0.048}

# pins: edge, span from and to as {reference fraction}, ports
set pin_layers {M6 M5}
set pin_rules {
    {south {die 0.25} {die 0.75} {rx_*}}
    {north {die 0.04} {die 0.96} {ev_* cmd_* stat_* busy}}
    {west {die 0.40} {die 0.60} {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}}
}

# power grid
# cell rails on M1 and M2, M5 straps over the memories' M4 supply pins, M6 straps as the block's pins
set pdn_pins M6
set pdn_stripes {
    {-layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins}
    {-layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins}
    {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
    {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set pdn_connects {
    {-layers {M1 M2}}
    {-layers {M2 M5}}
    {-layers {M5 M6}}
}

# the halo keeps straps off the memory's pin edge
set pdn_macro_halos {
    MY {0 0 2 0}
    R0 {2 0 0 0}
}
set pdn_macro_stripes {
    {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0}
}
set pdn_macro_connects {
    {-layers {M4 M5}}
    {-layers {M5 M6}}
}

# scan chains by clock, as scan port indices
set scan_chains {
    core_clk {0 1 2 3}
}
set scan_chain_limit 1300
set scan_end_excluded {}

# routing layers, M1 carries only cell pins
set max_routing_layer M6
set route_signal_layers M2-$max_routing_layer
set route_clock_layers M4-$max_routing_layer

# placement
set place_density 0.60
set place_setup_margin 20
# the one tie cell of synthesis drove 20 memory pins and two registers across the core at 0.33 ns of slew
set place_tie_separation 0

# clock tree, routing and views
set cts_clock_port core_clk
set cts_macro_clock_pin clk
set cts_wire_layer M5
set cts_gate ICGx4_ASAP7_75t_SL
# a gate drives its registers directly, and 24 of them broke the 60 ps clock slew at TT
set cts_gate_fanout 16
# only the port's net gets a tree, each gate then drives its own group directly
set cts_args {
    -clk_nets core_clk
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
    -root_buf BUFx12_ASAP7_75t_SL
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50
    -repair_clock_nets
}
# 200 ps inside the lane, measured with the 5% late derate
set cts_max_insertion 210
set cts_max_skew 100
set repair_setup_margin 10
# hold lost up to 9 ps from global route to extraction
set repair_hold_margin 12
# extracted slews came out up to 25% over the global-route estimate
set repair_slew_margin 25
set route_adjustment 0.25
# detailed routing starts only from slack at least this good at global route, in ps
set route_min_setup_slack -15
set route_min_hold_slack -5
set final_max_slvt_pct 28
set final_block_gds {}
# the memory has no layout, so it stays a black box in the GDS
set final_black_boxes {fakeram_256x64}
