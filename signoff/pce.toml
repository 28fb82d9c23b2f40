# Base revision of the phase-coherence engine
include = "signoff/pce.limits.toml"
design = "design.json"

# Flow build folder (-D flow=build/NAME judges another run)
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/pce/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/pce/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/pce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
