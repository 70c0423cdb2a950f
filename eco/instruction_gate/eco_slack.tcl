# Slack on the paths that the functional patch touched, on the start layout or
# the patched one (ECO_SIDE), at the SDC's flow mode and CORE_PERIOD
source flow/common.tcl
set ::clock_tree_built 1
set layout_margins 0
set side $::env(ECO_SIDE)
source $build_dir/eco_patch.tcl

if {$side eq "start"} {
    set layout_dir $::env(FLOW_ECO_START)
} else {
    set layout_dir $build_dir
}
read_timing_views
read_db $layout_dir/final.odb
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $layout_dir/final_$corner.spef }

# The moved endpoints, and every start net that the patch's cells read
set points {}
foreach move $eco_moves {
    lassign $move instance pin
    lappend points pin "$instance/$pin"
}
set nets {}
foreach cell $eco_new_cells {
    foreach {pin net} [lindex $cell 2] {
        if {[lsearch -exact $eco_new_nets $net] < 0 && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
}
foreach net $nets { lappend points net $net }

set channel [open $::env(ECO_SLACK_OUT) w]
foreach {kind name} $points {
    if {$kind eq "pin"} {
        set option [list -to [get_pins $name]]
    } else {
        set option [list -through [get_nets $name]]
    }
    set figures {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths {*}$option -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} { error "eco slack: no $delay path [string map {- {}} [lindex $option 0]] $name" }
        lappend figures [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
    puts $channel [join [list $side $kind $name {*}$figures] \t]
}
close $channel
