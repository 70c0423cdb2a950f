# Tie cells, design repair and detailed placement
source flow/common.tcl
load_stage scan_stitch

# Each tied pin gets its own tie cell beside it
repair_tie_fanout -separation 0.5

# A buffer at each port, then slew, load and fanout repair, which also
# builds the scan enable's buffer tree
buffer_ports
estimate_parasitics -placement
repair_design

run_hook place_detail
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

report_timing_summary place_detail
report_design_area > $build_dir/reports/place_detail_area.txt

# Utilization: standard cells and macros over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $build_dir/reports/place_detail_area.txt a]
puts $report [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%%, projected routed %.1f%% with %.0f%% growth" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area * (1 + $layout_growth) + $macro_area) / $core_area}] [expr {100 * $layout_growth}]]
close $report

save_stage place_detail
write_def $build_dir/placed.def
