# balaguer_rte top-level settings

set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set hardened {packet_core}

# Routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1
# Sign-off's antenna check counts the Metal2 stub at a partition pin into the
# cumulative ratio, and the router's own check leaves it out (u_core3's
# evt_in[19] read 200.94 there against 186.60 here, over a limit of 200). The
# first routed repair therefore adds diodes to nets within this margin, in
# percent, of the limit.
set eco_antenna_margin 15

# Outline
# The four partitions stand in a row along the south edge with 20 um
# channels between them, and a host region of 300 um east of them carries the
# AXI slave and the event router above their pins. That row sets the width;
# the height follows from the 1.6:1 aspect, and what lies above the
# partitions is the shared-memory strip. With 657 um partitions:
#   4 x 657 + 3 x 20 + 360 = 3048 um of core, 3056 x 1913 um of die
# The host region was 300 um at first. The height that this took from the
# strip left the partitions' buses 72 um between their north edge and the
# lower banks, where global routing overflowed by 8,218 tracks; at 360 um the
# strip is 110 um and 141 tracks remain over the adjusted capacity.
set aspect 1.6
set core_margin 3.78
# Frozen at RTL freeze from the derivation above. The floorplan reports what
# the derivation gives now but builds this outline.
set frozen_core {3044.64 1901.34}
set frozen_die {3052.32 1908.90}
set layout_growth 0.18
set partition_order {u_core0 u_core1 u_core2 u_core3}
# Rows below the partitions' keep-out for the buffers of the broadside ports.
# A strip of two rows is cut away with the rows under the partitions.
set port_buffer_rows 3
set partition_channel 20.0
set max_partition_channel 25.0
set host_region_width 360.0

# Shared-memory banks: a 2x2 block at the north edge, the lower pair mirrored
# so that all pins face the horizontal channel between the pairs, which holds
# the bank read registers and, where it meets the vertical gap, the crossbar
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_gap 60.0
set bank_channel 80.0
set bank_clearance 40.0
set macro_halo 10.0
set macro_pin_channel 20.0

# Pins
# South edge, west to east in the MAC and fabric bridge's order. A broadside
# group sits straight below its partition's own pins.
set pin_edges {
    south {{p0rx_ u_core0} {p0tx_ u_core1} {p1rx_ u_core2} {p1tx_ u_core3}
           evt_in evt_out axi_aw* axi_w* axi_b* axi_ar* axi_r*}
    north {core_clk host_clk core_rst_n host_rst_n scan_en test_mode scan_in scan_out reg_*}
}
set pin_layers {Metal2 Metal4}

# Power grid
# Metal1 rails and TopMetal1 straps where the top has cells, Metal5 straps
# over the banks, and TopMetal2 straps over everything, which join the
# partitions' TopMetal1 supply pins and are the top's own supply pins.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set top_strap_layer TopMetal2
set strap_pin_layers {TopMetal2}
set top_strap_width 5.0
set top_strap_pitch 50.0
set macro_strap_layer Metal5
set macro_strap_width 1.8
set macro_strap_pitch 20.0

# Placement
set place_density 0.60
# Reset and scan enable trees
# The placer strings these nets through chains of up to 40 buffers across the
# die. Rebuilt for slew and load alone they came out 2 ns slower still, so
# each is built as a geometric tree of at most 8 loads a buffer, stronger
# towards the root, from its pins' places.
set rebuild_control_trees 1
set control_tree_fanout 8
set control_tree_buffers {1 sg13g2_buf_4 2 sg13g2_buf_8 3 sg13g2_buf_16}

# Clock tree
# IHP's fanout limit of 8 binds clock cells too. The core clock's leaves
# are balanced against the partitions' own insertion delay, which their
# timing views give (about 1.2 ns at the slow corner).
set clock_leaf_fanout 8
set clock_max_skew 0.25

# Hold
# The bank clock pins carry 0.15 ns of hold uncertainty in the layout steps,
# the SDC's 0.05 ns and 0.10 ns more, so that the SRAMs' hold times of 0.3 to
# 0.4 ns at the fast corner still hold on the extracted layout.
set sram_hold_uncertainty 0.15

# Scan: the top's own chains, four on the core clock and two on the host
# clock; scan ports 0 to 15 belong to the partitions
set scan_chains {core_clk {16 17 18 19} host_clk {20 21}}

# Global routing
# Share of each layer's tracks held back from the global router. The top's
# wires crowd into the strip above the partitions and the gap between the
# banks, so it holds back less than the partition does.
set route_layer_adjustments {Metal2 0.50 Metal3 0.30 Metal4 0.15 Metal5 0.10 TopMetal1 0.10}

# Repair on the routed layout
# Slack that the last repair aims for, on the corner extraction. The repair
# times the nets that it reroutes by estimate, so it keeps 50 ps of setup and
# 30 ps of hold in hand.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
