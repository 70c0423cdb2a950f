# Synthesis of one level from the views file that the set-up stage writes

set build_dir $::env(FLOW_BUILD)
source $build_dir/views.tcl
set_thread_count $::env(THREADS)

# Libraries: the kit's cells first, since the first file sets the units
read_liberty -dont_use $dont_use {*}$lib_files(slow)
read_lef $tech_lef $cell_lef {*}$macro_lefs

# Registers as written
# Registers keep their names and polarity, so that equivalence and sign-off
# can pair them, and constant or equal ones stay for the layout to see.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Wrappers that later stages find by name
set_keep_hierarchy clock_gate* sync_cell*

set read_options [list -top $top]
foreach dir $include_dirs { lappend read_options -include $dir }
foreach block $hardened { lappend read_options -blackbox $block }
read_rtl {*}$read_options {*}$rtl_files

# A clock gate that is always enabled would otherwise be removed. A wrapper
# with parameters gets a suffix for each set of values (sync_cell__0ac67532).
set wrappers [get_cells -hierarchical -quiet -filter "ref_name =~ clock_gate* || ref_name =~ sync_cell*"]
if {[llength $wrappers]} { set_dont_touch $wrappers }

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates from register enables, where the level asks for them. The
# gate's test enable is tied low here and joined to scan_en in the scan stage.
if {$inferred_clock_gate ne ""} {
    unset_dont_use $inferred_clock_gate
    set gating_options [list -cells $inferred_clock_gate -max_bits 64]
    if {[llength $inferred_clock_gate_except]} { lappend gating_options -except $inferred_clock_gate_except }
    set_clock_gating {*}$gating_options
}

synthesize -stages $build_dir/stages

file mkdir $build_dir/reports
report_results > $build_dir/reports/synth_results.txt
report_cell_usage > $build_dir/reports/synth_cells.txt
report_estimate > $build_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $build_dir/reports/synth_paths.txt
write_netlist $build_dir/synth.v
