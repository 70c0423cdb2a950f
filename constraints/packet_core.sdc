# packet_core: one SDC for every mode
# SIGNOFF_MODE selects func or shift. Without it the flow's own mode applies,
# with the functional clock and both scan controls free, so that synthesis and
# layout see the functional paths, the shift paths and the scan enable at once.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} { error "unknown mode $mode" }

# Clock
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
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $func_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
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
    # Shift mode: test mode on, so resets come from the pin and the SRAMs
    # are off
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views of the placed partition are written without the driver.
if {![info exists ::env(FLOW_ABSTRACT)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set mac_inputs [get_ports -filter "direction == input" mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set bus_inputs [get_ports -filter "direction == input" {evt_* shm_* host_*}]
set bus_outputs [get_ports -filter "direction == output" {evt_* shm_* host_*}]
set other_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    # Scan shift: every port gets a quarter of the test clock's period
    set quarter [expr {0.25 * $core_period}]
    set inputs [concat $mac_inputs $bus_inputs $other_inputs]
    set outputs [concat $mac_outputs $bus_outputs $other_outputs]
    set_input_delay {*}$outside -max $quarter $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $quarter $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
} else {
    # Broadside to the MAC
    # The MAC abuts the top's south edge with 3.0 ns outside the top's pins.
    # We keep 0.5 ns for the top's wire down to the partition's south pins,
    # so the partition sees 3.5 ns outside.
    set_input_delay {*}$outside -max 3.5 $mac_inputs
    set_input_delay {*}$outside -min 0.0 $mac_inputs
    set_output_delay {*}$outside -max 3.5 $mac_outputs
    set_output_delay {*}$outside -min 0.0 $mac_outputs

    # Shared memory, events and host control
    # These run from a top register to a partition register in one core
    # cycle. At 8.51 ns we allow 1.0 ns for the top's wire (up to 1.5 mm,
    # buffered) and split the rest evenly, 3.75 ns to each side, so the
    # partition sees 4.75 ns outside and keeps 3.76 ns for its own side. The
    # 125 MHz grade keeps the same 4.75 ns outside, so the partition's side
    # keeps 3.25 ns.
    set_input_delay {*}$outside -max 4.75 $bus_inputs
    set_input_delay {*}$outside -min 0.0 $bus_inputs
    set_output_delay {*}$outside -max 4.75 $bus_outputs
    set_output_delay {*}$outside -min 0.0 $bus_outputs

    # Reset, scan and test ports: a quarter of the period
    set quarter [expr {0.25 * $core_period}]
    set_input_delay {*}$outside -max $quarter $other_inputs
    set_input_delay {*}$outside -min 0.0 $other_inputs
    set_output_delay {*}$outside -max $quarter $other_outputs
    set_output_delay {*}$outside -min 0.0 $other_outputs
}
