# Detailed routing
source flow/common.tcl
set ::clock_tree_built 1
load_stage route_global

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt

# The layout goes to extraction as DEF
save_stage route_detail
write_def $build_dir/route_detail.def
