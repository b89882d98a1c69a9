# Condor-CE

Condor-CE is the decision-feedback channel estimator of an IEEE 1901
wavelet-OFDM powerline modem. For each of the 512 subbands of a symbol it
predicts the received sample from a gain and eight leakage coefficients,
takes the error and refines all nine coefficients by one LMS step, one
subband per cycle of `core_clk`, which runs at 125 MHz or, in the 7.2 ns
grade, at 138.9 MHz. The refined set leaves on a
224-bit stream toward the equalizer. The block is hardened flat on IHP SG13G2
with seven 512x32 coefficient macros and one 512x16 decision macro.

![Layout of the 125 MHz grade](runs/layout.png)

## Status

Release 1.2 holds two speed grades of the block, each signed off by its own
configuration. From a clean checkout of commit 377d71a, with `build/` empty,
`make signoff` rebuilt both grades side by side to GDS, wrote their views,
passed the own checks and gave SIGNOFF PASS for each, and
`signoff run ... --release` gave SIGNOFF PASS with nothing open for each
(`runs/release_1.2.rst`). The last step of that `make signoff`, the
125 MHz grade's integration tables, stopped on the constraints' new period
variable. The generator was fixed in 489624f and the tables written from the
same build; a whole `make signoff` of 489624f was not run.

| Grade | Configuration | `core_clk` | Latency | Verdict |
|---|---|---|---|---|
| 125 MHz | `signoff/condor_ce.toml` | 8.0 ns | 10 cycles | SIGNOFF PASS, release 1.2, 377d71a |
| 7.2 ns | `signoff/condor_ce_7p2.toml` | 7.2 ns (138.9 MHz) | 11 cycles | SIGNOFF PASS, release 1.2, 377d71a |

The 125 MHz grade is release 1.1's design. Its synthesized netlist equals
release 1.1's byte for byte (`make compare-release`, run by `make signoff`),
and its layout and figures equal release 1.1's. The outline is frozen at core
2,370.24 x 1,580.04 um and die 2,390.40 x 1,602.72 um (3,831,142 um2 against
the goal of at most 3,831,500 um2) for both grades (`doc/floorplan.rst`).

| Target (specification) | Limit | 125 MHz grade | 7.2 ns grade |
|---|---|---|---|
| Clock period, `core_clk`, slow corner, 5% OCV, 0.25 ns uncertainty | 8.0 ns / 7.2 ns, TNS 0 | setup +0.515 ns | setup +0.497 ns |
| Clock period, `cfg_clk`; scan shift | 20 ns; 40 ns | met; worst +2.120 ns | met; worst +1.624 ns |
| Hold, 50 ps uncertainty, fast corner, both modes | slack >= 0 | +0.071 ns | +0.071 ns |
| West input delay | 3.6 ns | worst +0.515 ns, port skew 0.070 ns | worst +1.826 ns, port skew 0.071 ns |
| East output delay | 4.4 ns | worst +1.352 ns | worst +0.785 ns |
| Register port on `cfg_clk` | 8 ns | met | met |
| Crossing bound | one `core_clk` period | 8.0 ns | 7.2 ns |
| Clock insertion at every flop and macro pin, sign-off extraction, slow corner | <= 2.7 ns | 2.158 ns worst flop, macros 0.944 to 0.987 ns | 2.190 ns worst flop, macros 0.959 to 1.003 ns |
| Decision in to coefficients out | <= 13 cycles, fixed, per grade | 10 cycles for every subband | 11 cycles for every subband |
| Throughput | 512 beats in 512 cycles | 512 | 512 |
| Static IR drop per rail | <= 3% | 0.07% (0.79 mV) at 89.1 mW | 0.09% (1.08 mV) at 99.4 mW |
| Power on the sustained workload (estimate) | | 89.1 mW, of which 40.7 mW in the macros | 99.4 mW, of which 45.3 mW in the macros |
| Cells | about 31,000 plus the grade's stages | 29,858 logic cells, 37,466 placed | 28,224 logic cells, 35,449 placed |
| Cell area, utilization | | 651,751 um2, 47.9% | 641,307 um2, 47.6% |
| Coverage | 90% lines and branches | 97.6% and 96.1% | 97.7% and 96.2% |
| Mutants | 26 of 30, 14 of 20, one in every added stage | 30 of 30, 20 of 20 | 30 of 30, 20 of 20; `make grade-mutants` 7 of 7 |
| DRC, LVS | clean | 0 markers with the full deck, LVS clean | 0 markers with the full deck, LVS clean |

Every figure in the table is from the release 1.2 run on 377d71a. Figures
marked "estimate" rest on the kit's SRAM Liberty, whose macro power is a
typical table, and on activity from a simulation without cell delays. No
check is open, so there is no `signoff/pending`. The known weaknesses of the
block, its checks and its flow are listed, each with its reason and what
would close it, in `doc/weaknesses.rst`.

![Layout of the 7.2 ns grade](runs/layout_7p2.png)

## Release 1.2

Release 1.2 adds the 7.2 ns grade beside the 125 MHz grade, in the same
outline with the same pins, macros, macro places and power grid, so that it
drops into the chip's slot of the 125 MHz block. `runs/speed_grade_7p2.rst`
gives the trial on release 1.1's layout, the causes and the changes, and
`runs/release_1.2.rst` the release run. Findings SG-1 to SG-7 are in
`doc/design_review.rst`.

- The grade registers the beat at the west edge (`rtl/condor_ce_input_stage.sv`)
  before the aligner judges it. Timed at 7.2 ns, release 1.1 failed 38
  endpoints behind `in_index` (-0.285 ns), because the order check ran within
  the 3.6 ns input delay. The stage adds one cycle, so the latency is 11.
- The update's shift by the class exponent moves from stage 6 to stage 7
  (`rtl/condor_ce_update_7p2.sv`), which cleared the 23 failing update
  endpoints (-0.181 ns) without a cycle.
- The grade's sources replace the top and the update and add the input
  stage, in `design_7p2.json` only. The 125 MHz grade's files are unchanged.
- The constraints of both grades come from the same SDC, with the grade's
  period set by `constraints/condor_ce_7p2_*.sdc`. The grade is synthesized
  with the Liberty of its layout and sign-off.
- `make signoff` builds both grades side by side and adds the comparison of
  the 125 MHz netlist with release 1.1's, the comparison of each grade's
  measured latency with the specification's table, and the grade's own
  mutants in the added stages.

## Release 1.1

Release 1.1 is the layout that commit c98013d builds, from the RTL and the
netlist of release 1.0. It answers the review of release 1.0 (findings RR-1
to RR-6 in `doc/design_review.rst`), and `runs/release_1.1.rst` gives the
causes, the figures before and after and what was not run.

- Tie cells are shared. `flow/share_ties.tcl` drives up to eight loads (the
  Liberty fanout limit) within 40 um from one tie cell, and macro pins in
  runs along their edge: 966 ties in place of 5,522, 7,011 um2 in place of
  40,076.
- Bank 0's registers sit at its pins. The global placer takes the centre of
  a quarter-turned macro as if it were not turned and saw bank 0's pins
  232 um off, so its read registers sat 385 um away behind 54 repeaters and
  three write inputs broke the slew limit. Flops on two-pin nets with such a
  macro are now held at their pins during global placement.
- The post-route ECO sizes to a setup margin of 0.55 ns, because its sizing
  reads 0.03 to 0.07 ns better than the extraction after it.
- The abstract's obstructions are cut back from every pin, and `make
  views-readback` builds the chip's TopMetal2 feed with pdngen and routes to
  every signal pin around the abstract (`doc/integration.rst`).
- Clock insertion is measured on the sign-off run's database and parasitics
  at both corners (`make insertion-signoff`). The flow's figure stays as the
  stage estimate, 0.058 ns under the sign-off one.
- Every Verilator build passes `--assert`, and the port assertion is shown
  firing in a `tb/run.sh` build (`make start-state`).
- `make cell-classes` tabulates the placed cells by class, and `make records`
  writes `doc/cell_class_table.rst` against release 1.0.

Cell area fell by 36,841 um2 (5.4%) to 651,751 um2, setup slack rose from
+0.503 to +0.515 ns and hold from +0.068 to +0.071 ns.

Its figures, from the release 1.1 run on c98013d:

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock period, `core_clk` | 8.0 ns | setup slack +0.515 ns at the slow corner, TNS 0 | release 1.1, c98013d |
| Clock period, `cfg_clk` | 20 ns | met in the same run | release 1.1, c98013d |
| Hold, 50 ps uncertainty, fast corner | slack >= 0 | +0.071 ns in `func` and `shift` | release 1.1, c98013d |
| Setup uncertainty 0.25 ns, 5% OCV | applied | in the SDC, checked by `sdc` | release 1.1, c98013d |
| West input delay | 3.6 ns | met, worst +0.515 ns, port skew 0.070 ns | release 1.1, c98013d |
| East output delay | 4.4 ns | met, worst +1.352 ns | release 1.1, c98013d |
| Register port on `cfg_clk` | 8 ns | met | release 1.1, c98013d |
| Clock insertion at every flop and macro pin | <= 2.7 ns | 2.158 ns worst flop, macros 0.944 to 0.987 ns, on the sign-off run's slow-corner parasitics (fast corner 0.979 ns); the flow's estimate reads 2.100 ns | `make insertion-signoff`, release 1.1, c98013d |
| Decision in to coefficients out | <= 13 cycles, fixed | 10 cycles for every subband | bench, `bench_latency_cycles` |
| Symbol of back-to-back beats | 512 cycles | 512 | bench, `bench_symbol_cycles` |
| Static IR drop per rail | <= 3% | 0.07% (0.79 mV) at 89.1 mW, of which 40.7 mW in the macros (estimate) | release 1.1, c98013d |
| Cells | about 31,000 | 29,858 logic cells, 37,466 placed with ties and buffers | release 1.1, c98013d |
| Die area (frozen outline) | <= 3,831,500 um2 | 3,831,142 um2, utilization 47.9% | release 1.1, c98013d |
| Coverage | 90% lines and branches | 97.6% and 96.1% | release 1.1, c98013d |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release 1.1, c98013d |
| DRC, LVS | clean | 0 markers with the full deck, LVS clean | release 1.1, c98013d |

## Release 1.0

Release 1.0 is the layout that commit c7485b9 builds, and it still rebuilds
from that commit. It is signed off in both modes (`func`, `shift`) at the
slow, typical and fast corners, with extracted parasitics, 5% OCV and the
specification's port budgets, and judged on equivalence, crossings,
electrical limits, antennas, the power grid, static drop, the full DRC deck
and LVS (`runs/release.rst`). Its figures:

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock period, `core_clk` | 8.0 ns | setup slack +0.503 ns at the slow corner, TNS 0 | release 1.0, c7485b9 |
| Clock period, `cfg_clk` | 20 ns | met in the same run | release 1.0, c7485b9 |
| Hold, 50 ps uncertainty, fast corner | slack >= 0 | +0.068 ns in `func` and `shift` | release 1.0, c7485b9 |
| Setup uncertainty 0.25 ns, 5% OCV | applied | in the SDC, checked by `sdc` | release 1.0, c7485b9 |
| West input delay | 3.6 ns | met, worst +0.503 ns, port skew 0.129 ns | release 1.0, c7485b9 |
| East output delay | 4.4 ns | met, worst +1.352 ns | release 1.0, c7485b9 |
| Register port on `cfg_clk` | 8 ns | met | release 1.0, c7485b9 |
| Clock insertion at every flop and macro pin | <= 2.7 ns | 2.26 ns worst flop, macros 0.93 to 0.98 ns (estimate on the flow's nominal extraction) | `make insertion`, release 1.0, c7485b9 |
| Decision in to coefficients out | <= 13 cycles, fixed | 10 cycles for every subband | bench, `bench_latency_cycles` |
| Symbol of back-to-back beats | 512 cycles | 512 | bench, `bench_symbol_cycles` |
| Static IR drop per rail | <= 3% | 0.21% (2.55 mV) at 89.7 mW, of which 40.7 mW in the macros (estimate) | release 1.0, c7485b9 |
| Cells | about 31,000 | 29,858 logic cells, 42,264 placed with ties and buffers | release 1.0, c7485b9 |
| Die area (frozen outline) | <= 3,831,500 um2 | 3,831,142 um2, utilization 48.9% | release 1.0, c7485b9 |
| Coverage | 90% lines and branches | 97.6% and 96.1% | release 1.0, c7485b9 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release 1.0, c7485b9 |
| DRC, LVS | clean | 0 markers with the full deck, LVS clean | release 1.0, c7485b9 |

Its clock insertion, measured later on its sign-off run's slow-corner
parasitics, is 2.306 ns at the worst flop and 0.959 to 1.014 ns at the
macros. The macro share of power (40.7 mW) rests on the kit's SRAM Liberty,
a typical table, and is an estimate, as are the power and drop figures as a
whole, whose activity comes from a simulation without cell delays. LVS
checks the SRAM macros as black boxes, the kit's own layouts.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the sign-off
tool `signoff`, which judges what the flow builds. Make `build` a link to a
folder outside the checkout if you want results to survive a clean clone.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both grades side by side: bench, mutants and coverage under `signoff`, the latency against the specification's table, the 125 MHz netlist against release 1.1's, the flow through global placement with its checks, `signoff --early` on the placed database, the floorplan and scan target check, scan shift and four-state |
| `tb/run.sh [NAME]` | builds the testbench with Verilator, assertions on, and runs every bench run, or those matching NAME (`TB_OUT`, `TB_RTL`, `VERILATOR`, `TB_VERILATOR_ARGS` and `TB_PLUSARGS` change the folder, RTL, tool, build and runs; `TB_BENCH=condor_ce_directed_tb` builds the directed testbench of the configuration's `[[extra_bench]]` instead) |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and scan stitching |
| `make final` | clock tree, routing, fill, final database, netlist, DEF and GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty models of both modes at the slow and fast corners, SDC of both modes |
| `make views-readback` | builds the chip's TopMetal2 feed and routes to every pin around the abstract, reads the views as chip integration does and compares the Liberty models with flat timing |
| `make views-access-selftest` | shows the feed and pin access check failing on six faulty inputs |
| `make own-checks` | scan shift through every chain, four-state reset simulation, start-state check of the port assertion |
| `make insertion` | the flow's estimate of clock insertion at every flop and macro pin, against the 2.7 ns limit |
| `make insertion-signoff` | clock insertion on the sign-off run's database and slow and fast parasitics |
| `make cell-classes` | placed cells and area by class, failing on a cell that fits no class |
| `make compare-netlists REV=...` | synthesizes the working tree and a revision and requires identical netlists |
| `make signoff` | both grades from a clean checkout, side by side (`THREADS` for the 125 MHz grade, `GRADE_THREADS` for the 7.2 ns grade): the netlist comparison with release 1.1, the own checks, `signoff run` of each configuration, the latency check, insertion on its parasitics, the view read-back, the cell classes, the grade's mutants and `make records` |
| `make compare-release` | synthesizes release 1.1 (c98013d) with its own flow files and requires the 125 MHz netlist to equal it byte for byte |
| `make latency-table` | compares the latency that the grade's sign-off run measured with the specification's Latency by grade table |
| `make grade-mutants` | seven mutants in the 7.2 ns grade's added stages, each of which the locked testbench must fail |
| `make grade-trial` | times a 125 MHz sign-off layout with the 7.2 ns grade's constraints and counts the endpoints by group |
| `make records` | regenerates `runs/closure_paths.rst`, `doc/cell_class_table.rst` and the generated tables of `doc/integration.rst` from a whole run |

`GRADE=7p2` on any `make` command selects the 7.2 ns grade: its design file
`design_7p2.json`, its constraints, `flow/grade_7p2.tcl` and the build folder
`build/condor_ce_7p2/`. `DESIGN_JSON=design_7p2.json tb/run.sh` runs the
testbench on the grade.

`PLACEMENT_RC=lef` keeps the technology LEF's wire RC in the placement stages,
the flow's earlier choice, for comparison (`runs/correlation.rst`).

Each flow stage saves a checkpoint under the grade's build folder and is
redone only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench, and the directed testbench of the initialization edge, the write in the abort cycle and the step change at a symbol boundary |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review, known weaknesses |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs of the own checks, including the bad inputs that they must reject |
