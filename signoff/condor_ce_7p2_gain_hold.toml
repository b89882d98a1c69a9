# Condor-CE gain hold, metal-only ECO on the 7.2 ns grade's release 1.5 base
# The patched copy of the sources (make gain-hold-sources) is the design and its synthesis the reference of equiv.
# [frozen] compares the ECO layout with the base that the edits were applied to.
include = ["signoff/condor_ce_7p2.limits.toml", "signoff/condor_ce.sources.toml", "signoff/condor_ce.common.toml"]
design = "eco/design_7p2_gain_hold.json"
patience = 4

[vars]
base = "build/condor_ce_7p2"
layout = "build/condor_ce_7p2_gain_hold"

[files]
synth = "build/gain_hold/synth_7p2/synth.v"
odb = "$layout/eco.odb"
gds = "$layout/eco.gds"

# Modes, functional first, as the grade's own configuration
[[mode]]
name = "func"
sdc = ["constraints/condor_ce_7p2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/condor_ce_7p2_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/condor_ce_7p2_capture.sdc"]

# Directed bench of the patched copy, with the gain hold's cases
[[extra_bench]]
top = "condor_ce_directed_tb"
files = ["build/gain_hold/model/condor_ce_model_pkg.sv", "build/gain_hold/tb/condor_ce_directed_tb.sv"]
plusargs = ["+test=init_sweep +seed=1", "+test=abort_write +seed=2", "+test=step_boundary +seed=3",
            "+test=step_boundary +seed=4 +cfg_phase_ns=12.9", "+test=hold_boundary +seed=5",
            "+test=hold_boundary +seed=6 +cfg_phase_ns=4.6", "+test=hold_notch +seed=7", "+test=hold_enables +seed=8",
            "+test=hold_reset +seed=9", "+test=hold_registers +seed=10 +cfg_period_ns=19.4"]
defines = ["CONDOR_CE_GRADE_7P2"]

# A metal-only change: the base layers, pins and outline stay, and so do the grid (TopMetal1, TopVia1) and Metal5
# with Via4, since the edits route on Metal1 to Metal4
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopMetal1", "TopVia1", "Metal5", "Via4"]
