# Parasitics of a routed stage at each timing corner, read from its DEF
set build_dir $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
source flow/project.tcl
source $build_dir/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs { read_lef $path }
read_def $build_dir/$stage.def

# Via resistances are the technology LEF's, as read above
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${stage}_nominal.spef

dict for {corner factor} $rc_corner_capacitance {
    exec $::env(PYTHON) flow/spef_corner.py --factor $factor --corner $corner \
        $build_dir/${stage}_nominal.spef $build_dir/${stage}_$corner.spef
}
