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

[[mode]]
name = "capture"
sdc = ["constraints/condor_ce_7p2_capture.sdc"]

# Directed bench, as in the 125 MHz configuration
# Sign-off gives an extra bench its own defines only, not those of the design file's bench.
[[extra_bench]]
top = "condor_ce_directed_tb"
files = ["model/condor_ce_model_pkg.sv", "tb/condor_ce_directed_tb.sv"]
plusargs = ["+test=init_sweep +seed=1", "+test=abort_write +seed=2", "+test=step_boundary +seed=3",
            "+test=step_boundary +seed=4 +cfg_phase_ns=12.9", "+test=hold_boundary +seed=5",
            "+test=hold_boundary +seed=6 +cfg_phase_ns=4.6", "+test=hold_notch +seed=7", "+test=hold_enables +seed=8",
            "+test=hold_reset +seed=9", "+test=hold_registers +seed=10 +cfg_period_ns=19.4",
            "+test=squash_tail +seed=11", "+test=restart_symbol +seed=12", "+test=restart_write +seed=13"]
defines = ["CONDOR_CE_GRADE_7P2"]

# Release target: sign-off's clock skew at most 0.30 ns
[[goal]]
figure = "clock_skew_ns"
max = 0.30
