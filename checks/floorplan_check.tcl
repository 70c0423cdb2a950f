# Floorplan and scan targets, held against a placed level and its settings
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_detail"}]
load_stage $stage slow

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
set lines {}

proc result {ok item detail} {
    lappend ::lines [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Locked routing layers
set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> locked_top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> locked_supply_layer

lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

# Frozen outline
lassign $frozen_die frozen_die_width frozen_die_height
lassign $frozen_core frozen_core_width frozen_core_height
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
result [expr {abs($die_width - $frozen_die_width) < 0.005 && abs($die_height - $frozen_die_height) < 0.005
        && abs(($core_x2 - $core_x1) - $frozen_core_width) < 0.005 && abs(($core_y2 - $core_y1) - $frozen_core_height) < 0.005}] \
    outline [format "die %.2f x %.2f um, core %.2f x %.2f um, frozen die %.2f x %.2f um" \
        $die_width $die_height [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $frozen_die_width $frozen_die_height]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros_placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros_placed $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
set projected [expr {($cell_area * (1 + $layout_growth) + $macro_area) / $core_area}]
set routed [expr {$stage ni {floorplan scan_swap pdn place_global scan_stitch place_detail}}]
if {![llength $hardened] && $routed} {
    # The target holds on the routed layout itself, within the same 3 points
    result [expr {abs($placed - $utilization) <= 0.03}] utilization \
        [format "routed %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
            [expr {100 * $placed}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]
} elseif {![llength $hardened]} {
    # The outline is sized for the target once routed; a projection more than
    # 3 points off it means the outline no longer fits the netlist.
    result [expr {abs($projected - $utilization) <= 0.03}] utilization \
        [format "placed %.1f%%, projected routed %.1f%% (+%.0f%% cells), target %.0f%%" \
            [expr {100 * $placed}] [expr {100 * $projected}] [expr {100 * $layout_growth}] [expr {100 * $utilization}]]
} else {
    set ratio [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
    result [expr {abs($ratio - $aspect) <= 0.05}] aspect [format "die %.1f x %.1f um, %.3f:1, target %.2f:1" \
        [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $ratio $aspect]
    if {$routed} {
        result 1 utilization [format "routed %.1f%%" [expr {100 * $placed}]]
    } else {
        result 1 utilization [format "placed %.1f%%, projected routed %.1f%%" [expr {100 * $placed}] [expr {100 * $projected}]]
    }
}

# Macros
foreach inst $macros_placed {
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MX}}] orientation "[$inst getName] $orient"
}
if {![llength $hardened]} {
    dict for {master_name place} $macro_places {
        lassign $place corner orient
        set inst ""
        foreach candidate $macros_placed {
            if {[[$candidate getMaster] getName] eq $master_name} { set inst $candidate }
        }
        if {$inst eq ""} {
            result 0 macro_place "no $master_name"
            continue
        }
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set west [expr {abs($x1 - $core_x1) < 0.01}]
        if {$corner eq "north_west"} {
            set edge [expr {$core_y2 - $y2 < 3.78 + 0.01}]
        } else {
            set edge [expr {abs($y1 - $core_y1) < 0.01}]
        }
        result [expr {$west && $edge && [$inst getOrient] eq $orient}] macro_place \
            [format "%s at %.2f %.2f %s, wanted %s %s" [$inst getName] $x1 $y1 [$inst getOrient] $corner $orient]
    }
} else {
    set previous ""
    foreach name $partition_order {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            result 0 partition_order "no $name"
            continue
        }
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        # Above the strip of port buffer rows and the keep-out
        set lift [expr {$y1 - $core_y1}]
        result [expr {$lift >= 0 && $lift <= $macro_halo + ($port_buffer_rows + 1) * 3.78 + 0.01}] partition_row \
            [format "%s at %.2f %.2f" $name $x1 $y1]
        if {$previous ne ""} {
            set gap [expr {$x1 - $previous}]
            result [expr {$gap >= 0 && $gap <= $max_partition_channel}] partition_channel \
                [format "%.2f um west of %s, at most %.0f" $gap $name $max_partition_channel]
        }
        set previous $x2
    }
}

# Keep-outs: a blockage around each SRAM, and no cell inside one
set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
foreach inst $macros_placed {
    if {[[$inst getMaster] getName] ni $macros} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set want [list [expr {max($x1 - $macro_halo, $core_x1)}] [expr {max($y1 - $macro_halo, $core_y1)}] \
        [expr {min($x2 + $macro_halo, $core_x2)}] [expr {min($y2 + $macro_halo, $core_y2)}]]
    set covered 0
    foreach box $blockages {
        lassign $box bx1 by1 bx2 by2
        lassign $want wx1 wy1 wx2 wy2
        if {$bx1 <= $wx1 + 0.01 && $by1 <= $wy1 + 0.01 && $bx2 >= $wx2 - 0.01 && $by2 >= $wy2 - 0.01} { set covered 1 }
    }
    result $covered keep_out "[$inst getName] with a halo of $macro_halo um"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $blockages {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 - 0.01 && $bx1 < $x2 - 0.01 && $y1 < $by2 - 0.01 && $by1 < $y2 - 0.01} { incr intruders }
    }
}
result [expr {$intruders == 0}] keep_out_cells "$intruders cells inside keep-outs"

# Pins: edge, span and order of the groups along each edge
proc pin_box {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { return {} }
    set box [lindex [$bpin getBoxes] 0]
    list [box_um $box] [[$box getTechLayer] getName]
}
set east_limit $core_x1
foreach inst $macros_placed {
    if {[[$inst getMaster] getName] in $macros && ![llength $hardened]} {
        set east_limit [expr {max($east_limit, [microns [[$inst getBBox] xMax]])}]
    }
}
dict for {edge groups} $pin_edges {
    set last_x -1e9
    set in_order 1
    set wrong_edge {}
    set count 0
    foreach group $groups {
        set pattern [expr {[llength $group] == 2 ? "[lindex $group 0]*" : $group}]
        set low 1e9
        set high -1e9
        foreach bterm [$block getBTerms] {
            set name [plain_name [$bterm getName]]
            regsub {\[\d+\]$} $name {} base
            if {![string match $pattern $base]} continue
            lassign [pin_box $bterm] box layer
            if {$box eq ""} {
                lappend wrong_edge $name
                continue
            }
            lassign $box x1 y1 x2 y2
            set y [expr {$edge eq "north" ? $die_y2 : $die_y1}]
            if {abs($y1 - $y) > 1.0 && abs($y2 - $y) > 1.0} { lappend wrong_edge $name }
            if {![llength $hardened] && $x1 < $east_limit} { lappend wrong_edge $name }
            set low [expr {min($low, $x1)}]
            set high [expr {max($high, $x2)}]
            incr count
        }
        if {$low < 1e9} {
            if {$low < $last_x} { set in_order 0 }
            set last_x $high
        }
    }
    result [expr {![llength $wrong_edge]}] pin_side "$count pins on the $edge edge[expr {[llength $wrong_edge] ? ", off it: [lrange $wrong_edge 0 4]" : ""}]"
    result $in_order pin_order "$edge edge groups west to east as listed"
}

# Routing layers
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set locked_level [[$tech findLayer $locked_top_layer] getRoutingLevel]
result [expr {$max_level <= $locked_level}] signal_layers "$min_signal_layer to $max_signal_layer, limit $locked_top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
    lassign [pin_box $bterm] box layer
    if {$layer ne "" && [$bterm getSigType] ni {POWER GROUND} && [[$tech findLayer $layer] getRoutingLevel] > $max_level} { incr high_pins }
}
result [expr {$high_pins == 0}] pin_layers "$high_pins signal pins above $max_signal_layer"
set supply_ok [expr {[lsort -unique $strap_pin_layers] eq [list $locked_supply_layer]}]
result $supply_ok supply_layers "supply pins on $strap_pin_layers, limit $locked_supply_layer"

# Scan chains, traced from each scan input through buffers
set scan_masters [dict values $scan_twins]
set sync_prefixes [lmap name [wrapper_instances sync_cell] { string cat $name / }]

# Hold repair puts delay cells on scan paths, so they count as repeaters too
proc is_repeater {master_name} {
    foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate4sd*} {
        if {[string match $pattern $master_name]} { return 1 }
    }
    return 0
}

proc next_scan_loads {net} {
    # Scan data pins and output ports reached from a net through buffers and inverters
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [plain_name [$bterm getName]]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD" && [$master getName] in $::scan_masters} {
                lappend found [list flop $inst]
            } elseif {[is_repeater [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

set chained {}
set chains_by_clock {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set bterm [$block findBTerm scan_in\[$index\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            result 0 scan_chain "scan_in\[$index\] drives nothing"
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set clocks {}
        set end ""
        for {set step 0} {$step < 100000} {incr step} {
            set loads [next_scan_loads $net]
            set flop_loads [lsearch -all -inline -index 0 $loads flop]
            set port_loads [lsearch -all -inline -index 0 $loads port]
            if {[llength $flop_loads] == 1} {
                set inst [lindex $flop_loads 0 1]
                if {$inst in $chained} break
                lappend flops $inst
                lappend chained $inst
                lappend clocks [clock_source [$inst findITerm CLK]]
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} break
            } elseif {![llength $flop_loads] && [lsearch -exact -index 1 $port_loads scan_out\[$index\]] >= 0} {
                set end scan_out\[$index\]
                break
            } else {
                break
            }
        }
        set clock_set [lsort -unique $clocks]
        set last [lindex $flops end]
        set last_sync 0
        if {$last ne ""} {
            foreach prefix $sync_prefixes { if {[string first $prefix [plain_name [$last getName]]] == 0} { set last_sync 1 } }
        }
        set ok [expr {$end eq "scan_out\[$index\]" && $clock_set eq [list $clock] && !$last_sync}]
        result $ok scan_chain [format "scan_in\[%d\] to %s: %d flops on %s" $index \
            [expr {$end eq "" ? "no output" : $end}] [llength $flops] [join $clock_set ,]]
        dict incr chains_by_clock $clock
    }
}
# Every scan input either starts one of the level's chains or feeds a partition
set planned [concat {*}[dict values $scan_chains]]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [plain_name [$bterm getName]] -> index] || $index in $planned} continue
    set feeds_partition 0
    set nets [expr {[$bterm getNet] eq "NULL" ? {} : [list [$bterm getNet]]}]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master_name [[[$iterm getInst] getMaster] getName]
                if {$master_name in $hardened} { set feeds_partition 1 }
                if {[is_repeater $master_name]} {
                    lappend next [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    result $feeds_partition scan_port "scan_in\[$index\] [expr {$feeds_partition ? "feeds a partition" : "starts no chain"}]"
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_total }
}
result [expr {$scan_total == [llength $chained] && $scan_total > 0}] scan_cover "[llength $chained] of $scan_total scan flops in chains"
dict for {clock indexes} $scan_chains {
    set found [expr {[dict exists $chains_by_clock $clock] ? [dict get $chains_by_clock $clock] : 0}]
    result [expr {$found == [llength $indexes]}] scan_count "$found chains on $clock, [llength $indexes] planned"
}

set text [join $lines \n]
set report [open $build_dir/reports/${stage}_floorplan_check.txt w]
puts $report $text
close $report
puts $text
puts "floorplan check: [expr {$failures ? "$failures failed" : "passed"}]"
if {$failures} { exit 1 }
