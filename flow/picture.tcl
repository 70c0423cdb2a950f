# Picture of the placed or routed level, about 800 pixels wide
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

# The supply straps on the top layers would hide the signal wires
if {$picture eq "routed"} {
    foreach layer {TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
}

set die [[ord::get_db_block] getDieArea]
set width_um [expr {double([$die dx]) / [[ord::get_db] getDbuPerMicron]}]
save_image -resolution [expr {$width_um / 800.0}] $build_dir/$picture.png
