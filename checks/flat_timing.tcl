# Flat timing of the routed top with the routed partitions in place
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(CHECK_REPORTS)
file mkdir $report_dir
set report_base $report_dir/${mode}_$corner

# Partition views
set partition [lindex $hardened 0]
set partition_build [file dirname $build_dir]/$partition
set views [interp create]
$views eval [list source $partition_build/views.tcl]
set partition_libs [$views eval [list set lib_files($corner)]]
set partition_macro_lefs [$views eval {set macro_lefs}]
interp delete $views

# Cells, SRAMs and both netlists
# The partition's abstract views stay out, so that its instances link to the
# routed netlist.
proc outside_abstract {paths} {
    lmap path $paths {
        if {[file tail $path] eq "$::partition.lef" || [string match ${::partition}_*.lib [file tail $path]]} continue
        set path
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach path [lsort -unique [outside_abstract [concat $macro_lefs $partition_macro_lefs]]] { read_lef $path }
set lib_files($corner) [lsort -unique [outside_abstract [concat $lib_files($corner) $partition_libs]]]
read_timing_views [list $corner]
read_verilog $partition_build/final.v
read_verilog $build_dir/final.v
link_design -hier $top

# Parasitics of both levels
read_spef $build_dir/final_$corner.spef
foreach instance $partition_order {
    read_spef -path $instance $partition_build/final_$corner.spef
}

# The top's constraints in the sign-off mode, clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file

# Nets without parasitics
# Ports that nothing reads carry no wire and are left out.
report_parasitic_annotation -report_unannotated > $report_base.annotation.txt
set channel [open $report_base.annotation.txt]
set missing {}
foreach line [split [read $channel] \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend missing $driver }
}
close $channel

# Slack
# Paths from and to the top's ports are reported apart and not judged. Their
# budgets count from the mean clock arrival at the level's own registers,
# which here would take in the partitions' registers too; the top's sign-off
# times them against its own.
group_path -name top_ports -from [all_inputs]
group_path -name top_ports -to [all_outputs]

proc is_port {object} {
    llength [get_ports -quiet [get_full_name $object]]
}

proc slack_figures {delay} {
    set worst {inside Inf ports Inf}
    set total {inside 0.0 ports 0.0}
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set kind [expr {[is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]] ? "ports" : "inside"}]
        dict set worst $kind [expr {min([dict get $worst $kind], [get_property $end slack])}]
    }
    foreach end $failing {
        set kind [expr {[is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]] ? "ports" : "inside"}]
        dict set total $kind [expr {[dict get $total $kind] + [get_property $end slack]}]
    }
    list $worst $total
}

lassign [slack_figures max] setup_worst setup_total
lassign [slack_figures min] hold_worst hold_total
report_checks -path_delay max -group_path_count 20 -format end > $report_base.timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_base.timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_base.timing.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_base.timing.txt

set cells [llength [get_cells -hierarchical *]]
set summary [format "flat %s %s: %d cells, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %d nets without parasitics" \
    $mode $corner $cells [dict get $setup_worst inside] [dict get $setup_total inside] \
    [dict get $hold_worst inside] [dict get $hold_total inside] [llength $missing]]
set ports [format "flat %s %s, top port paths, not judged: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $mode $corner [dict get $setup_worst ports] [dict get $setup_total ports] \
    [dict get $hold_worst ports] [dict get $hold_total ports]]
set channel [open $report_base.txt w]
puts $channel $summary
puts $channel $ports
foreach driver [lrange $missing 0 19] { puts $channel "no parasitics: $driver" }
close $channel
puts $summary
puts $ports
if {[dict get $setup_worst inside] < 0 || [dict get $hold_worst inside] < 0 || [llength $missing]} { exit 1 }
