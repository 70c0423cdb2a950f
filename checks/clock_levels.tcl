# Core clock arrival across the levels
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set report_dir $::env(CHECK_REPORTS)
file mkdir $report_dir

# Bound
# Both levels' port budgets count from their own mean clock arrival, so an
# offset between the partitions' registers and the top's registers comes off
# the setup margin of the paths between the levels in one direction and off
# their hold margin in the other. Sign-off holds the port registers of a
# level that times macros, as both levels do, within 500 ps of its mean. The
# mean of each partition's registers and of the banks is held to the same
# 500 ps from the mean of the top's registers.
set bound 0.500

# Functional mode, one corner, the partition's clock port undriven
set ::env(SIGNOFF_MODE) func
if {![llength $hardened]} { set ::env(FLOW_ABSTRACT) 1 }
set ::clock_tree_built 1
set layout_margins 0
load_stage final [list $corner] final
set clock [get_clocks core_clk]

# Early and late arrival at each core clock register pin, and its midpoint
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    list $early $late [expr {($early + $late) / 2}]
}

proc figures {arrivals} {
    set count [llength $arrivals]
    if {!$count} { return {count 0} }
    set sum 0.0
    foreach item $arrivals { set sum [expr {$sum + [lindex $item 2]}] }
    dict create count $count \
        min [tcl::mathfunc::min {*}[lmap item $arrivals { lindex $item 0 }]] \
        mean [expr {$sum / $count}] \
        max [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 1 }]]
}

set registers {}
set banks {}
foreach pin [get_pins -hierarchical -filter is_register_clock] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] in $hardened} continue
    if {[get_property $instance is_memory]} {
        lappend banks [arrival $pin]
    } else {
        lappend registers [arrival $pin]
    }
}
set own [figures $registers]
if {![dict get $own count]} {
    puts stderr "Error: no register on core_clk"
    exit 1
}

# Partition: its own insertion for the top's run
if {![llength $hardened]} {
    set channel [open $report_dir/${top}_$corner.tcl w]
    puts $channel [list set insertion $own]
    close $channel
    puts [format "%s %s insertion: %d registers, %.3f min, %.3f mean, %.3f max ns" $top $corner \
        [dict get $own count] [dict get $own min] [dict get $own mean] [dict get $own max]]
    exit 0
}

# Top: each partition's registers by way of its clock pin
set partition [lindex $hardened 0]
source $report_dir/${partition}_$corner.tcl
set lines {}
set failures 0
proc line {text} { lappend ::lines $text }
proc group_line {name figures} {
    line [format "%-22s %5d  %7.3f %7.3f %7.3f" $name [dict get $figures count] \
        [dict get $figures min] [dict get $figures mean] [dict get $figures max]]
}
line "core_clk arrival at $corner (ns): sinks, earliest, mean of midpoints, latest"
group_line "top registers" $own
set all_min [dict get $own min]
set all_max [dict get $own max]
set bank_figures [figures $banks]
if {[dict get $bank_figures count]} {
    group_line banks $bank_figures
    set all_min [expr {min($all_min, [dict get $bank_figures min])}]
    set all_max [expr {max($all_max, [dict get $bank_figures max])}]
}
set offsets {}
foreach name $partition_order {
    lassign [arrival [get_pins $name/core_clk]] early late middle
    set figures [dict create count [dict get $insertion count] \
        min [expr {$early + [dict get $insertion min]}] \
        mean [expr {$middle + [dict get $insertion mean]}] \
        max [expr {$late + [dict get $insertion max]}]]
    group_line "$name registers" $figures
    line [format "%-22s %5s  %7.3f %7.3f %7.3f" "  $name/core_clk" pin $early $middle $late]
    set all_min [expr {min($all_min, [dict get $figures min])}]
    set all_max [expr {max($all_max, [dict get $figures max])}]
    dict set offsets $name [expr {[dict get $figures mean] - [dict get $own mean]}]
}

line "offsets from the mean of the top's registers:"
dict for {name offset} $offsets {
    set ok [expr {abs($offset) <= $bound}]
    if {!$ok} { incr failures }
    line [format "%s %-20s %+7.3f ns, bound %.3f" [expr {$ok ? "PASS" : "FAIL"}] $name $offset $bound]
}
if {[dict get $bank_figures count]} {
    set offset [expr {[dict get $bank_figures mean] - [dict get $own mean]}]
    set ok [expr {abs($offset) <= $bound}]
    if {!$ok} { incr failures }
    line [format "%s %-20s %+7.3f ns, bound %.3f" [expr {$ok ? "PASS" : "FAIL"}] banks $offset $bound]
}
set partition_means [lmap {name offset} $offsets { set offset }]
line [format "spread of the partitions' means %.3f ns, of every sink %.3f ns (%.3f to %.3f)" \
    [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}] \
    [expr {$all_max - $all_min}] $all_min $all_max]
line "clock levels $corner: [expr {$failures ? "$failures failed" : "passed"}]"

set text [join $lines \n]
set channel [open $report_dir/${top}_$corner.txt w]
puts $channel $text
close $channel
puts $text
if {$failures} { exit 1 }
