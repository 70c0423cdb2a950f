rtl/core_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/core_decode.sv
rtl/core_regfile.sv
rtl/core_alu.sv
rtl/core_bitfield.sv
rtl/core_branch.sv
rtl/core_execute.sv
rtl/core_hazard.sv
rtl/core_load_align.sv
rtl/core_lsu.sv
rtl/core_shm_queue.sv
rtl/core_event_unit.sv
rtl/core_csr.sv
rtl/core_mac_port.sv
rtl/core_host_port.sv
rtl/core_fetch.sv
rtl/packet_core.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_512x64.sv
rtl/shm_crossbar.sv
rtl/reg_window.sv
rtl/cycle_timer.sv
rtl/event_router.sv
rtl/async_fifo.sv
rtl/host_engine.sv
rtl/axi_bridge.sv
rtl/axi_slave.sv
rtl/reg_port.sv
rtl/run_control.sv
rtl/balaguer_rte.sv
