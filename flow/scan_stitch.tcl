# Scan chains, stitched by location after global placement
source flow/common.tcl
load_stage place_global

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set band_height 40.0

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

# Flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        puts stderr "Error: no clock port reaches [$inst getName]"
        exit 1
    }
    dict lappend flops_by_clock $clock [list $inst {*}[location $inst]]
}
dict for {clock flops} $flops_by_clock {
    if {![dict exists $scan_chains $clock]} {
        puts stderr "Error: [llength $flops] scan flops on $clock, which has no chain"
        exit 1
    }
}

# Serpentine through bands of one half column; entries are {inst x y}
proc snake {flops downward} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $::band_height))}] $flop
    }
    set order {}
    set east 0
    foreach band [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts stderr "Error: no port $name"
        exit 1
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL: their old drivers go
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} return
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Reset of each flop, traced back through buffers and inverters
proc reset_root {inst} {
    set iterm [$inst findITerm RESET_B]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# The level's reset of each clock clears most of its flops
set level_resets {}
dict for {clock flops} $flops_by_clock {
    set counts {}
    foreach entry $flops {
        set root [reset_root [lindex $entry 0]]
        if {$root ne "NULL" && ![is_tied $root]} { dict incr counts $root }
    }
    if {![dict size $counts]} {
        puts stderr "Error: no scan flop on $clock has a reset"
        exit 1
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set level_resets $clock $best
    puts "reset of $clock: [$best getName], [dict get $counts $best] scan flops"
}

# A flop whose clock passes a clock gate, traced back through buffers and inverters
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Chains
# Each clock's scan flops are cut into as many columns as it has chains. A
# chain runs down the west half of its column and back up the east half, so
# both its ends lie near the scan ports on the north edge. Each chain ends on
# the last of its flops that the level's reset clears and whose clock no gate
# stops, so that scan_out is known once reset has been applied in functional
# mode. Behind a closed gate, a simulation that starts with the reset already
# low gives such a flop neither a reset edge nor a clock edge.
set chains {}
dict for {clock indexes} $scan_chains {
    set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
    set count [llength $indexes]
    set total [llength $flops]
    set start 0
    foreach index $indexes column [lsearch -all $indexes *] {
        set end [expr {($column + 1) * $total / $count}]
        set group [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $group] / 2}]
        dict set chains $index [list $clock [concat [snake [lrange $group 0 [expr {$half - 1}]] 1] [snake [lrange $group $half end] 0]]]
    }
}

proc reset_positions {chain reset} {
    set positions {}
    set position 0
    foreach entry $chain {
        set inst [lindex $entry 0]
        if {[reset_root $inst] eq $reset && ![behind_gate $inst]} { lappend positions $position }
        incr position
    }
    return $positions
}

# The reset's flops can all fall in other columns. A chain without one then
# takes the nearest such flop from the chain that has the most of them.
dict for {index value} $chains {
    lassign $value clock chain
    set reset [dict get $level_resets $clock]
    if {[llength [reset_positions $chain $reset]]} continue
    set tail [[lindex $chain end 0] getLocation]
    set donor -1
    set donor_count 1
    dict for {other other_value} $chains {
        lassign $other_value other_clock other_chain
        if {$other_clock ne $clock} continue
        set positions [reset_positions $other_chain $reset]
        if {[llength $positions] > $donor_count} {
            set donor $other
            set donor_count [llength $positions]
        }
    }
    if {$donor < 0} {
        puts stderr "Error: chain $index has no ungated flop on the reset of $clock, and no other chain can spare one"
        exit 1
    }
    lassign [dict get $chains $donor] donor_clock donor_chain
    set nearest -1
    set nearest_distance 0
    foreach position [reset_positions $donor_chain $reset] {
        set location [[lindex $donor_chain $position 0] getLocation]
        set distance [expr {abs([lindex $location 0] - [lindex $tail 0]) + abs([lindex $location 1] - [lindex $tail 1])}]
        if {$nearest < 0 || $distance < $nearest_distance} {
            set nearest $position
            set nearest_distance $distance
        }
    }
    lappend chain [lindex $donor_chain $nearest]
    dict set chains $index [list $clock $chain]
    dict set chains $donor [list $clock [lreplace $donor_chain $nearest $nearest]]
    puts "chain $index takes [[lindex $donor_chain $nearest 0] getName] from chain $donor"
}

set report [open $build_dir/reports/scan_chains.txt w]
dict for {index value} $chains {
    lassign $value clock chain
    set last [lindex [reset_positions $chain [dict get $level_resets $clock]] end]
    if {$last eq ""} {
        puts stderr "Error: chain $index has no ungated flop on the reset of $clock"
        exit 1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [port_net scan_in\[$index\]]
    foreach entry $chain {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set out_port [$block findBTerm scan_out\[$index\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_dangling $old_net
    }
    $out_port connect $previous
    puts $report [format "chain %d %s %d flops" $index $clock [llength $chain]]
    puts "chain $index ends on [[lindex $chain end 0] getName]"
}
close $report
puts [read [open $build_dir/reports/scan_chains.txt]]

run_hook scan_stitch
save_stage scan_stitch
write_def $build_dir/scan_stitch.def
