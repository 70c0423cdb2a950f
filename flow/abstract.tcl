# Views of the placed partition for the top: the LEF, or one corner's timing
source flow/common.tcl
set view $::env(FLOW_VIEW)
file mkdir $build_dir/abstract

if {$view eq "lef"} {
    load_stage place_detail slow
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$top.lef
} else {
    # One corner per session: with several loaded, every view would get the
    # slow corner's clock-to-output, which hides hold at the top.
    load_stage place_detail [list $view]
    estimate_parasitics -placement
    write_timing_model -corner $view -library_name ${top}_$view $build_dir/abstract/${top}_$view.lib
}
