# Kit views, macro rules and corners shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl

# Extraction corners
# Routed wires are extracted once with the kit's nominal rules, as sign-off
# does, and each timing corner takes that capacitance scaled: 12% more at
# slow and 12% less at fast, resistance unchanged.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Corners: name, cell Liberty suffix, SRAM Liberty suffix
set corner_views {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

# SRAMs
# Only these three may be used. The 2048x64 shape is withdrawn from the kit's
# current SRAM release, so it never enters a macro list, even where a view of
# it is still installed.
set allowed_macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set withdrawn_macros {RM_IHPSG13_1P_2048x64_c2_bm_bist}

# Cells kept out of synthesis and repair
# The clock gates are instantiated behind the clock_gate wrapper, or inferred
# by synthesis where a level names inferred_clock_gate.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set inferred_clock_gate {}
set inferred_clock_gate_except {}

# Fill and antenna cells
# Decap cells are left out of the fill, since they break the Metal1 spacing
# rule M1.b beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# Layout views for the GDS
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set klayout_tech $platform_dir/sg13g2.lyt

# Scan flops that replace each plain flop
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Hardened partitions are built beside this level
set hardened_dir [file dirname $::env(FLOW_BUILD)]

# Load and slew limits
# Repairs keep 15% of each limit in hand, since before routing they work on
# estimated wires, and in the routed repair a new net has no extracted wire.
set design_margin 15
