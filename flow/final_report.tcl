# Timing of the final layout against the SDC alone, on its extraction at each corner
source flow/common.tcl
set ::clock_tree_built 1
set layout_margins 0
load_stage final {slow fast} final
report_timing_summary final ""
report_clock_skew > $build_dir/reports/final_clock.txt
report_clock_arrivals $build_dir/reports/final_clock_arrivals.txt
report_design_area > $build_dir/reports/final_area.txt

# Design rules on the final wires
set channel [open $build_dir/reports/final_electrical.txt w]
puts $channel "slew violations [sta::max_slew_violation_count]"
puts $channel "load violations [sta::max_capacitance_violation_count]"
puts $channel "fanout violations [sta::max_fanout_violation_count]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/final_electrical.txt
