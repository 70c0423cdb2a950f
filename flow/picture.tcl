# Picture of the placed level
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source $build_dir/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs { read_lef $path }
read_def $build_dir/placed.def
save_image -resolution 1.0 $build_dir/placed.png
