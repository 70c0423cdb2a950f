# balaguer_rte top level: sign-off configuration
include = "signoff/balaguer_rte.limits.toml"
design = "designs/balaguer_rte.json"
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
lib = { slow = "build/flow/packet_core/abstract/packet_core_slow.lib", typical = "build/flow/packet_core/abstract/packet_core_typ.lib", fast = "build/flow/packet_core/abstract/packet_core_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/balaguer_rte.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balaguer_rte.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"
