# Condor-CE sign-off configuration
include = ["signoff/condor_ce.limits.toml", "signoff/condor_ce.sources.toml", "signoff/condor_ce.common.toml"]
design = "design.json"
patience = 4

[vars]
layout = "build/condor_ce"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/condor_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/condor_ce_shift.sdc"]

