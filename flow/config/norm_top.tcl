# design
set design_top norm_top
set design_json design.json
set design_sdc constraints/norm_top.flow.sdc
set design_macros {}
set design_blackboxes {norm_lane}
set design_block_lefs {build/norm_lane/norm_lane.lef}
set design_block_libs(ss) build/norm_lane/norm_lane_SS.lib
set design_block_libs(tt) build/norm_lane/norm_lane_TT.lib
set design_block_libs(ff) build/norm_lane/norm_lane_FF.lib

# synthesis
set synth_clock_period 1000

# floorplan
# the die follows from the lanes, the channels and the two bands
set core_margin {1.296 1.08}
set die_grid {1.728 0.27}

# lanes in columns from west to east, lane 2k below and 2k+1 above in column k
# columns 0 and 1 are mirrored so that every lane's clock pin faces the central channel
set macro_columns {
    {MY {u_lane0 u_lane1}}
    {MY {u_lane2 u_lane3}}
    {R0 {u_lane4 u_lane5}}
    {R0 {u_lane6 u_lane7}}
}
# margins west, south, east and north of the macro array
set macro_margins {10 10 10 22}
set macro_column_gap 12
set macro_row_gap 12
set macro_keepout 0

# lane pins on M5 and M6 land on the top's tracks
set macro_grid {0.048 0.064}

# pins: edge, span from and to as {reference fraction}, ports
set pin_layers {M6 M5}
set pin_rules {
    {south {u_lane0 0.0} {u_lane0 0.5} {rx0_*}}
    {south {u_lane0 0.5} {u_lane0 1.0} {rx1_*}}
    {south {u_lane2 0.0} {u_lane2 0.5} {rx2_*}}
    {south {u_lane2 0.5} {u_lane2 1.0} {rx3_*}}
    {south {u_lane2 1.0} {u_lane4 0.0} {core_clk core_rst_n}}
    {south {u_lane4 0.0} {u_lane4 0.5} {rx4_*}}
    {south {u_lane4 0.5} {u_lane4 1.0} {rx5_*}}
    {south {u_lane6 0.0} {u_lane6 0.5} {rx6_*}}
    {south {u_lane6 0.5} {u_lane6 1.0} {rx7_*}}
    {north {u_lane1 0.0} {u_lane3 1.0} {ev0_*}}
    {north {u_lane5 0.0} {u_lane7 1.0} {ev1_*}}
    {west {die 0.62} {die 0.97} {ahb_* fabric_clk fabric_rst_n}}
    {east {die 0.30} {die 0.70} {test_mode scan_en scan_in* scan_out*}}
}

# power grid
# rails and M5 and M6 straps in the top's own areas, M7 to M9 over the whole die
# M7 joins the lanes' M6 pins, M9 is the block's supply layer
set pdn_pins M9
set pdn_stripes {
    {-layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins}
    {-layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins}
    {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
    {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
    {-layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0}
    {-layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0}
    {-layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0}
}

# vias above M6 need a wider cut pitch than the default arrays for the spacing rules
set pdn_connects {
    {-layers {M1 M2}}
    {-layers {M2 M5}}
    {-layers {M5 M6}}
    {-layers {M6 M7} -cut_pitch {0.08 0.08}}
    {-layers {M7 M8}}
    {-layers {M8 M9} -cut_pitch {0.114 0.114}}
}
set pdn_macro_halos {
    {R0 MY} {0 0 0 0}
}
set pdn_macro_stripes {
    {-layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0}
}
set pdn_macro_connects {
    {-layers {M6 M7} -cut_pitch {0.08 0.08}}
    {-layers {M7 M8}}
}

# scan chains by clock, as scan port indices
# a chain must not end on the first flop of a synchronizer
set scan_chains {
    core_clk {32 33 34 35 36 37}
    fabric_clk {38 39}
}
set scan_chain_limit 1300
set scan_end_excluded {*/meta*}

# routing layers, M1 carries only cell pins
set max_routing_layer M7
set route_signal_layers M2-$max_routing_layer
set route_clock_layers M4-$max_routing_layer

# placement
set place_density 0.60
set place_setup_margin 20

# cells held at a pin through global placement, as port pattern and cells, where "driver" is the
# port's own driver and "cone NET" all the logic behind a net
# core_rst_n must clear every rxN_tready within the cycle, so the core reset synchronizer and its
# test bypass sit at that pin and each ready gate at its own pin
set pin_cells {
    core_rst_n {u_core_reset/stages* {cone core_rst_sync_n}}
    rx*_tready driver
}

# register groups in strips beside a lane, as name, lane, edge, depth in um and seed registers
# each column's counters take the lower half of the north band over it, because the readout
# multiplexer otherwise draws the bits of one counter apart along the channels
set placement_regions {
    {counters_column0 u_lane1 north 10 {u_counters0/strobe_q* u_counters1/strobe_q*}}
    {counters_column1 u_lane3 north 10 {u_counters2/strobe_q* u_counters3/strobe_q*}}
    {counters_column2 u_lane5 north 10 {u_counters4/strobe_q* u_counters5/strobe_q*}}
    {counters_column3 u_lane7 north 10 {u_counters6/strobe_q* u_counters7/strobe_q*}}
}
