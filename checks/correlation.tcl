# The flow's final timing beside sign-off's, one mode and corner: the worst
# slack and the ten worst endpoints of each, path by path
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(SIGNOFF_OUT)
set report_dir $::env(CHECK_REPORTS)
set limit 0.010
file mkdir $report_dir
set report_path $report_dir/${level}_${mode}_$corner.txt
file delete $report_path
set lines {}

proc fail_check {reason} {
    set channel [open $::report_path w]
    puts $channel "correlation $::level $::mode $::corner: FAIL, $reason"
    close $channel
    puts "correlation $::level $::mode $::corner: FAIL, $reason"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail_check "missing or empty $path" }
    return $path
}

# Sign-off's out folder must be of this layout
set layout [need_file $build_dir/final.def]
set checksum [lindex [exec sha256sum $layout] 0]
set channel [open [need_file $out/report.json]]
set report [read $channel]
close $channel
set key [string map {"." "\\."} "build/flow/$level/final.def"]
if {![regexp "\"$key\": \"(\[0-9a-f\]{64})\"" $report match recorded]} { fail_check "$out/report.json lists no $level layout" }
if {$recorded ne $checksum} { fail_check "$out was made from another layout than $layout" }

# Sign-off's worst slack and reported endpoints for this mode and corner
set side [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$side eq "setup" ? "max" : "min"}]
set folders [glob -nocomplain -types d $out/timing/$mode/${corner}_*]
if {[llength $folders] != 1} { fail_check "no single $out/timing/$mode/${corner}_* folder" }
set folder [lindex $folders 0]
set full_corner [file tail $folder]
if {![regexp "\"${side}_slack_${mode}_${full_corner}_ns\": (-?\[0-9.e+-\]+)" $report match signoff_worst]} {
    fail_check "$out/report.json has no ${side} slack for $mode $full_corner"
}
set channel [open [need_file $folder/$side.rpt]]
set text [read $channel]
close $channel
set signoff_ends {}
foreach path [lrange [regexp -all -inline -indices {Startpoint:} $text] 0 end] {
    set start [lindex $path 0]
    set next [string first "Startpoint:" $text [expr {$start + 1}]]
    if {$next < 0} { set next [string length $text] }
    set body [string range $text $start [expr {$next - 1}]]
    if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $body match slack]} { fail_check "a path of $folder/$side.rpt has no slack" }
    set arrival [string first "data arrival time" $body]
    set pin ""
    foreach row [split [string range $body 0 $arrival] \n] {
        if {[regexp {[\^v] (\S+) \(\S+\)\s*$} $row match name]} { set pin $name }
    }
    if {$pin eq ""} { fail_check "a path of $folder/$side.rpt names no endpoint pin" }
    if {![dict exists $signoff_ends $pin]} { dict set signoff_ends $pin $slack }
}
if {![dict size $signoff_ends]} { fail_check "$folder/$side.rpt holds no path" }

# Sign-off reports a few paths of each group, and its ten worst of those count
set worst_reported {}
foreach {name slack} [lrange [lsort -real -stride 2 -index 1 $signoff_ends] 0 19] { dict set worst_reported $name $slack }
set signoff_ends $worst_reported

# The flow's layout, its own parasitics and sign-off's constraints
set ::clock_tree_built 1
set layout_margins 0
need_file $build_dir/final_$corner.spef
load_stage final [list $corner] final

proc endpoint_slack {name} {
    set objects [get_pins -quiet $name]
    if {![llength $objects]} { set objects [get_ports -quiet $name] }
    if {![llength $objects]} { fail_check "no pin or port $name" }
    get_property [lindex $objects 0] slack_$::delay
}

proc worst_ends {count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $::delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [$path_end pin]]
        if {![dict exists $ends $name]} { dict set ends $name [get_property $path_end slack] }
    }
    lrange $ends 0 [expr {2 * $count - 1}]
}


# Each endpoint on the flow's parasitics, then on sign-off's
set flow_worst [sta::worst_slack -$delay]
set names [dict keys [worst_ends 10]]
foreach name [dict keys $signoff_ends] {
    if {$name ni $names} { lappend names $name }
}
set flow_slack {}
foreach name $names { dict set flow_slack $name [endpoint_slack $name] }

read_spef [need_file [lindex [glob -nocomplain $out/parasitics/${full_corner}.spef] 0]]
set parasitics_worst [sta::worst_slack -$delay]
set signoff_slack {}
foreach name $names { dict set signoff_slack $name [endpoint_slack $name] }

# Table, worst difference first
# At an output port the budget counts from a reference register. The
# router's timer takes that register's early clock arrival with credit for
# the clock path it shares with the launch, and sign-off its late arrival
# without credit, so the flow reads such a port up to some 40 ps worse. A
# difference of that sign at an output is listed as explained; any other
# over the limit fails.
proc show {value} { format %.4f $value }
set failures 0
set explained 0
set table {}
foreach name $names {
    set flow [dict get $flow_slack $name]
    set reference [expr {[dict exists $signoff_ends $name] ? [dict get $signoff_ends $name] : [dict get $signoff_slack $name]}]
    set source [expr {[dict exists $signoff_ends $name] ? "report" : "parasitics"}]
    set difference [expr {$flow - $reference}]
    set note ""
    if {abs($difference) > $limit} {
        set port [get_ports -quiet $name]
        if {$difference < 0 && [llength $port] && [get_property $port direction] eq "output"} {
            set note "output budget"
            incr explained
        } else {
            set note FAIL
            incr failures
        }
    }
    lappend table [list $name [show $flow] [show $reference] $source [format %+.4f $difference] $note]
}
set table [lsort -real -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index 4 $table]
if {abs($flow_worst - $signoff_worst) > $limit} { incr failures }
set verdict [expr {$failures ? "FAIL, $failures figures differ by more than [expr {$limit * 1000}] ps" : "PASS"}]
if {$explained} { append verdict ", $explained output [expr {$explained > 1 ? "ports" : "port"}] read worse by the budget's reference" }

set channel [open $report_path.new w]
puts $channel "# $level $mode $corner ($full_corner): $side slack, flow's extraction against sign-off's"
puts $channel [format "worst: flow %.4f, sign-off %.4f, difference %+.4f ns (on sign-off's parasitics here %.4f)" \
    $flow_worst $signoff_worst [expr {$flow_worst - $signoff_worst}] $parasitics_worst]
puts $channel [format "%-70s %9s %9s %-10s %9s  %s" endpoint flow sign-off from difference note]
foreach row $table { puts $channel [string trimright [format "%-70s %9s %9s %-10s %9s  %s" {*}$row]] }
puts $channel "correlation $level $mode $corner: [llength $names] endpoints, $verdict"
close $channel
file rename -force $report_path.new $report_path
puts "correlation $level $mode $corner: [llength $names] endpoints, $verdict"
exit [expr {$failures ? 1 : 0}]
