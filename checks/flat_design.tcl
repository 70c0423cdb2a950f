# Both levels linked flat, with sign-off's netlists, parasitics and constraints
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(CHECK_REPORTS)
file mkdir $report_dir
set report_base $report_dir/${mode}_$corner
file delete $report_base.txt

proc fail_check {reason} {
    set line "flat $::mode $::corner: FAIL, $reason"
    set channel [open $::report_base.txt w]
    puts $channel $line
    close $channel
    puts $line
    exit 1
}

# Sign-off's netlist and parasitics of each level
# Sign-off names its SPEF files by the full corner (slow_1p08V_125C), so
# exactly one file must start with the corner's short name.
proc signoff_file {out pattern} {
    set found [glob -nocomplain -types f -directory $out $pattern]
    if {[llength $found] == 0} { fail_check "no $out/$pattern" }
    if {[llength $found] > 1} { fail_check "several $out/$pattern: $found" }
    if {[file size [lindex $found 0]] == 0} { fail_check "empty [lindex $found 0]" }
    lindex $found 0
}
set top_netlist [signoff_file $::env(FLAT_TOP_OUT) layout/final.v]
set partition_netlist [signoff_file $::env(FLAT_PARTITION_OUT) layout/final.v]
set top_spef [signoff_file $::env(FLAT_TOP_OUT) parasitics/${corner}_*.spef]
set partition_spef [signoff_file $::env(FLAT_PARTITION_OUT) parasitics/${corner}_*.spef]
set sdc $::env(CHECK_SDC)
if {![file isfile $sdc]} { fail_check "no $sdc" }
set partition [lindex $hardened 0]

# Sign-off's out folders against the layouts given here
# Each report.json maps the inputs that sign-off read, by path from the
# checkout, to their sha256. The map must hold only such pairs, so that
# nothing in it goes unread.
proc sha256 {path} {
    if {![file isfile $path] || ![file size $path]} { fail_check "missing or empty $path" }
    lindex [exec sha256sum $path] 0
}

proc signoff_inputs {out} {
    set path $out/report.json
    if {![file isfile $path] || ![file size $path]} { fail_check "no $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set maps [regexp -all -inline {"inputs"\s*:\s*\{([^{}]*)\}} $text]
    if {[llength $maps] != 2} { fail_check "no single inputs map in $path" }
    set body [lindex $maps 1]
    set pair {"([^"\\]+)"\s*:\s*"([0-9a-f]{64})"}
    set inputs [dict create]
    foreach {match name sum} [regexp -all -inline $pair $body] { dict set inputs $name $sum }
    regsub -all $pair $body {} rest
    if {[string trim $rest " \t\r\n,"] ne ""} { fail_check "unparsed inputs map in $path" }
    return $inputs
}

set flow_root [file dirname $build_dir]
set expected [list $::env(FLAT_PARTITION_OUT) build/flow/$partition/final.def $flow_root/$partition/final.def \
                  $::env(FLAT_TOP_OUT) build/flow/$top/final.def $flow_root/$top/final.def]
set abstract_views [lsearch -all -inline -glob [dict keys [signoff_inputs $::env(FLAT_TOP_OUT)]] build/flow/$partition/abstract/*]
if {![llength $abstract_views]} { fail_check "$::env(FLAT_TOP_OUT)/report.json lists no abstract of $partition" }
foreach name $abstract_views {
    lappend expected $::env(FLAT_TOP_OUT) $name $flow_root/$partition/abstract/[file tail $name]
}
foreach {out name path} $expected {
    set inputs [signoff_inputs $out]
    if {![dict exists $inputs $name]} { fail_check "$out/report.json lists no $name" }
    if {[dict get $inputs $name] ne [sha256 $path]} { fail_check "$out was signed off on another $name than $path" }
}

# Partition views
set views [interp create]
$views eval [list source [file dirname $build_dir]/$partition/views.tcl]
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
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top

# Parasitics of both levels
proc read_parasitics {} {
    read_spef $::top_spef
    foreach instance $::partition_order {
        read_spef -path $instance $::partition_spef
    }
}
read_parasitics

# Sign-off's constraints for the mode, clocks propagated
# The parasitics are read again after the SDC. Once the SDC has asked for
# clock arrivals (port budgets), the timer keeps each net's reduced model,
# and a later set_load only reaches the delays through a fresh read.
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics
