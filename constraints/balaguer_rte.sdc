# balaguer_rte: one SDC for every mode
# SIGNOFF_MODE selects func or shift. Without it the flow's own mode applies,
# with the functional clocks and both scan controls free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} { error "unknown mode $mode" }

# Clocks
# The block has two speed grades of one layout, with the core clock in func
# mode at 8.51 ns (117.5 MHz) or 8.0 ns (125 MHz). CORE_PERIOD selects the
# grade; without it, func mode is the 117.5 MHz grade and the flow's own mode
# closes the layout at the 125 MHz grade.
if {[info exists ::env(CORE_PERIOD)]} {
    set func_period $::env(CORE_PERIOD)
} elseif {$mode eq "flow"} {
    set func_period 8.0
} else {
    set func_period 8.51
}
if {$func_period ni {8.51 8.0}} { error "CORE_PERIOD $func_period is not a speed grade (8.51 or 8.0)" }
# In shift mode both clocks come from the tester at 40 ns, and both take the
# host clock's setup uncertainty of 0.30 ns.
if {$mode eq "shift"} {
    set core_period 40.0
    set host_period 40.0
    set core_setup_uncertainty 0.30
} else {
    set core_period $func_period
    set host_period 10.0
    set core_setup_uncertainty 0.26
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Modes
if {$mode eq "func"} {
    # Functional mode: scan shift is off and test mode is off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the SRAMs and resets run from the functional logic
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: the scan flops take their scan inputs
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test mode on, so resets come from the pins and the SRAMs
    # are off
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The hand-off timing views are written without the driver.
if {![info exists ::env(FLOW_ABSTRACT)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# Port budgets, from the mean clock arrival at each clock's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

set mac_inputs [get_ports {p0rx_in_* p0rx_out_ready p0tx_in_* p0tx_out_ready
    p1rx_in_* p1rx_out_ready p1tx_in_* p1tx_out_ready evt_in[*]}]
set mac_outputs [get_ports {p0rx_out_data[*] p0rx_out_valid p0rx_out_flags[*] p0tx_out_data[*] p0tx_out_valid
    p0tx_out_flags[*] p1rx_out_data[*] p1rx_out_valid p1rx_out_flags[*] p1tx_out_data[*] p1tx_out_valid
    p1tx_out_flags[*] evt_out[*]}]
set axi_inputs [get_ports {axi_aw* axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_ar* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
    axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_inputs [delete_from_list $axi_inputs $axi_outputs]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set host_scan_inputs [get_ports {scan_in[20] scan_in[21]}]
set host_scan_outputs [get_ports {scan_out[20] scan_out[21]}]
set test_controls [get_ports {scan_en test_mode}]

proc port_budget {outside direction max ports} {
    if {$direction eq "in"} {
        set_input_delay {*}$outside -max $max $ports
        set_input_delay {*}$outside -min 0.0 $ports
    } else {
        set_output_delay {*}$outside -max $max $ports
        set_output_delay {*}$outside -min 0.0 $ports
    }
}

if {$mode eq "shift"} {
    # Scan shift: every port gets a quarter of its test clock's period
    port_budget $core_outside in 10.0 [concat $mac_inputs $core_scan_inputs [get_ports core_rst_n] $test_controls]
    port_budget $core_outside out 10.0 [concat $mac_outputs $core_scan_outputs]
    port_budget $host_outside in 10.0 [concat $axi_inputs $reg_inputs $host_scan_inputs [get_ports host_rst_n]]
    port_budget $host_outside out 10.0 [concat $axi_outputs $reg_outputs $host_scan_outputs]
} else {
    # MAC broadside and wire events, abutted
    port_budget $core_outside in 3.0 $mac_inputs
    port_budget $core_outside out 3.0 $mac_outputs

    # AXI4 slave, abutted
    port_budget $host_outside in 5.0 $axi_inputs
    port_budget $host_outside out 5.0 $axi_outputs

    # Register port
    port_budget $host_outside in 5.5 $reg_inputs
    port_budget $host_outside out 5.5 $reg_outputs

    # Resets, scan and test ports: a quarter of the period
    port_budget $core_outside in [expr {0.25 * $core_period}] [concat $core_scan_inputs [get_ports core_rst_n] $test_controls]
    port_budget $core_outside out [expr {0.25 * $core_period}] $core_scan_outputs
    port_budget $host_outside in [expr {0.25 * $host_period}] [concat $host_scan_inputs [get_ports host_rst_n]]
    port_budget $host_outside out [expr {0.25 * $host_period}] $host_scan_outputs
}

# The scan controls reach registers of both clocks
if {$mode ne "func"} {
    set_input_delay {*}$host_outside -max [expr {0.25 * $host_period}] -add_delay $test_controls
    set_input_delay {*}$host_outside -min 0.0 -add_delay $test_controls
}
if {$mode eq "flow"} {
    # The tester drives the scan controls against each clock in turn, and in
    # shift mode both clocks share one edge. With the functional clocks, a
    # control launched against one clock and caught by the other would be
    # timed across two unrelated clocks, which no test does.
    set_false_path -from [get_clocks core_clk] -through $test_controls -to [get_clocks host_clk]
    # The same control launched against the host clock and caught by core registers
    set_false_path -from [get_clocks host_clk] -through $test_controls -to [get_clocks core_clk]
    # Both controls are held by case analysis in each sign-off mode, and the
    # tester changes them at the 40 ns test clock, so the flow gives their
    # own paths four functional periods rather than one.
    set_multicycle_path -setup 4 -from $test_controls
    # Hold stays at the launch edge
    set_multicycle_path -hold 3 -from $test_controls
}

# Clock-domain crossings
# Every path between registers of the two clocks runs through a two-stage
# synchronizer or an asynchronous FIFO whose pointers are Gray coded. Each is
# held to one core clock period without clock latency, so the bits of a
# pointer land within one capture cycle of each other.
set core_registers [all_registers -clock core_clk]
set host_registers [all_registers -clock host_clk]
set_max_delay -ignore_clock_latency $core_period -from $host_registers -to $core_registers
# Hold between the two asynchronous clocks has no fixed edge to be held to
set_false_path -hold -from $host_registers -to $core_registers
# The same bound in the other direction, core registers to host registers
set_max_delay -ignore_clock_latency $core_period -from $core_registers -to $host_registers
# Hold between the two asynchronous clocks has no fixed edge to be held to
set_false_path -hold -from $core_registers -to $host_registers
# The core reset pin also enters a host clock synchronizer directly, held to
# the same bound from the pin
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $host_registers
# Hold from the pin into the host clock has no fixed edge to be held to
set_false_path -hold -from [get_ports core_rst_n] -to $host_registers
