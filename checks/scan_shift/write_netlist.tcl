# CHECK_DB names the layout database and CHECK_NETLIST the Verilog to write.
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DB)]
source flow/project.tcl
read_db $::env(CHECK_DB)
write_verilog -remove_cells $fill_cells $::env(CHECK_NETLIST)
