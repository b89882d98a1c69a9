# Condor-CE

Condor-CE is the decision-feedback channel estimator of an IEEE 1901
wavelet-OFDM powerline modem. For each of the 512 subbands of a symbol it
predicts the received sample from a gain and eight leakage coefficients,
takes the error and refines all nine coefficients by one LMS step, one
subband per cycle of the 125 MHz `core_clk`. The refined set leaves on a
224-bit stream toward the equalizer. The block is hardened flat on IHP SG13G2
with seven 512x32 coefficient macros and one 512x16 decision macro.

![Layout](runs/layout.png)

## Status

The full-size design is signed off. `make signoff` on a clean checkout of
commit 43671ea rebuilt every stage to GDS in 46 minutes at 8 threads, passed
the own checks (scan shift through all eight chains, four-state reset
simulation, insertion delay) and gave SIGNOFF PASS in both modes (`func`,
`shift`) at the slow, typical and fast corners, with the same figures as the
second sign-off run (`runs/signoff_second.rst`).
The RTL is frozen at commit 7e3e8c5. The kit's extra DRC rules were run on
the first routed database and passed; the passing run leaves them to release
runs. The outline is frozen at core 2,370.24 x 1,580.04 um and die
2,390.40 x 1,602.72 um, which the frozen RTL fills to 46.1% at the floorplan
stage (`doc/floorplan.rst` gives the derivation).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock period, `core_clk` | 8.0 ns | setup slack +0.497 ns at the slow corner | make signoff, 43671ea |
| Clock period, `cfg_clk` | 20 ns | met in the same run | make signoff, 43671ea |
| Hold, 50 ps uncertainty, fast corner | slack >= 0 | +0.059 ns | make signoff, 43671ea |
| Setup uncertainty 0.25 ns, 5% OCV | applied | in the SDC, checked by `sdc` | make signoff, 43671ea |
| West input delay | 3.6 ns | met, port skew 0.119 ns | make signoff, 43671ea |
| East output delay | 4.4 ns | met | make signoff, 43671ea |
| Register port on `cfg_clk` | 8 ns | met | make signoff, 43671ea |
| Clock insertion at every flop and macro pin | <= 2.7 ns | 2.27 ns worst flop, macros 0.95 to 0.99 ns (estimate on the flow's extraction) | `make insertion`, 43671ea |
| Decision in to coefficients out | <= 13 cycles, fixed | 10 cycles for every subband | bench, `bench_latency_cycles` |
| Symbol of back-to-back beats | 512 cycles | 512 | bench, `bench_symbol_cycles` |
| Static IR drop per rail | <= 3% | 0.31% (3.75 mV) at 90.0 mW, of which 40.7 mW in the macros (estimate) | make signoff, 43671ea |
| Cells | about 31,000 | 29,858 logic cells, 41,873 placed with ties and buffers | make signoff, 43671ea |
| Coverage | 90% lines and branches | 100% and 100% | make signoff, 43671ea |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | make signoff, 43671ea |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | make signoff, 43671ea |

Figures marked "estimate" rest on the flow's own extraction or on the kit's
SRAM Liberty, whose macro power is a typical table and not an extracted
view. No check is open, so there is no `signoff/pending`.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the sign-off
tool `signoff`, which judges what the flow builds. Make `build` a link to a
folder outside the checkout if you want results to survive a clean clone.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage under `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, the floorplan and scan target check with its self-test |
| `tb/run.sh [NAME]` | builds the testbench with Verilator and runs every bench run, or those matching NAME |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and scan stitching |
| `make final` | clock tree, routing, fill, final database, netlist, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC |
| `make own-checks` | scan shift through every chain, four-state reset simulation, insertion delay |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/condor_ce.toml` and the own checks |

Each flow stage saves a checkpoint under `build/condor_ce/` and is redone
only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs of the own checks, including the bad inputs that they must reject |
