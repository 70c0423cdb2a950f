# Final views of the routed level
source flow/common.tcl
set ::clock_tree_built 1
set layout_margins 0
load_stage eco_electrical

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Views that the GDS is streamed from, one kind and path a line
set channel [open $build_dir/final_views.txt w]
puts $channel "top $top"
puts $channel "tech $klayout_tech"
puts $channel "def $build_dir/final.def"
foreach path [concat [list $tech_lef $cell_lef] $macro_lefs] { puts $channel "lef $path" }
foreach path $gds_files { puts $channel "gds $path" }
close $channel
