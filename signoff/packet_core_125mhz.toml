# packet_core partition: sign-off configuration of the 125 MHz grade.
# Its design description equals the 117.5 MHz grade's but for the core clock
# at 8.0 ns, so every bench, gate-level and power run goes at that period. It
# reads the same netlist and layout, and the same SDC with the core clock's
# period at 8.0 ns.
include = "signoff/packet_core_125mhz.limits.toml"
design = "designs/packet_core_125mhz.json"

[files]
synth = "build/flow/packet_core/synth.v"
def = "build/flow/packet_core/final.def"
gds = "build/flow/packet_core/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, which holds the
# shared-memory banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/packet_core.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/packet_core.sdc"]
vars = { CORE_PERIOD = "8.0" }

# Partition port budgets, derived from the top's in the specification's
# section on port budgets: 0.5 ns of top wire below the abutted MAC pins, and
# 1.0 ns of top wire on the register-to-register buses, split evenly.
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["shm_*", "evt_*", "host_*"]
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/packet_core/packet_core.lef"
built = "build/handoff/packet_core.lef"

[[rebuilt]]
committed = "views/packet_core/packet_core_slow.lib"
built = "build/handoff/packet_core_slow.lib"

[[rebuilt]]
committed = "views/packet_core/packet_core_typ.lib"
built = "build/handoff/packet_core_typ.lib"

[[rebuilt]]
committed = "views/packet_core/packet_core_fast.lib"
built = "build/handoff/packet_core_fast.lib"

[[rebuilt]]
committed = "views/packet_core/packet_core_125mhz_func.sdc"
built = "build/handoff/packet_core_125mhz_func.sdc"

[[rebuilt]]
committed = "views/packet_core/packet_core_125mhz_shift.sdc"
built = "build/handoff/packet_core_125mhz_shift.sdc"

[[rebuilt]]
committed = "views/packet_core/packet_core_pins.txt"
built = "build/handoff/packet_core_pins.txt"
