# Setup endpoints within a margin of failing, flat, grouped by path class
source checks/flat_design.tcl
set margin $::env(SLACK_MARGIN)
set class_base $report_dir/classes_${mode}_$corner
file delete $class_base.tsv
close [open $class_base.paths.txt w]

proc pin_instance {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return "" }
    get_property $pin instance
}

proc is_memory_pin {pin} {
    set instance [pin_instance $pin]
    expr {$instance ne "" && [get_property $instance is_memory]}
}

proc classify {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $finish]]]} {
        return port
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} { return crossing }
    set start_name [get_full_name $start]
    set end_name [get_full_name $finish]
    set start_inside [regexp {^u_core\d/} $start_name]
    set end_inside [regexp {^u_core\d/} $end_name]
    if {[is_memory_pin $start]} { return [expr {$start_inside ? "partition_sram_out" : "bank_out"}] }
    if {[is_memory_pin $finish]} { return [expr {$end_inside ? "partition_sram_in" : "bank_in"}] }
    if {[string match u_crossbar.return_* $end_name]} { return crossbar_return }
    if {[string match u_window.* $end_name]} { return window_read }
    if {$start_inside && $end_inside} { return partition }
    if {$end_inside} { return top_to_partition }
    if {$start_inside} { return partition_to_top }
    return top
}

# Endpoints within the margin
set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
set channel [open $class_base.tsv w]
puts $channel "class\tslack_ns\tstartpoint\tendpoint"
set worst [dict create]
foreach end $ends {
    set class [classify $end]
    set slack [get_property $end slack]
    puts $channel [format "%s\t%.4f\t%s\t%s" $class $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    if {![dict exists $worst $class] || $slack < [get_property [dict get $worst $class] slack]} {
        dict set worst $class $end
    }
}
close $channel

# Worst path of each class, with its input pins, so that wire and cell delays
# stand apart
foreach class [lsort [dict keys $worst]] {
    set end [dict get $worst $class]
    set channel [open $class_base.paths.txt a]
    puts $channel "class $class"
    close $channel
    set start [get_property $end startpoint]
    set from [expr {[llength [get_ports -quiet [get_full_name $start]]] ? $start : [get_cells -of_objects $start]}]
    report_checks -path_delay max -from $from -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 4 >> $class_base.paths.txt
}
puts "slack classes: [llength $ends] endpoints within $margin ns, [dict size $worst] classes"
