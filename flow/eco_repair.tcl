# Repair on a routed layout, timed from its own extraction: loads and slews,
# then setup and hold, with only the nets of new, resized or moved cells
# routed again. The calling stage sets eco_from and eco_to.
source flow/common.tcl
set ::clock_tree_built 1
load_stage $eco_from {slow fast} $eco_from

set block [ord::get_db_block]
report_timing_summary $eco_from ""
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
puts [format "before the repair: setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
    $setup_before $hold_before $slew_before $capacitance_before]

proc write_eco_report {edited routed} {
    set channel [open $::build_dir/reports/$::eco_to.txt w]
    puts $channel [format "before: setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
        $::setup_before $::hold_before $::slew_before $::capacitance_before]
    puts $channel "cells added or resized: $edited, nets routed again: $routed"
    close $channel
}

# A second round that finds nothing to mend leaves the layout as it is
if {$eco_only_violations && $slew_before == 0 && $capacitance_before == 0
        && $setup_before >= 0 && $hold_before >= 0} {
    save_stage $eco_to
    write_def $build_dir/$eco_to.def
    write_eco_report 0 0
    exit
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

set states_before [cell_states]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# Loads and slews with the sign-off corners' wire in hand, then the slack
repair_design -cap_margin $design_margin -slew_margin $design_margin
if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_cell_moves
}

# Antenna diodes on the routed wires, where the level sets a margin
if {!$eco_only_violations && [info exists eco_antenna_margin]} {
    repair_antennas $antenna_cell -ratio_margin $eco_antenna_margin
}

# Only new and resized cells move in legalization
set states_after [cell_states]
set held {}
set edited 0
dict for {name state} $states_after {
    if {[dict exists $states_before $name] && [lindex [dict get $states_before $name] 0] eq [lindex $state 0]} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        incr edited
    }
}
if {$edited} { detailed_placement }
foreach inst $held { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires
set states_after [cell_states]
set pins_after [net_pins]
set changed {}
dict for {name state} $states_after {
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
    }
}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cells added or resized: $edited, nets routed again: [dict size $changed]"
global_route -end_incremental
if {[dict size $changed]} {
    detailed_route -output_drc $build_dir/reports/${eco_to}_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/${eco_to}_antennas.txt

save_stage $eco_to
write_def $build_dir/$eco_to.def

# Slack after the repair is read from the next extraction
write_eco_report $edited [dict size $changed]
