# Condor-CE metal-only ECO trial on the 125 MHz layout
# The trial patch (tests/cases/eco_trial_125mhz.patch) keeps the function, so the grade's limits, sources, modes and
# bench stand unchanged. [frozen] compares the ECO layout with the base that the patch was applied to.
include = ["signoff/condor_ce.limits.toml", "signoff/condor_ce.sources.toml", "signoff/condor_ce.common.toml"]
design = "design.json"
patience = 4

[vars]
base = "build/condor_ce"
layout = "build/condor_ce_eco"

[files]
synth = "$base/synth.v"
odb = "$layout/eco.odb"
gds = "$layout/eco.gds"

# Modes, functional first, as the grade's own configuration
[[mode]]
name = "func"
sdc = ["constraints/condor_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/condor_ce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/condor_ce_capture.sdc"]

# Directed bench, as the grade's own configuration
[[extra_bench]]
top = "condor_ce_directed_tb"
files = ["model/condor_ce_model_pkg.sv", "tb/condor_ce_directed_tb.sv"]
plusargs = ["+test=init_sweep +seed=1", "+test=abort_write +seed=2", "+test=step_boundary +seed=3",
            "+test=step_boundary +seed=4 +cfg_phase_ns=12.9"]

# A metal-only change: the base layers, pins and outline stay, and so do the grid (TopMetal1, TopVia1) and Metal5
# with Via4, since the patch routes on Metal1 to Metal4
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopMetal1", "TopVia1", "Metal5", "Via4"]
