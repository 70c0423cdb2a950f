# Floorplan of one level
source flow/common.tcl

# Withdrawn and unlisted macros
# Linking would only say that a cell is missing, so the netlist is read as
# text first and every RM_* cell is held to this level's macro list.
set channel [open $build_dir/synth.v]
set netlist [read $channel]
close $channel
foreach {match cell} [regexp -all -inline -line {^\s*(RM_\w+)\s+\S+\s*\(} $netlist] {
    if {$cell ni $macros} {
        puts stderr "Error: the netlist instantiates $cell, which is not in the macro list of $level"
        exit 1
    }
}

read_timing_views
read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs { read_lef $path }
read_verilog $build_dir/synth.v
link_design $top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Cell areas
# Flops outside synchronizers become scan flops, and every tied pin gets a tie
# cell of its own before detailed placement, so both are counted now.
set sync_prefixes [lmap name [wrapper_instances sync_cell] { string cat $name / }]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set tie_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name [$inst getName]]
    set in_sync 0
    foreach prefix $sync_prefixes { if {[string first $prefix $name] == 0} { set in_sync 1 } }
    if {[dict exists $scan_twins [$master getName]] && !$in_sync} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
        incr flop_count
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        set loads [expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}]
        set tie_growth [expr {$tie_growth + ($loads - 1) * $area}]
    }
}
set scan_area [expr {$cell_area + $scan_growth + $tie_growth}]
set routed_area [expr {$scan_area * (1.0 + $layout_growth)}]

set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]

if {![llength $hardened]} {
    # Partition outline
    set core_area [expr {($routed_area + $macro_area) / $utilization}]
    set core_width [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
    set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
} else {
    # Top outline
    # Partitions in a row along the south edge with channels between them, the
    # host region east of them, and the shared-memory strip above; the width
    # then sets the height at the aspect ratio.
    set partition_master [$db findMaster [lindex $hardened 0]]
    set partition_width [microns [$partition_master getWidth]]
    set partition_height [microns [$partition_master getHeight]]
    set partition_count [llength $partition_order]
    set core_width [snap_up [expr {$partition_count * $partition_width \
        + ($partition_count - 1) * $partition_channel + $host_region_width}] $site_width]
    set core_height [snap_up [expr {($core_width + 2 * $margin_x) / $aspect - 2 * $margin_y}] $row_height]
    set core_area [expr {$core_width * $core_height}]
}

# Frozen outline
set derived_core [list $core_width $core_height]
lassign $frozen_core core_width core_height
set core_area [expr {$core_width * $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
lassign $frozen_die frozen_die_width frozen_die_height
if {abs($die_width - $frozen_die_width) > 0.005 || abs($die_height - $frozen_die_height) > 0.005} {
    error [format "die %.2f x %.2f um differs from the frozen %.2f x %.2f um" \
        $die_width $die_height $frozen_die_width $frozen_die_height]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 um across, 0.42 um along
# the rows), which the platform's defaults miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set core_box [$block getCoreArea]
set core_x1 [microns [$core_box xMin]]
set core_y1 [microns [$core_box yMin]]
set core_x2 [microns [$core_box xMax]]
set core_y2 [microns [$core_box yMax]]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# A hard keep-out for standard cells
proc keep_out {x1 y1 x2 y2} {
    set box [list [expr {max($x1, $::core_x1)}] [expr {max($y1, $::core_y1)}] \
        [expr {min($x2, $::core_x2)}] [expr {min($y2, $::core_y2)}]]
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} return
    odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Keep-out around a placed SRAM, wider on the edge that holds its pins
proc sram_keep_out {inst} {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    set halo $::macro_halo
    set channel $::macro_pin_channel
    if {[$inst getOrient] eq "MX"} {
        keep_out [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $channel}]
    } else {
        keep_out [expr {$x1 - $halo}] [expr {$y1 - $channel}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
    }
}

set macro_count 0
if {![llength $hardened]} {
    # Partition SRAMs in the west corners
    dict for {master_name place} $macro_places {
        lassign $place corner orient
        set found [instances_of $master_name]
        if {[llength $found] != 1} {
            puts stderr "Error: expected one $master_name, found [llength $found]"
            exit 1
        }
        set inst [lindex $found 0]
        set master [$inst getMaster]
        set height [microns [$master getHeight]]
        set x $core_x1
        if {$corner eq "north_west"} {
            set y [expr {$core_y1 + [snap_down [expr {$core_y2 - $height - $core_y1}] $row_height]}]
        } else {
            set y $core_y1
        }
        place_fixed $inst $x $y $orient
        sram_keep_out $inst
        incr macro_count
    }
    set east_x1 $core_x1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set east_x1 [expr {max($east_x1, [microns [[$inst getBBox] xMax]] + $macro_halo)}]
        }
    }
    set pin_spans [dict create south [list [expr {$east_x1 + 10.0}] [expr {$core_x2 - 10.0}]] \
        north [list [expr {$east_x1 + 10.0}] [expr {$core_x2 - 10.0}]]]
} else {
    # Partitions west to east along the south edge, above a strip of rows
    # that holds the buffers of the broadside ports below their pins. Without
    # it those buffers land in the host region or above the partitions, up to
    # 1.4 mm from their pins.
    set partition_y [expr {$core_y1 + [snap_up $macro_halo $row_height] + $port_buffer_rows * $row_height}]
    set x $core_x1
    foreach name $partition_order {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $hardened 0]} {
            puts stderr "Error: no partition instance $name"
            exit 1
        }
        place_fixed $inst $x $partition_y R0
        incr macro_count
        set x [expr {$x + $partition_width + $partition_channel}]
    }
    set partition_top [expr {$partition_y + $partition_height}]
    set host_x1 [expr {$x - $partition_channel}]

    # The channels between partitions carry no cells
    set x $core_x1
    foreach name [lrange $partition_order 0 end-1] {
        set x [expr {$x + $partition_width}]
        keep_out $x $partition_y [expr {$x + $partition_channel}] $partition_top
        set x [expr {$x + $partition_channel}]
    }

    # Shared-memory banks: a 2x2 block at the north edge, centred over the
    # partitions, lower pair mirrored so that every bank's pins face the
    # horizontal channel between the pairs
    set banks [instances_of $bank_master]
    if {[llength $banks] != 4} {
        puts stderr "Error: expected four $bank_master, found [llength $banks]"
        exit 1
    }
    set bank_width [microns [[$db findMaster $bank_master] getWidth]]
    set bank_height [microns [[$db findMaster $bank_master] getHeight]]
    set row_span [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_channel}]
    set block_x1 [snap_down [expr {$core_x1 + ($row_span - 2 * $bank_width - $bank_gap) / 2}] $site_width]
    set upper_y [expr {$core_y1 + [snap_down [expr {$core_y2 - $bank_height - $core_y1}] $row_height]}]
    set lower_y [expr {$core_y1 + [snap_down [expr {$upper_y - $bank_channel - $bank_height - $core_y1}] $row_height]}]
    if {$lower_y < $partition_top + $bank_clearance} {
        puts stderr "Error: the bank block does not fit above the partitions ($lower_y < $partition_top + $bank_clearance)"
        exit 1
    }
    foreach inst $banks column {0 1 0 1} y [list $lower_y $lower_y $upper_y $upper_y] orient {MX MX R0 R0} {
        place_fixed $inst [expr {$block_x1 + $column * ($bank_width + $bank_gap)}] $y $orient
        sram_keep_out $inst
        incr macro_count
    }

    set pin_spans [dict create south [list [expr {$host_x1 + 10.0}] [expr {$core_x2 - 10.0}]] \
        north [list [expr {$core_x1 + 10.0}] [expr {$core_x2 - 10.0}]]]
}

# Rows under the macros and their halos go
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each edge lists its port groups in order, and they share the edge's span.
# A group that names a partition instance instead sits straight below that
# partition's broadside pins, port by port.
proc ports_of {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [plain_name [$bterm getName]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            if {[string match $pattern $base]} { lappend found [list $base $index $name] }
        } elseif {[string match $pattern $name]} {
            lappend found [list $name -1 $name]
        }
    }
    lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }
}

proc edge_y {edge} {
    if {$edge eq "north"} { return [microns [[[ord::get_db_block] getDieArea] yMax]] }
    return 0.0
}

proc spread_pins {names edge x1 x2} {
    set count [llength $names]
    if {!$count} return
    # Whole tracks between neighbours, alternating layers
    set step [expr {max(0.48, floor(($x2 - $x1) / $count / 0.48) * 0.48)}]
    set x1 [expr {$x1 + (($x2 - $x1) - $step * $count) / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
        set x [expr {$x1 + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x [edge_y $edge]] -force_to_die_boundary
        incr index
    }
}

proc align_pins {prefix inst_name edge} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set origin [microns [lindex [$inst getLocation] 0]]
    set names [ports_of $prefix*]
    foreach name $names {
        set mterm [[$inst getMaster] findMTerm [string map [list $prefix mac_] $name]]
        if {$mterm eq "NULL"} {
            puts stderr "Error: $inst_name has no pin for $name"
            exit 1
        }
        set mpin [lindex [$mterm getMPins] 0]
        set shape [lindex [$mpin getGeometry] 0]
        set x [expr {$origin + ([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
        place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x [edge_y $edge]] \
            -force_to_die_boundary
    }
    return $names
}

set placed_pins {}
dict for {edge groups} $pin_edges {
    set names {}
    foreach group $groups {
        if {[llength $group] == 2} {
            lappend placed_pins {*}[align_pins {*}$group $edge]
        } else {
            lappend names {*}[ports_of $group]
        }
    }
    lassign [dict get $pin_spans $edge] x1 x2
    spread_pins $names $edge $x1 $x2
    lappend placed_pins {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[plain_name [$bterm getName]] ni $placed_pins} {
        puts stderr "Error: port [$bterm getName] has no edge in the pin plan"
        exit 1
    }
}

run_hook floorplan

# Summary
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "derivation now gives a core of %.2f x %.2f um" {*}$derived_core]
puts $report [format "cells %.0f um2 as synthesized, %.0f um2 with %d scan flops and tie cells" \
    $cell_area $scan_area $flop_count]
puts $report [format "macros %d, %.0f um2" $macro_count $macro_area]
puts $report [format "projected routed utilization %.1f%% (cells +%.0f%%)" \
    [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $layout_growth}]]
close $report
puts [read [open $build_dir/reports/floorplan.txt]]

save_stage floorplan
