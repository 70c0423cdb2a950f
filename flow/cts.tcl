# Clock tree, then timing repair on the built tree
source flow/common.tcl
load_stage place_detail

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew
run_hook cts

# Port budgets follow the tree's latency once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_clock.txt
report_clock_latency >> $build_dir/reports/cts_clock.txt

# Setup, then hold at both corners
repair_timing -setup
repair_timing -hold
detailed_placement
global_connect
check_placement -verbose

report_timing_summary cts
report_clock_skew >> $build_dir/reports/cts_clock.txt
report_clock_arrivals $build_dir/reports/cts_clock_arrivals.txt
report_design_area > $build_dir/reports/cts_area.txt
save_stage cts
