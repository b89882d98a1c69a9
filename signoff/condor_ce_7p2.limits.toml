# Condor-CE 7.2 ns grade sign-off limits, from the Condor-CE block implementation specification and its speed grade section
kind = "block"
kit = "ihp-sg13g2"

# Scope: about 31,000 cells (estimate); the ceiling is twice that
cells = 62000

[limits]
# Targets: static IR drop at most 3% per rail
ir_drop_pct = 3

[routing]
# Clocks, modes, floorplan: signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings and asynchronous inputs are bounded by one core_clk period of the grade
max_delay_ns = 7.2

# Speed grade: core_clk 7.2 ns, with the targets' 0.25 ns setup and 50 ps hold uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2
uncertainty_ns = [0.05, 0.25]

# Targets: cfg_clk 20 ns, asynchronous to core_clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Clocks, modes, floorplan: scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clocks, modes, floorplan: full scan; its capture cycle runs at the scan clock, 25 MHz
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Targets: west input delay 3.6 ns
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# Targets: east output delay 4.4 ns
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.4]

# Targets: register port 8 ns on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan shift ports: 40% of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Function: one subband per cycle, a symbol's 512 beats in 512 cycles
[[goal]]
figure = "bench_symbol_cycles"
min = 512
max = 512

# Targets: decision in to coefficients out at most 13 cycles, fixed; the specification fixes
# the 7.2 ns grade at 11 cycles, which chip integration relies on
[[goal]]
figure = "bench_latency_cycles"
min = 11
max = 11

# Speed grade: the frozen outline of the 125 MHz grade, kept so that the grade fits its slot
# (die 2,390.40 x 1,602.72 um)
[[goal]]
figure = "die_area_um2"
max = 3831500
