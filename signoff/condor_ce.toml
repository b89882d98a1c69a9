# Condor-CE sign-off configuration
include = "signoff/condor_ce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/condor_ce/synth.v"
odb = "build/condor_ce/final.odb"
gds = "build/condor_ce/final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/condor_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/condor_ce_shift.sdc"]

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Power workload
[power]
workload = "test=workload"
mode = "func"
