# Global routing, timing repair on its wires, antenna diodes and fill
source flow/common.tcl
set ::clock_tree_built 1
load_stage cts

dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook route_global

# The router stops here if any overflow is left
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell
check_antennas -report_file $build_dir/reports/route_global_antennas.txt

filler_placement $fill_cells
global_connect
check_placement -verbose

report_timing_summary route_global -global_routing
report_design_area > $build_dir/reports/route_global_area.txt
save_stage route_global
