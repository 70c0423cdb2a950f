# CI checks on a placed level: constraints, macros and supplies
source flow/common.tcl
load_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_detail"}]

set block [ord::get_db_block]
set failures 0
set report [open $build_dir/reports/check.txt w]

proc fail {message} {
    puts $::report "FAIL $message"
    puts stderr "Error: $message"
    incr ::failures
}

# Constraints
# check_setup prints nothing for a design in which every endpoint is timed,
# every port has its delay and every register its clock.
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
puts $report "check_setup:\n$setup_text"
if {$setup_text ne ""} { fail "timing set-up is incomplete: [lindex [split $setup_text \n] 0]" }

# Macros
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$master getName] ni [concat $macros $hardened]} { fail "$name is a [$master getName], not in the macro list" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name has orientation [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set grid [expr {round(0.005 * [[ord::get_db] getDbuPerMicron])}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    foreach other $macro_boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $report "macros: [llength $macro_boxes]"
if {[llength $macro_boxes] == 0} { fail "no macro found" }

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {$open_supplies < 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net" }
            incr open_supplies
        }
    }
}
puts $report "unconnected supply pins: $open_supplies"
foreach net {VDD VSS} {
    with_output_to_variable grid_text { set grid_result [check_power_grid -net $net -floorplanning] }
    puts $report "check_power_grid $net: $grid_result\n[string trim $grid_text]"
    if {!$grid_result} { fail "the $net grid is not connected" }
}

puts $report "failures: $failures"
close $report
puts [read [open $build_dir/reports/check.txt]]
if {$failures} { exit 1 }
