# Global routing, timing repair on its wires, antenna diodes and fill
source flow/common.tcl
set ::clock_tree_built 1
load_stage cts

# Diodes at the partitions' edges
# A partition's abstract tells the antenna checks only what lies behind its
# pins, not the metal that the top adds to the gates that it reaches, so each
# partition input gets a diode beside its pin, and each gate that a partition
# output drives gets one beside it.
proc add_diode {net x y name} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] $name]
    [$diode findITerm A] connect $net
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
}

set block [ord::get_db_block]
set diode_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened} continue
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            # Just outside the partition's edge, straight out from the pin
            lassign [$iterm getAvgXY] found x y
            if {$y > $middle_y} {
                set y [expr {[microns [$box yMax]] + 1.0}]
            } else {
                set y [expr {[microns [$box yMin]] - 4.0}]
            }
            add_diode $net [microns $x] $y antenna_[plain_name [$inst getName]]_[$diode_count]
            incr diode_count
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net [microns $x] [microns $y] antenna_[plain_name [$inst getName]]_[$diode_count]
                incr diode_count
            }
        }
    }
}
if {$diode_count} {
    puts "diodes at partition edges: $diode_count"
    global_connect
    detailed_placement
}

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
