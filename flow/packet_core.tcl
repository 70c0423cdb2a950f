# packet_core partition settings

set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set hardened {}

# Register enables become scan-enabled clock gates in synthesis, and the scan
# stage ties each gate's test enable to scan_en
set inferred_clock_gate sg13g2_slgcp_1
# The fetch PC loads in nearly every running cycle, so its gate would only add
# delay to the instruction RAM's address path. X's valid bit and context load
# whenever the core does not stall, so their gate would hardly ever close.
set inferred_clock_gate_except {u_fetch.f_pc u_fetch.x_valid u_fetch.x_ctx}

# Routing
set min_signal_layer Metal2
set max_signal_layer Metal5

# Outline
# Standard cells and macros are to fill 52% of the core on the routed layout,
# so the core is sized from the scan-inserted cell area plus what the clock
# tree, timing repair and SRAM hold cells add after placement:
#   core = ((1 + growth) * scan cell area + macro area) / 0.52
# The plan allowed 18% for that growth. The first routed partition grew its
# cell area by 3.5% (295,965 to 306,414 um2) and came out at 47.3%, so we size
# with 4%. With about 296,000 um2 of scan-inserted cells and the SRAMs'
# 129,210 um2 this gives about 0.84 mm2 at a height of twice the width.
set utilization 0.52
set layout_growth 0.04
set aspect 2.0
set core_margin 3.78
# Frozen at RTL freeze from the derivation above. The floorplan reports what
# the derivation gives now but builds this outline.
set frozen_core {648.48 1296.54}
set frozen_die {656.16 1304.10}

# Macros, found by master: instruction RAM in the north-west corner with its
# pins facing south, data RAM in the south-west corner mirrored so that its
# pins face north, both towards the datapath between them
set macro_places {
    RM_IHPSG13_1P_512x32_c2_bm_bist {north_west R0}
    RM_IHPSG13_1P_256x32_c2_bm_bist {south_west MX}
}
# Keep-out around each SRAM, and the wider one on its pin side
set macro_halo 10.0
set macro_pin_channel 20.0

# Pins: in this order along the east part of each edge
set pin_edges {
    south {mac_in_data mac_in_valid mac_in_flags mac_out_data mac_out_valid mac_out_flags mac_out_ready}
    north {core_clk core_rst_n scan_en test_mode scan_in scan_out shm_req_valid shm_req_write shm_req_addr
           shm_req_wdata shm_req_strb shm_req_ctx shm_grant shm_rsp_valid shm_rsp_data evt_in host_req host_write
           host_addr host_wdata host_strb host_rvalid host_rdata host_run host_halted}
}
set pin_layers {Metal2 Metal4}

# Power grid
# TopMetal1 straps are the partition's supply pins, which the top's TopMetal2
# straps join. Metal5 straps cross the SRAMs, whose supply pins are upright
# on Metal4, and join the TopMetal1 straps above.
set rail_width 0.44
set strap_layer TopMetal1
set strap_pin_layers {TopMetal1}
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_layer Metal5
set macro_strap_width 1.8
set macro_strap_pitch 20.0

# Placement
set place_density 0.60
# Reset and scan enable trees are rebuilt after placement, which took the
# reset port's path from 2.7 to 1.5 ns.
set rebuild_control_trees 1

# Clock tree
# IHP's Liberty allows every driver a fanout of 8, clock cells too. Port
# registers must lie within 300 ps of the mean clock arrival, so the tree's
# whole skew is held to 250 ps, with 50 ps for what routing adds.
set clock_leaf_fanout 8
set clock_max_skew 0.25

# Hold
# The SRAM clock pins carry 0.15 ns of hold uncertainty in the layout steps,
# the SDC's 0.05 ns and 0.10 ns more, so that the SRAMs' hold times of 0.3 to
# 0.4 ns at the fast corner still hold on the extracted layout.
set sram_hold_uncertainty 0.15

# Global routing
# Share of each layer's tracks held back from the global router. Metal2
# carries the pin access of every cell row, so it keeps the most in hand.
set route_layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Scan: chains of each clock, by scan port index
set scan_chains {core_clk {0 1 2 3}}

# Repair on the routed layout
# Slack that the last repair aims for, on the corner extraction. The repair
# times the nets that it reroutes by estimate, so it keeps 50 ps of setup and
# 30 ps of hold in hand.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
