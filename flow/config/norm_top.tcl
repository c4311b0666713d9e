# design
set design_top norm_top
set design_json design.json
set design_sdc constraints/norm_top.flow.sdc
set design_macros {}
set design_blackboxes {norm_lane}

# the lane's views come from its routed database, or with LANE_VIEW=abstract from its placement.
# The routed lane's abstract is the top's own copy without M6, whose shapes become obstructions.
if {[info exists ::env(LANE_VIEW)] && $::env(LANE_VIEW) eq "abstract"} {
    set lane_views build/norm_lane
    set design_block_lefs {build/norm_lane/norm_lane.lef}
} else {
    set lane_views build/norm_lane/views
    set design_block_lefs {build/norm_top/norm_lane.lef}
    set block_shape_obstructions {norm_lane build/norm_top/norm_lane_shapes.lef M6}
    # the global router's tile, 15 M3 tracks, to which those shapes are widened along M6
    set block_shape_tile 0.57
}
set design_block_libs(ss) $lane_views/norm_lane_SS.lib
set design_block_libs(tt) $lane_views/norm_lane_TT.lib
set design_block_libs(ff) $lane_views/norm_lane_FF.lib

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
# the north band is 40 um high, since at 22 um its centre overflowed the global router horizontally
set macro_margins {10 10 10 40}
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
# With PLACE_CLOCK_MODEL=1 placement times the tree's view: port buffers and gate copies in place, the lanes'
# clock pins and the gates' clock pins with the latencies that the tree gives them, and the registers spread
# by the skew that the tree leaves. With ideal clocks alone, 391 of the 1,000 worst endpoints lost more than
# 60 ps from placement to route (runs/r18). The model is an experiment judged at global route (runs/r19);
# release 1.0 is built without it.
if {[info exists ::env(PLACE_CLOCK_MODEL)] && $::env(PLACE_CLOCK_MODEL)} {
    set place_clock_model 1
    # a gate's clock pin lies ahead of its registers by the gate's delay: median 29.5 ps, 16 to 39 ps, over
    # the top's 658 gates on the extracted route of runs/r18
    set place_gate_clock_lead 30
    # the top's own registers spread over 42.6 ps at SS after the tree of runs/r18
    set place_register_clock_spread 43
    # the last setup repairs of placement and of the tree see a trial global route: the merge columns' data
    # crossed a lane row in placement's estimate and took a channel round it once routed, 92 ps later at
    # column_data[341] (runs/r20)
    set place_route_repair 1
    set cts_route_repair 1
    # the constraints are read again after each trim of the clock lines, so that the port budgets count from
    # the register at the trimmed tree's mean arrival (runs/r20)
    set cts_trim_reads_sdc 1
    # placement repairs slew and capacitance against the margin of the later stages: the tree's repair found
    # 957 slew violations that placement had passed and buffered a wire across lane 4 from beside the lane,
    # 50 um off its line, 109 ps at placement and 190 ps after the tree at lane_rx_tdata[363] (runs/r21)
    set place_design_margins 1
    # and both repairs see a trial global route, which takes long wires over the lanes on M7, where placement's
    # estimate gave them the average signal layer and the repair buffered them round a lane (runs/r22)
    set design_repair_on_route 1
    # the port budgets count from a register's late arrival against the capturing register's early one,
    # 5% each way on about 500 ps of insertion: 522.9 ps against 465.2 ps at lane_rx_tdata[363] (runs/r21)
    set place_port_clock_derate 50
    set cts_port_hold_behind_buffers 1
    # the repairs split nets of more than 32 loads into trees, as the lane's flow constraints do: placement
    # gave the select of merge column 2 one BUFx10 for 114 loads, 180 ps of slew at its far loads after the
    # tree and over the limit once extracted, and the ECO split it with a BUFx4f that cost 48 ps at
    # column_data[256] to [302] (runs/r22)
    set design_max_fanout 32
}
# one tie cell drove ten port buffers of constant event bits across the north band, and the resizer leaves
# constant nets alone, so a port buffer far from its port reached 0.43 ns of slew (runs/r08)
set place_tie_separation 0
# test_mode is held low by the constraints, and alone on its port it drove its 500 um net to the reset
# bypasses and the lanes at 1.18 ns of slew (runs/r08)
set place_repair_held_ports {test_mode 0}

# cells held at a pin through global placement, as port pattern and cells, where "driver" is the
# port's own driver and "cone NET" all the logic behind a net
# core_rst_n must clear every rxN_tready within the cycle, so the core reset synchronizer and its
# test bypass sit at that pin and each ready gate at its own pin.
# A receive slice's skid registers take their clock gate's enable from rxN_tvalid, main_valid, skid_valid
# and ready_q, and the gate checks it about 100 ps before a register would. With slice 7's enable logic at
# the lane and some of its clock gates at the pin, the enable ran from the pin to the lane and back (-56.3 ps
# at global route, runs/r25), so each slice's control registers sit at its pin, where the ready gate is.
# Holding the 74 skid registers of every slice there instead crowded the south band and moved merge logic
# (-56.6 ps at global route).
set pin_cells {
    core_rst_n {u_core_reset/stages* {cone core_rst_sync_n}}
    rx*_tready driver
    rx0_tvalid {u_rx_slice0/main_valid* u_rx_slice0/skid_valid* u_rx_slice0/ready_q*}
    rx1_tvalid {u_rx_slice1/main_valid* u_rx_slice1/skid_valid* u_rx_slice1/ready_q*}
    rx2_tvalid {u_rx_slice2/main_valid* u_rx_slice2/skid_valid* u_rx_slice2/ready_q*}
    rx3_tvalid {u_rx_slice3/main_valid* u_rx_slice3/skid_valid* u_rx_slice3/ready_q*}
    rx4_tvalid {u_rx_slice4/main_valid* u_rx_slice4/skid_valid* u_rx_slice4/ready_q*}
    rx5_tvalid {u_rx_slice5/main_valid* u_rx_slice5/skid_valid* u_rx_slice5/ready_q*}
    rx6_tvalid {u_rx_slice6/main_valid* u_rx_slice6/skid_valid* u_rx_slice6/ready_q*}
    rx7_tvalid {u_rx_slice7/main_valid* u_rx_slice7/skid_valid* u_rx_slice7/ready_q*}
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

# clock tree, routing and views
set cts_clock_port core_clk
set cts_block_clock_pin core_clk
set cts_wire_layer M5
set cts_gate ICGx4_ASAP7_75t_SL
set cts_gate_fanout 16
# a copy of a gate serves registers within 30 um only, since a far register behind it came 60 ps late
set cts_gate_extent 30

# the lane gates stand beside the lanes' clock pins, fed from the root at the channel crossing.
# The top's other sinks are split by location behind taps, short lines of buffers that are trimmed
# after the tree to the lanes' register arrival.
set cts_block_gates {u_lane_clock*/u_gate/u_icg}
set cts_root_location {236.748 171.03}
set cts_root_cell BUFx24_ASAP7_75t_L
set cts_channels_x {6.35 121.08 236.748 352.42 467.15}
set cts_feed_cell BUFx16f_ASAP7_75t_L
set cts_feed_distance 100
set cts_taps 64
set cts_tap_extent 40
# the taps hang off a trunk with a buffer every 70 um, at most six taps a buffer, and the block gates' lines
# start 20 um out from the crossing
set cts_trunk_step 70
set cts_trunk_fanout 6
set cts_feed_spread 20
set cts_delay_cell BUFx4_ASAP7_75t_L
set cts_delay_stages 1
set cts_delay_step 30
set cts_clock_nets {fabric_clk}
# the scan chains are stitched again tap by tap once the taps exist, since the shift paths between taps took
# most of the 11,520 hold buffers after the tree (runs/r06)
set cts_restitch_by_tap 1
set cts_args {
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    -root_buf BUFx12_ASAP7_75t_L
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50
    -macro_clustering_size 8 -macro_clustering_max_diameter 30
    -repair_clock_nets
}
# flow-only exceptions, read after the flow constraints from the clock tree on
# scan_en changes only between shift cycles of 10 ns, but the crossing bound from core_clk to fabric_clk
# outranks the flow constraints' multicycle on it and leaves scan_en 300 ps to reach the AHB slave's scan
# flops. Neither sign-off mode times it, since scan_en is constant in both.
set design_flow_exceptions {
    {set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]}
}

# through the hierarchy, with the lanes' registers taken from their views
set cts_max_insertion 600
set cts_max_skew 100
set repair_setup_margin 10
set repair_hold_margin 12
set repair_slew_margin 25
set route_adjustment 0.25
# detailed routing starts only from slack at least this good at global route, in ps
set route_min_setup_slack -15
set route_min_hold_slack -5
set final_max_slvt_pct 28
set final_block_gds {build/norm_lane/6_final.gds}
# the lanes' memories have no layout and stay black boxes in the GDS
set final_black_boxes {fakeram_256x64}
