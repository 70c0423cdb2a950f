# Global placement
source flow/common.tcl
load_stage pdn

run_hook place_global
global_placement -timing_driven -density $place_density

report_timing_summary place_global
save_stage place_global
