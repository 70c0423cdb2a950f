# Detailed routing, then timing on extracted wires
source flow/common.tcl
set ::clock_tree_built 1
load_stage route_global

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt

# Extraction drops the router's patches, so the layout is saved first
save_stage route_detail

extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build_dir/route_detail.spef
report_timing_summary route_detail ""
