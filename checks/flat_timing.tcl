# Flat timing of the top with the partitions in place, on sign-off's parasitics
source checks/flat_design.tcl

# Nets without parasitics
# Ports that nothing reads carry no wire and are left out.
report_parasitic_annotation -report_unannotated > $report_base.annotation.txt
set channel [open $report_base.annotation.txt]
set annotation [split [read $channel] \n]
close $channel
set section ""
set sections {}
set missing {}
foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        lappend sections $section
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        lappend missing $driver
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> driver]} {
        set pin [get_pins -quiet $driver]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} { lappend missing $driver }
    }
}
if {[lsort $sections] ne {partial whole}} { fail_check "unparsed $report_base.annotation.txt" }

# Registers and SRAMs of each level
set registers [dict create top {}]
foreach instance $partition_order { dict set registers $instance {} }
foreach register [all_registers] {
    set head [lindex [split [get_full_name $register] /] 0]
    dict lappend registers [expr {$head in $partition_order ? $head : "top"}] $register
}
set partition_registers {}
foreach instance $partition_order {
    if {![llength [dict get $registers $instance]]} { fail_check "no registers in $instance" }
    lappend partition_registers {*}[dict get $registers $instance]
}
set top_registers [dict get $registers top]
if {![llength $top_registers]} { fail_check "no registers in the top" }

# Worst path of each group
proc worst_path {delay from to} {
    set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
    lindex $ends 0
}

proc path_line {label end} {
    format "%-17s %+8.3f ns  %s -> %s" $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc is_port {object} {
    llength [get_ports -quiet [get_full_name $object]]
}

set lines [list "flat $mode $corner: sign-off folders belong to $flow_root/$top/final.def and $flow_root/$partition/final.def"]
set failed 0
set timing $report_base.timing.txt
file delete $timing
foreach {check delay} {setup max hold min} {
    # Each copy is queried on its own, so that a path from one copy into
    # another is never taken for a path inside the partition.
    set worst {}
    foreach instance $partition_order {
        set end [worst_path $delay [dict get $registers $instance] [dict get $registers $instance]]
        if {$end ne "" && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} { set worst $end }
    }
    set groups [list partition $worst]
    lappend groups top [worst_path $delay $top_registers $top_registers]
    lappend groups top_to_partition [worst_path $delay $top_registers $partition_registers]
    lappend groups partition_to_top [worst_path $delay $partition_registers $top_registers]

    foreach {group end} $groups {
        if {$end eq ""} {
            lappend lines "flat $mode $corner $check: no $group path"
            set failed 1
            continue
        }
        lappend lines "flat $mode $corner $check [path_line $group $end]"
        if {[get_property $end slack] < 0} { set failed 1 }
        set channel [open $timing a]
        puts $channel "$check, $group"
        close $channel
        report_checks -path_delay $delay -from [get_cells -of_objects [get_property $end startpoint]] \
            -to [get_property $end endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
    }

    # Every failing endpoint, and the ports
    # Paths from and to the top's ports are reported apart and not judged.
    # Their budgets count from the mean clock arrival at the level's own
    # registers, which here takes in the partitions' registers too. The top's
    # sign-off times them against its own.
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]]} continue
        set total [expr {$total + [get_property $end slack]}]
        incr count
    }
    if {$count} { set failed 1 }
    set ports {}
    foreach end [concat [find_timing_paths -path_delay $delay -from [all_inputs] -group_path_count 1] \
                     [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1]] {
        if {$ports eq "" || [get_property $end slack] < [get_property $ports slack]} { set ports $end }
    }
    if {$ports ne ""} { lappend lines "flat $mode $corner $check [path_line ports $ports] (not judged)" }
    lappend lines [format "flat %s %s %s: failing endpoints %d, TNS %.3f ns" $mode $corner $check $count $total]
}

if {[llength $missing]} { set failed 1 }
set cells [llength [get_cells -hierarchical *]]
foreach driver [lrange $missing 0 19] { lappend lines "flat $mode $corner: no parasitics on $driver" }
lappend lines [format "flat %s %s: %d cells, %d nets without parasitics, %s" $mode $corner $cells [llength $missing] \
    [expr {$failed ? "FAIL" : "PASS"}]]
set channel [open $report_base.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} { exit 1 }
