# Global routing, timing repair on its wires, antenna diodes and fill
source flow/common.tcl
set ::clock_tree_built 1
load_stage cts

dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook route_global

# The congestion report lists every gcell edge over its adjusted capacity
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental

# Antenna diodes
# The partition's abstract carries its pins' gate, diffusion and metal areas,
# so the checks see the top's wires into and out of it, and only the nets
# that break a rule get a diode.
repair_antennas $antenna_cell
check_antennas -report_file $build_dir/reports/route_global_antennas.txt

filler_placement $fill_cells
global_connect
check_placement -verbose

report_timing_summary route_global -global_routing
report_design_area > $build_dir/reports/route_global_area.txt

# Gcells over their adjusted capacity, from the congestion report
set channel [open $build_dir/reports/congestion.rpt]
set congestion [read $channel]
close $channel
set gcells 0
set tracks 0
foreach {match over} [regexp -all -inline {congestion:(\d+)} $congestion] {
    incr gcells
    incr tracks $over
}
set channel [open $build_dir/reports/route_global_overflow.txt w]
puts $channel "gcells over adjusted capacity: $gcells, by $tracks tracks"
close $channel
puts "gcells over adjusted capacity: $gcells, by $tracks tracks"
save_stage route_global
