# Picture of the placed or routed level, about 800 pixels on its longer side
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set picture $::env(FLOW_PICTURE)
source $build_dir/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs { read_lef $path }
if {$picture eq "routed"} {
    read_def $build_dir/final.def
} else {
    read_def $build_dir/placed.def
}

# The supply grid and the fill would hide
# the cells and signal wires
set options {}
if {$picture eq "routed"} {
    foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
        lappend options -display_option [list $control false]
    }
}

set die [[ord::get_db_block] getDieArea]
set side_um [expr {double(max([$die dx], [$die dy])) / [[ord::get_db] getDbuPerMicron]}]
save_image -resolution [expr {$side_um / 800.0}] {*}$options $build_dir/$picture.png
