# Tie cells, design repair and detailed placement
source flow/common.tcl
load_stage scan_stitch

# Reset and scan enable trees
# Timing-driven global placement buffers these nets as daisy chains of small
# buffers up to 13 deep, which cost the partition's reset and scan enable
# ports over 2 ns. Where the level's settings ask for it, each tree is taken
# back to its root, found from the reset and scan enable pins of the flops,
# and built anew by the repair below.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc tree_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} break
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return $net
}

proc rebuild_tree {root} {
    set block [ord::get_db_block]
    set pending [list [list $root 0]]
    set repeaters {}
    set sinks {0 {} 1 {}}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ $odd}]]
            } else {
                dict lappend sinks $inverted $iterm
            }
        }
    }
    if {![llength $repeaters]} return
    foreach inst $repeaters {
        set output [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm [dict get $sinks 0] { $iterm connect $root }
    set inverted_sinks [dict get $sinks 1]
    set inverted_net NULL
    if {[llength $inverted_sinks]} {
        # A cell and a net of one name would clash in the netlist
        set name [plain_name [$root getName]]_inverted
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] ${name}_cell]
        set inverted_net [odb::dbNet_create $block $name]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $inverted_net
        foreach iterm $inverted_sinks { $iterm connect $inverted_net }
        $inverter setLocation {*}[[[lindex $inverted_sinks 0] getInst] getLocation]
        $inverter setPlacementStatus PLACED
    }
    puts [format "%s: %d repeaters removed, %d pins, %d of them inverted" [$root getName] \
        [llength $repeaters] [expr {[llength [dict get $sinks 0]] + [llength $inverted_sinks]}] [llength $inverted_sinks]]
    if {[info exists ::control_tree_fanout]} {
        build_tree $root [dict get $sinks 0]
        if {$inverted_net ne "NULL"} { build_tree $inverted_net $inverted_sinks }
    }
}

# Geometric buffer tree
# Sinks are split in halves across the wider side of their spread until each
# group fits the fanout limit; each group gets a buffer on the member nearest
# its centre, and the buffers are grouped again the same way up to the root.
# Groups hold whole multiples of the fanout, so that only one is short.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set items [lsort -real -index $axis $items]
    set groups [expr {int(ceil(double([llength $items]) / $limit))}]
    set cut [expr {$limit * int(ceil($groups / 2.0))}]
    concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $limit] \
        [split_groups [lrange $items $cut end] $limit]
}

proc nearest_to_centre {items} {
    set count [llength $items]
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1] / $count}]
        set y [expr {$y + [lindex $item 2] / $count}]
    }
    set best [lindex $items 0]
    set best_distance Inf
    foreach item $items {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    lrange $best 1 2
}

proc build_tree {root sinks} {
    set block [ord::get_db_block]
    set name [plain_name [$root getName]]
    set items {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend items [list $iterm $x $y]
    }
    set level 0
    set buffers 0
    while {[llength $items] > $::control_tree_fanout} {
        incr level
        set groups [split_groups $items $::control_tree_fanout]
        set master [dict get $::control_tree_buffers [expr {min($level, [dict size $::control_tree_buffers])}]]
        set items {}
        set index 0
        foreach group $groups {
            set buffer_name ${name}_tree_${level}_$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${buffer_name}_cell]
            set net [odb::dbNet_create $block $buffer_name]
            [$buffer findITerm X] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            lassign [nearest_to_centre $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend items [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
    }
    foreach item $items { [lindex $item 0] connect $root }
    puts [format "%s: tree of %d buffers in %d levels over %d pins" $name $buffers $level [llength $sinks]]
}

set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin_name {RESET_B SCE} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set root [tree_root $iterm]
        if {$root ne "NULL" && $root ni $roots} { lappend roots $root }
    }
}
# Tied reset pins keep their buffers, or each would get a tie cell of its own
if {!$rebuild_control_trees} { set roots {} }
foreach root $roots {
    set tied 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied && [$root getSigType] eq "SIGNAL"} { rebuild_tree $root }
}

# Each tied pin gets its own tie cell beside it
repair_tie_fanout -separation 0.5

# A buffer at each port, then slew, load and fanout repair. All nets are
# buffered anew, which left 0.5 ns more setup slack than repairing only the
# nets over a limit.
buffer_ports

# Input ports that still reach their first cell far from the pin get a
# buffer at the pin. Global placement's repair buffers some input nets, and
# buffer_ports passes over a port that already drives a buffer, however far
# that buffer was placed. A level's timing model can only show such a wire as
# a lumped pin load, which read hold at the top's scan_in[10] 20 ps better
# than flat timing.
set port_reach 20.0
set port_buffer_cell sg13g2_buf_2
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [plain_name [$bterm getName]] in $clock_ports} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend nearest [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {![llength $nearest] || [microns [tcl::mathfunc::min {*}$nearest]] <= $port_reach} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [dbu 5])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [dbu 5])}]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list [microns $x] [microns $y]] \
        -buffer_name port_buffer -net_name [plain_name [$bterm getName]]_buffered
    incr port_buffers
}
puts "port buffers at far input pins: $port_buffers"

estimate_parasitics -placement
repair_design -pre_placement

run_hook place_detail
detailed_placement
optimize_mirroring
detailed_placement
global_connect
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
