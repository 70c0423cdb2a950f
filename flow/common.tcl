# Set-up shared by the place-and-route stage scripts

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source flow/project.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/$level.tcl
}
source $build_dir/views.tcl
file mkdir $build_dir/reports
set layout_margins 1

proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOK_DIR)]} return
    set path $::env(FLOW_HOOK_DIR)/$name.tcl
    if {[file exists $path]} { uplevel #0 [list source $path] }
}
run_hook session

proc read_timing_views {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach path $::lib_files($corner) { read_liberty -corner $corner $path }
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use
    # Hold margin into the SRAMs, as uncertainty at their clock pins once
    # the tree is built; the final reports go by the SDC alone
    if {[info exists ::clock_tree_built] && $::clock_tree_built && $::layout_margins} {
        set memories [get_cells -quiet -hierarchical -filter is_memory]
        if {[llength $memories]} {
            set_clock_uncertainty -hold $::sram_hold_uncertainty \
                [get_pins -of_objects $memories -filter is_register_clock]
        }
    }
    run_hook constraints
}

# A routed stage's parasitics are read before the constraints, since the
# port budgets take their reference register from the clock arrivals at that
# time, and again after them, since set_load reaches the delays only through
# a fresh read.
proc load_stage {stage {corners {slow fast}} {parasitics ""}} {
    read_timing_views $corners
    read_db $::build_dir/$stage.odb
    if {$parasitics ne ""} { read_corner_parasitics $parasitics $corners }
    read_constraints
    if {$parasitics ne ""} { read_corner_parasitics $parasitics $corners }
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

# Parasitics of a routed stage, each corner from its own file
proc read_corner_parasitics {stage {corners {slow fast}}} {
    foreach corner $corners {
        read_spef -corner $corner $::build_dir/${stage}_$corner.spef
    }
}

# A view written from the final layout names that layout by its DEF's checksum
proc layout_checksum {} {
    lindex [exec sha256sum $::build_dir/final.def] 0
}

# The checksum goes in as the second line, below the generator's
proc mark_layout {path opening {closing ""}} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set first [string first \n $text]
    set channel [open $path w]
    puts $channel [string range $text 0 $first-1]
    puts $channel [string trimright "$opening layout sha256 [layout_checksum] $closing"]
    puts -nonewline $channel [string range $text $first+1 end]
    close $channel
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db] getDbuPerMicron])}
}

# Setup at the slow corner and hold at the fast one
proc report_timing_summary {stage {parasitics -placement}} {
    set path $::build_dir/reports/${stage}_timing.txt
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    report_worst_slack -max -digits 3 > $path
    report_tns -max -digits 3 >> $path
    report_worst_slack -min -digits 3 >> $path
    report_tns -min -digits 3 >> $path
    report_checks -path_delay max -corner slow -group_count 10 -format end >> $path
    report_checks -path_delay min -corner fast -group_count 10 -format end >> $path
    report_checks -path_delay max -corner slow -group_count 10 -fields {slew cap fanout} -digits 3 >> $path
    report_checks -path_delay min -corner fast -group_count 10 -fields {slew cap fanout} -digits 3 >> $path
    set channel [open $path]
    puts [join [regexp -all -inline -line {^(?:worst slack|tns) .*$} [read $channel]] \n]
    close $channel
}

# Instances of one kept module, by the name that synthesis gave them.
# A module with parameters is written once for each set of values, with a
# suffix (sync_cell__0ac67532), so the suffix is allowed.
proc wrapper_instances {module} {
    set found {}
    set channel [open $::build_dir/synth.v]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line "^\\s*$module\(?:__\\w+\)?\\s+(\\S+)\\s*\\(" $text] {
        lappend found [string trimleft $name \\]
    }
    return $found
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Source port of a clock pin, followed back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [plain_name [$bterm getName]] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set next NULL
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getName] in {CLK A}} { set next $input }
        }
        if {$next eq "NULL"} return
        set net [$next getNet]
    }
}

# Clock arrivals at the registers and at the macros' clock pins, the latest
# over the loaded corners. A partition's own insertion delay, which its view
# holds, comes on top of the arrival at its pin.
proc report_clock_arrivals {path} {
    set channel [open $path w]
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [get_pins -quiet -hierarchical -filter is_register_clock] {
            set clocks [get_property $pin clocks]
            if {![llength $clocks] || [get_name [lindex $clocks 0]] ne [get_name $clock]} continue
            set instance [get_property $pin instance]
            set cell [get_property $instance ref_name]
            set arrival [get_property $pin arrival_max_rise]
            if {[get_property $instance is_memory] || $cell in $::hardened} {
                puts $channel [format "%s %s %s: %.3f ns" [get_name $clock] $cell [get_full_name $pin] $arrival]
            } else {
                lappend arrivals $arrival
            }
        }
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        if {!$count} continue
        puts $channel [format "%s registers %d: %.3f min, %.3f median, %.3f max ns" [get_name $clock] $count \
            [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
    }
    close $channel
}
