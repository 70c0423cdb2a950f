# A mode's hand-off SDC read alone, with the level's netlist, Liberty and parasitics
set top $::env(FLOW_LEVEL)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)
source $::env(FLOW_BUILD)/views.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach path $lib_files($corner) { read_liberty -corner $corner $path }
}
read_verilog $handoff_dir/$top.v
link_design $top
read_sdc $handoff_dir/${top}_$mode.sdc
foreach corner {slow fast} { read_spef -corner $corner $handoff_dir/${top}_$corner.spef }

set path $handoff_dir/logs/${top}_${mode}_alone.txt
report_checks -path_delay min_max -group_count 20 -format end -digits 3 > $path
report_checks -path_delay min_max -from [all_inputs -no_clocks] -group_count 10000 -format end -digits 3 >> $path
report_checks -path_delay min_max -to [all_outputs] -group_count 10000 -format end -digits 3 >> $path
report_worst_slack -max -digits 3 >> $path
report_worst_slack -min -digits 3 >> $path
