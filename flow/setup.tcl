# Technology set-up: the views that one level may use, written to views.tcl
package require json

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source flow/project.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/$level.tcl
}

proc fail {message} {
    puts stderr "Error: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing view $path" }
    return $path
}

# Design sources
set channel [open designs/$level.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
if {$top ne $level} { fail "designs/$level.json names top $top" }
set rtl_files [dict get $design files]
set include_dirs {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} { set include_dirs [dict get $design inc] }
foreach path $rtl_files { need_file $path }

# Macro list
foreach macro $macros {
    if {$macro in $withdrawn_macros} { fail "$macro is withdrawn and may not be used" }
    if {$macro ni $allowed_macros} { fail "$macro is not one of the allowed SRAMs" }
}
set macro_lefs {}
foreach macro $macros { lappend macro_lefs [need_file $sram_dir/lef/$macro.lef] }
foreach block $hardened { lappend macro_lefs [need_file $hardened_dir/$block/abstract/$block.lef] }

# A partition's views must come from its current final layout
proc recorded_layout {path} {
    set channel [open $path]
    set head [read $channel 4096]
    close $channel
    if {![regexp {layout sha256 ([0-9a-f]{64})} $head match checksum]} { fail "$path names no layout" }
    return $checksum
}
foreach block $hardened {
    set layout [need_file $hardened_dir/$block/final.def]
    set current [lindex [exec sha256sum $layout] 0]
    set views [list $hardened_dir/$block/abstract/$block.lef]
    foreach {corner cell_suffix sram_suffix} $corner_views { lappend views $hardened_dir/$block/abstract/${block}_$corner.lib }
    foreach path $views {
        if {[recorded_layout [need_file $path]] ne $current} { fail "$path was written from another layout than $layout" }
    }
}

# Layouts for the GDS, kit cells first
set gds_files [list [need_file $cell_gds]]
foreach macro $macros { lappend gds_files [need_file $sram_dir/gds/$macro.gds] }
foreach block $hardened { lappend gds_files $hardened_dir/$block/final.gds }

# Liberty by corner, kit cells first
foreach {corner cell_suffix sram_suffix} $corner_views {
    set files [list [need_file $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]]
    foreach macro $macros { lappend files [need_file $sram_dir/lib/${macro}_$sram_suffix.lib] }
    foreach block $hardened { lappend files [need_file $hardened_dir/$block/abstract/${block}_$corner.lib] }
    set lib_files($corner) $files
}

file mkdir $build_dir
set channel [open $build_dir/views.tcl.new w]
foreach name {top rtl_files include_dirs hardened macros tech_lef cell_lef macro_lefs gds_files dont_use inferred_clock_gate inferred_clock_gate_except} {
    puts $channel [list set $name [set $name]]
}
foreach corner [lsort [array names lib_files]] {
    puts $channel [list set lib_files($corner) $lib_files($corner)]
}
puts $channel [list set sdc_file constraints/$level.sdc]
close $channel
file rename -force $build_dir/views.tcl.new $build_dir/views.tcl
puts "views for $level: [llength $macro_lefs] macro views, [llength $rtl_files] sources"
