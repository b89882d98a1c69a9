# Condor-CE 7.2 ns grade sign-off configuration
include = ["signoff/condor_ce_7p2.limits.toml", "signoff/condor_ce.sources.toml", "signoff/condor_ce.common.toml"]
design = "design_7p2.json"
patience = 4

[vars]
layout = "build/condor_ce_7p2"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/condor_ce_7p2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/condor_ce_7p2_shift.sdc"]

