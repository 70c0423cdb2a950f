# balaguer_rte top level: sign-off configuration of the 125 MHz grade.
# Its design description equals the 117.5 MHz grade's but for the core clock
# at 8.0 ns, so every bench, gate-level and power run goes at that period. It
# reads the same netlist and layout, and the same SDC with the core clock's
# period at 8.0 ns.
include = "signoff/balaguer_rte_125mhz.limits.toml"
design = "designs/balaguer_rte_125mhz.json"
patience = 3

[files]
synth = "build/flow/balaguer_rte/synth.v"
def = "build/flow/balaguer_rte/final.def"
gds = "build/flow/balaguer_rte/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "packet_core"
lef = "build/flow/packet_core/abstract/packet_core.lef"
gds = "build/flow/packet_core/final.gds"
report = "build/signoff/packet_core_125mhz/report.json"
lib = { slow = "build/flow/packet_core/abstract/packet_core_slow.lib", typical = "build/flow/packet_core/abstract/packet_core_typ.lib", fast = "build/flow/packet_core/abstract/packet_core_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/balaguer_rte.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/balaguer_rte.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["axi_wlast", "reg_addr[1]", "reg_addr[0]", "reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]", "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]", "reg_wdata[16]", "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[13]", "reg_wdata[12]", "reg_wdata[11]", "reg_wdata[10]", "reg_wdata[9]", "reg_wdata[8]", "reg_wdata[7]", "reg_wdata[6]", "reg_wdata[5]", "reg_wdata[4]"]
reason = "the AXI slave counts burst beats itself and does not read WLAST; the register port decodes word addresses, and its registers hold at most bits 3:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_run", "u_bridge.host_up", "u_core*.host_halted", "u_reg_port.doorbell_request", "u_reg_port.run_request", "u_run_control.acknowledge", "u_run_control.run"]
reason = "single-bit levels and four-phase handshake signals, each into its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_window.acknowledge"]
stages = 3
reason = "doorbell acknowledge levels, each into a three-stage synchronizer, one stage more than core_alive's, so an acknowledge that a core reset clears never shows before the reset does"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_ar_fifo.write_gray", "u_bridge.u_aw_fifo.write_gray", "u_bridge.u_b_fifo.write_gray", "u_bridge.u_r_fifo.write_gray", "u_bridge.u_w_fifo.write_gray", "u_bridge.u_r_fifo.read_gray", "u_bridge.u_w_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit at a time"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_accept_sync.meta"]
modes = ["func"]
reason = "the core reset pin clears only the first stage of the host's core_accept copy, which two more host stages follow, so the host ports stop two or three host edges after the pin falls and their outputs still change only at host edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.settled"]
to = ["u_core_accept_sync.meta"]
stages = 3
reason = "the core domain's settled level, which core_accept waits for after a reset, enters a three-stage synchronizer whose first stage the pin also clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.synced_n", "u_host_reset.g_async_assert.u_sync.q"]
modes = ["func"]
reason = "each domain's synchronized reset is carried into the other clock by a two-stage synchronizer, for core_alive, the CORE_RESET and host reset flags"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.run_value"]
to = ["u_run_control.run"]
reason = "the run bits are held in the host domain while the four-phase run request is up, and loaded in the core domain under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_ar_fifo.storage", "u_bridge.u_aw_fifo.storage", "u_bridge.u_b_fifo.storage", "u_bridge.u_r_fifo.storage", "u_bridge.u_w_fifo.storage"]
to = ["u_bridge.u_ar_fifo.read_data", "u_bridge.u_aw_fifo.read_data", "u_bridge.u_b_fifo.read_data", "u_bridge.u_r_fifo.read_data", "u_bridge.u_w_fifo.read_data"]
reason = "FIFO words, written before the Gray write pointer moves and read under a load that the synchronized pointer qualifies"

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte.lef"
built = "build/handoff/balaguer_rte.lef"

[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte_slow.lib"
built = "build/handoff/balaguer_rte_slow.lib"

[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte_typ.lib"
built = "build/handoff/balaguer_rte_typ.lib"

[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte_fast.lib"
built = "build/handoff/balaguer_rte_fast.lib"

[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte_125mhz_func.sdc"
built = "build/handoff/balaguer_rte_125mhz_func.sdc"

[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte_125mhz_shift.sdc"
built = "build/handoff/balaguer_rte_125mhz_shift.sdc"

[[rebuilt]]
committed = "views/balaguer_rte/balaguer_rte_pins.txt"
built = "build/handoff/balaguer_rte_pins.txt"
