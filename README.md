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

Release 1.8 is the block's latest release. It is a new layout of both speed
grades with release 1.7's function, constraints and clock tree: every macro
input and every gate that a macro output drives has an antenna diode beside
it, and the post-route repair takes the nets within 10% of the cumulative
antenna limit, so that the GDS, counted with the macros' own wire and gates,
meets the kit's antenna rules (`make antenna-strict`, 0 markers in each
grade). Each grade is signed off by its own configuration: `signoff run ...
--release` gave SIGNOFF PASS with nothing open for each grade on the
release's layouts (`runs/release_1.8.rst`, which also says where the runs
departed from a single `make signoff`).
The gain hold as a metal-only ECO on release 1.5's base (`eco/`,
`doc/eco.rst`), the ECO trial and the ECO stage's self-test run at commit
ff36c6e, outside `make signoff` and CI.

| Grade | Configuration | `core_clk` | Latency | Verdict |
|---|---|---|---|---|
| 125 MHz | `signoff/condor_ce.toml` | 8.0 ns | 10 cycles | SIGNOFF PASS, release 1.8, layouts of 43dfab2, `--release` at 62ee864 |
| 7.2 ns | `signoff/condor_ce_7p2.toml` | 7.2 ns (138.9 MHz) | 11 cycles | SIGNOFF PASS, release 1.8, layouts of 43dfab2, `--release` at 62ee864 |
| 125 MHz, metal-only ECO trial | `signoff/condor_ce_eco_trial.toml` | 8.0 ns | 10 cycles | SIGNOFF PASS, release 1.5, 313857d, `[frozen]` against release 1.5's 125 MHz layout; runs at ff36c6e |
| 125 MHz, gain hold ECO on release 1.5's base | `signoff/condor_ce_gain_hold.toml` | 8.0 ns | 10 cycles | SIGNOFF PASS in a pre-release run on ef1fdf4's sources; runs at ff36c6e; not released |
| 7.2 ns, gain hold ECO on release 1.5's base | `signoff/condor_ce_7p2_gain_hold.toml` | 7.2 ns (138.9 MHz) | 11 cycles | SIGNOFF PASS in a pre-release run on ef1fdf4's sources; runs at ff36c6e; not released |

Releases 1.6 to 1.8 carry release 1.6's change of function, so the RTL proof against release 1.3's RTL
(`make equivalence`) and the netlist comparison with release 1.4 (`make
compare-release`) no longer apply; they run at commit ff36c6e. The outline is
frozen at core 2,370.24 x 1,580.04 um and die 2,390.40 x 1,602.72 um
(3,831,142 um2 against the goal of at most 3,831,500 um2) for both grades
(`doc/floorplan.rst`).

| Target (specification) | Limit | 125 MHz grade | 7.2 ns grade |
|---|---|---|---|
| Clock period, `core_clk`, slow corner, 5% OCV, 0.25 ns uncertainty | 8.0 ns / 7.2 ns, TNS 0 | setup +0.457 ns | setup +0.550 ns |
| Clock period, `cfg_clk`; scan shift and capture | 20 ns; 40 ns | met; shift and capture setup +2.190 ns | met; shift and capture setup +1.359 ns |
| Hold, 50 ps uncertainty, fast corner, every mode | slack >= 0 | +0.077 ns | +0.097 ns |
| West input delay | 3.6 ns | worst +0.457 ns, port skew 0.080 ns | worst +1.348 ns, port skew 0.072 ns |
| East output delay | 4.4 ns | worst +1.409 ns | worst +1.082 ns |
| Register port on `cfg_clk` | 8 ns | met | met |
| Crossing bound | one `core_clk` period | 8.0 ns | 7.2 ns |
| Clock insertion at every flop and macro pin, sign-off extraction, slow corner | <= 2.7 ns | 2.467 ns worst flop, macro lead 1.06 to 1.16 ns | 2.529 ns worst flop, macro lead 1.15 to 1.28 ns |
| Decision in to coefficients out | <= 13 cycles, fixed; 11 in the 7.2 ns grade | 10 cycles for every subband | 11 cycles for every subband |
| Throughput | 512 beats in 512 cycles | 512 | 512 |
| Static IR drop per rail | <= 3% | 0.06% (0.74 mV) at 77.9 mW | 0.07% (0.83 mV) at 88.3 mW |
| Power on the sustained workload (estimate) | | 77.9 mW, of which 10.8 mW in the clock network | 88.3 mW, of which 12.1 mW in the clock network |
| Cells | about 31,000 plus the grade's stages | 29,662 logic cells, 39,324 placed, 688 of them spares, 1,421 antenna diodes | 28,476 logic cells, 38,227 placed, 688 of them spares, 1,419 antenna diodes |
| Cell area | | 633,030 um2, of which 11,391 um2 spares and 7,735 um2 antenna diodes | 626,247 um2, of which 11,391 um2 spares and 7,724 um2 antenna diodes |
| Coverage | 90% lines and branches | 97.7% and 96.4% | 97.8% and 96.4% |
| Mutants | 26 of 30, 14 of 20, one in every added stage | 30 of 30, 20 of 20 | 30 of 30, 20 of 20; `make grade-mutants` 7 of 7 |
| DRC, LVS | clean | 0 markers with the full deck, LVS clean | 0 markers with the full deck, LVS clean |
| Antenna rules in the GDS, macros' own wire and gates included | kit's limits | 0 markers (`make antenna-strict`) | 0 markers (`make antenna-strict`) |

The targets of the releases are met in both grades, the clock skew and the
port skew among them, except the spare distance of the spare plan, which five
or six kinds of spare miss by up to 10.3 um (`doc/weaknesses.rst`).

| Release target | Limit | 125 MHz grade (release 1.7) | 7.2 ns grade (release 1.7) |
|---|---|---|---|
| Spare cells | about 42 clusters of 16, about 670 cells, about 12,900 um2 with ties | 43 clusters, 688 cells, 11,391 um2 | 43 clusters, 688 cells, 11,391 um2 |
| Spare distance, any cell to the nearest spare of each kind | about 200 um | 210.3 um worst (`xor2_1`), six kinds 0.8 to 10.3 um over | 210.3 um worst (`xor2_1`), five kinds 2.7 to 10.3 um over |
| Spare connections | tied, on no chain, clock or reset tree; unchanged after insertion | `make spare-report` PASS | `make spare-report` PASS |
| Scan chains of a clock | lengths within 2 flops | 663, 662 x6 (the same) | 671 x2, 670 x5 (the same) |
| Setup, `func`, slow | >= +0.40 ns | +0.457 ns (+0.415) | +0.550 ns (+0.597) |
| Hold, fast, every mode | >= +0.05 ns | +0.077 ns (+0.081) | +0.097 ns (+0.096) |
| Clock insertion, worst flop, sign-off, slow; at the clock tree stage | <= 2.60 ns; 2.45 / 2.50 ns | 2.467 ns; 2.394 ns (2.454; 2.394) | 2.529 ns; 2.422 ns (2.541; 2.422) |
| Hold buffers | <= 550 | 403 (403) | 346 (338) |
| Clock network power, sustained workload, typical | <= 11.5 / 12.9 mW | 10.82 mW (10.82) | 12.11 mW (12.08) |
| Clock-tree buffer area, `core_clk` | <= 32,000 um2 | 24,592 um2 (24,592) | 25,088 um2 (25,088) |
| Clock-pin slew, typical, flops / gates / macros | <= 125 ps | 101.7 / 105.8 / 124.3 ps (101.8 / 105.6 / 124.2) | 88.7 / 104.2 / 118.0 ps (88.7 / 101.7 / 116.5) |
| Macro groups, setup slow (read data, port-A address, write data, enables, port-B address, enables) | >= +0.40 ns | +1.320, +5.418, +5.687, +4.643, +1.029, +2.728 ns | +0.599, +4.933, +4.510, +4.467, +1.208, +2.973 ns |
| Macro groups, hold, worst of both corners | >= +0.05 ns | +0.119 ns (port-A write data, fast; +0.113) | +0.125 ns (port-A write data, fast; +0.126) |
| Clock skew, port skew | 0.30 ns, 0.10 ns | 0.240 ns, 0.080 ns (0.218, 0.084) | 0.215 ns, 0.072 ns (0.224, 0.071) |

Every figure in the tables is from the release 1.8 runs on the layouts of
43dfab2 (`runs/release_1.8.rst`): the sign-off runs, `make insertion-signoff`,
`make macro-paths`, `make clock-tree-report`, `make cell-classes`, `make
spare-report` and `make antenna-strict` of `make signoff` at 62ee864, and the
clock tree stage's log; release 1.7's figures in brackets are from its run on
431ee76. The power on the sustained workload is that of
the locked bench's workload, which runs with the gain hold set
(`doc/weaknesses.rst`). Figures marked "estimate" rest on the kit's SRAM
Liberty, whose macro power is a typical table, and on activity from a
simulation without cell delays. No check of `signoff` is open, and
`signoff/pending` is gone: CI's floorplan and scan target check passes the
balanced chains. The known weaknesses of the block, its checks and its
flow are listed, each with its reason and what would close it, in
`doc/weaknesses.rst`.

![Layout of the 7.2 ns grade](runs/layout_7p2.png)

## Release 1.8

Release 1.8 is a new layout of both grades with release 1.7's function and
constraints, built by release 1.7's flow through the clock tree stage. It
mends the antenna rule in the GDS:
release 1.7's 7.2 ns layout broke the kit's cumulative ratio on
`u_coef_store.g_bank[3].u_ram.u_macro/B_ADDR[5]` (265 on Metal4 against
200), counted with the macro's own wire and gates, which `signoff`'s antenna
check does not read. `runs/release_1.8.rst` gives the runs.

- `flow/macro_diodes.tcl` puts an antenna diode beside every macro input and
  every gate that a macro output drives. The global route stage adds them
  after its repairs (1,255 / 1,256), and the ECO stage adds the ones that its
  own repairs need (55 / 54), 1,310 in each grade.
- The ECO stage repairs every net over 90% of a metal layer's cumulative
  limit (21 / 27 nets) and then puts the technology's limits back, since
  `check_antennas` and the GDS measure differ slightly: one scan-enable
  fanout net of the 7.2 ns grade read 199.71 in `check_antennas` and 200.4
  in the GDS before it (layout of 732d02b).
- `make antenna-strict` runs the kit's antenna deck, in a copy written at run
  time in which a driver or diode counts on a layer only when the metal up to
  it joins it, on each grade's GDS with the macros, and fails on any marker.
  It runs in `make signoff`, and CI runs its self-test. Release 1.8: 0
  markers in both grades.

## Release 1.7

Release 1.7 is a new layout of both grades with release 1.6's function. It
mends two figures that release 1.6's layout had lost: the balance of the
scan chains in both grades, and the 125 MHz grade's clock skew.
`runs/clock_skew.rst` gives the causes and the attempts, and
`runs/release_1.7.rst` the release runs.

- `flow/stitch.tcl` gives each chain its share of the flops still left,
  rounded up, so the seven `core_clk` chains of a grade differ by one flop
  (663 and 662 x6; 671 x2 and 670 x5). The floorplan check fails release
  1.6's placements and passes these, and `signoff/pending`, which listed the
  item, is gone.
- The clock tree stage balances the register tree on each group's routed
  arrival: the placement estimate plus a routed offset from a committed
  table per grade (`flow/clock_offsets_*.tsv`, written by `make
  clock-offsets` from the routed trial layouts of 86aa1f3). The latest group
  sets the top of a window of 0.16 ns; chains and a fine trim of cells lift
  only the groups whose earliest flop lies under it, each with the least
  added area. A tree buffer that drives clock gates is upsized above 0.14 ns
  of estimated slew.
- Each grade's sign-off configuration holds `clock_skew_ns` to at most
  0.30 ns; release 1.6's 125 MHz layout (0.310 ns) fails it.
- A first attempt, a fine trim that lifted every group to the latest flop,
  met the skew (0.277 ns) but took the clock power to 11.66 mW and the worst
  flop to 2.615 ns; it is recorded and left out.
- What it gained: clock skew 0.218 / 0.224 ns and port skew 0.084 /
  0.071 ns (125 MHz / 7.2 ns), both targets now met in both grades, with
  setup +0.415 / +0.597 ns, hold +0.081 / +0.096 ns, worst flop insertion
  2.454 / 2.541 ns, clock power 10.82 / 12.08 mW and 403 / 338 hold buffers.
- Test patterns of release 1.6 do not fit release 1.7's chains
  (`doc/integration.rst`).

## Release 1.6

Release 1.6 adds the gain hold and mends two faults of the abort rules, in
both grades, as a new layout. `runs/release_1.6.rst` gives the causes, the
runs and the figures against release 1.5. Review cases GH-1 to GH-5, R2-2 and
D-1 are in `doc/design_review.rst`.

- `MODE` bit 2, the gain hold: a subband processed with the bit set keeps its
  gain, both parts, while its leakage terms adapt (`doc/specification.rst`,
  `doc/interface.rst`). The bit is taken at a subband's launch with the
  freeze, carried through `hold_s1` to `hold_s4`, and clears the gain lane's
  decision as it enters stage 5. The RTL, model and directed tests are those
  that the metal-only ECO on release 1.5's base used (`eco/`, at ff36c6e);
  the locked bench is unchanged, so its random fill sets bit 2 in about half
  of its symbols, its workload included (`doc/weaknesses.rst`).
- An abort squashes only the aborted symbol's subbands. In release 1.5 a
  symbol broken within nine cycles of the previous symbol's beat 511 also
  squashed that complete symbol's last subbands, which left its store words
  a symbol old. A beat 0 that breaks a running symbol now starts the next
  symbol in the same cycle; release 1.5 dropped it and the symbol that it
  started. Every subband 0 takes its decision history from a copy of word 0
  beside the decision macro, so a write of word 0 in the abort cycle reaches
  the new symbol without a read of the macro in that cycle.
- The directed bench gains `test=squash_tail`, `test=restart_symbol` and
  `test=restart_write` in both grades, which fail on the RTL before the mend,
  and the gain hold's five tests.
- The post-route ECO cuts a tie net whose extraction falls apart into parts
  with a new tie cell, and stops on such a net of any other driver
  (`flow/spef_split_nets.py`); one spare cluster's tie net of the 7.2 ns
  grade needed it.
- `make signoff` and CI leave out the base checksums, the netlist comparison,
  the RTL proof against release 1.3 and the gain hold ECO's lanes, which
  apply to release 1.5's tree and run at ff36c6e.
- What it gained: no subband of a symbol without error is lost to an abort,
  the gain hold is in the base layers of both grades with no spare used, and
  every release target holds in both grades, with setup +0.503 / +0.572 ns,
  hold +0.068 / +0.092 ns, worst flop insertion 2.527 / 2.504 ns and 409 /
  438 hold buffers (125 MHz / 7.2 ns). The 125 MHz grade's clock skew,
  0.310 ns, is now over its 0.30 ns target, and the 7.2 ns grade's is within
  it.

## Release 1.5

Release 1.5 puts spare cells into the base layers of both grades and adds a
metal-only ECO stage, tried once on the 125 MHz layout with a patch that keeps
the function. The function, the synthesized netlists (byte-identical to
b642ddd's), the outline, pins, macro places, grid, trunk and clock tree plan
are those of release 1.4; the spares need a new placement, so both grades were
closed again against every release 1.4 bar. `runs/spares.rst` has the usage
survey, the trials and the figures against release 1.4, `runs/eco_trial.rst`
the ECO trial and `runs/release_1.5.rst` the release run. Review cases SP-1 to
SP-5 are in `doc/design_review.rst`.

- 43 clusters of 16 cells (four `nand2_1`, two `nor2_1`, two `inv_1`,
  `a21oi_1`, `o21ai_1`, `xor2_1`, two `mux2_1`, `buf_4`, two `sdfrbpq_1`),
  688 cells of 11,390.8 um2 and 247 more ties (1,792.6 um2) in each grade:
  40 on a grid of 9 x 5 points over the band between the macro rows, three
  beside the south-west corner, the bridge and the register file
  (`doc/floorplan.rst`, section Spare cells). Two grid points moved out of
  tiles where the global router used 70% or more of the adjusted Metal2 or
  Metal3 capacity on release 1.4's layouts, and the centre point off the
  clock tap.
- `flow/spares.tcl` inserts them in the placement stage, after stitching and
  global placement and before tie sharing and detailed placement, with every
  input tied, the flops' clocks tied low and their resets inactive, and every
  output open. Every later stage checks them, and `make spare-report` (in
  `make signoff`) lists them by kind and region, the largest distance from
  any cell to a spare of each kind, and fails on a spare moved, resized,
  removed or tied to a signal. Stitching, the chain check, `make scan-shift`
  and the cell-class table count them apart.
- `flow/eco_metal.tcl` applies a patch of edits by name with free spares,
  routes only the changed nets with every other net held as fixed wiring,
  repairs antennas with jumpers alone, and writes the ECO database, GDS and
  netlist (`doc/eco.rst`). `make eco-trial` applies
  `tests/cases/eco_trial_125mhz.patch` (a spare `buf_4` on a long net of the
  east output bus, a spare inverter pair on a net beside a clock root net) to
  the 125 MHz layout and signs it off with `[frozen]` against it
  (`signoff/condor_ce_eco_trial.toml`): no cell added, moved or resized,
  eight nets rerouted, base layers, pins, outline, TopMetal1, TopVia1, Metal5
  and Via4 unchanged.
- The GDS is written without time stamps, so that a rebuild of a layout gives
  the same file; `runs/release_1.5.rst` gives the SHA-256 of each grade's
  final DEF, GDS and netlist, which a later ECO's base is held to
  (`make eco-trial ECO_BASE_SHA256=FILE`).
- The release records and generated tables name paths relative to the
  checkout.

## Release 1.4

Release 1.4 merges the grades' sources, maps both grades with one Liberty,
balances the register clock tree again and times the scan capture cycle. The
outline, pins, macro places, grid, trunk and the function of both grades are
those of release 1.3. `runs/clock_balance.rst` gives release 1.3's subtree
list, the price of the balance and the trials, and `runs/release_1.4.rst` the
release run. Findings HO-1 to HO-5 are in `doc/design_review.rst`.

- The 7.2 ns grade's copies of the top and the update are gone. The one top
  has the parameters `INPUT_STAGE` and `SHIFT_STAGE`, whose defaults are the
  125 MHz design and follow `CONDOR_CE_GRADE_7P2`, which only
  `design_7p2.json` sets. `make equivalence` proves each grade's RTL equal to
  release 1.3's RTL of that grade with eqy (1,206 and 1,218 partitions), and
  fails on the update's shift moved a stage.
- Synthesis, layout, views and sign-off of both grades read the flow
  platform's Liberty (0.1.3), named once in `flow/settings.tcl`. The 125 MHz
  grade's netlist changed for the first time since release 1.1, and
  `make compare-release` now holds both grades to the netlists first built at
  b642ddd.
- The flow balances the register tree after the leaf resizing
  (`flow/clock_balance.tcl`): it removes the builder's delay buffers above
  late flops and puts chains of `sg13g2_buf_1` ahead of early gates and
  ungated flops. The worst flop fell from 2.621 to 2.559 ns and the hold
  buffers from 682 to 536 in the 125 MHz grade (691 to 456 in the 7.2 ns
  grade), and the clock skew from 0.545 to 0.278 ns (0.468 to 0.372 ns). The
  macro branch's last level is `sg13g2_buf_16`, which brings the macro clock
  pins under 110 ps of slew.
- The skew left comes from the routed wires above the gates, which the
  placement estimate misses by 0.036 ns per gate. The port skew target of
  0.10 ns is missed in both grades, the clock skew target in the 7.2 ns grade
  and the clock-pin slew target at three gates of the 125 MHz grade
  (`doc/weaknesses.rst`). A clock trim after routing was tried and left out,
  because the incremental router did not clear its faults.
- `make macro-paths` reports the worst setup and hold by macro pin group on
  the sign-off layout and SPEF at both corners, and runs in `make signoff`.
- A third mode, `capture` (`constraints/condor_ce_capture.sdc`), times the
  tester's capture cycle in both grades at both corners. A capture cycle
  pulses one clock only, as the specification and the integration notes
  state.

## Release 1.3

Release 1.3 rebuilds the register clock tree of both grades for power, as a
change of the layout only. The synthesized netlists, the outline, pins, macro
places, grid and clock trunk are those of release 1.2 (`make
compare-release` holds each grade's netlist to its release's, byte for byte).
`runs/clock_power.rst` gives release 1.2's tree by level, the trials, and the
figures before and after, and `runs/release_1.3.rst` the release run.
Findings CP-1 to CP-4 are in `doc/design_review.rst`.

- Release 1.2 built every level of the tree from `sg13g2_buf_16`, so the
  buffers' own inputs (24 pF) loaded the tree more than the sinks (15 pF) and
  their internal power was two thirds of the 20.3 mW clock power. The leaves
  are now `sg13g2_buf_4`, the roots under the gates and the upper levels
  `sg13g2_buf_8`, and the tree has no dummy loads. The tree builder gives one
  cell to every level under a gate, so the flow resizes the leaves by query
  after it, keeping a larger cell wherever the slew at the slow corner would
  pass 0.15 ns (`flow/cts.tcl`, `flow/layout_settings.tcl`).
- The macro branch leaves the trunk one stop later, and in the 125 MHz grade
  one `sg13g2_buf_16` at the branch root holds the macros' lead over their
  registers at release 1.2's value. The 7.2 ns grade's ECO repairs hold to
  0.10 ns for its input stage (`flow/grade_7p2_layout.tcl`).
- Clock power fell from 20.3 to 10.3 mW at 8.0 ns and from 23.2 to 11.5 mW at
  7.2 ns, and the tree's area from 64,025 to 23,377 um2 and from 65,012 to
  23,460 um2. The cost is 0.33 to 0.46 ns more insertion, twice the clock
  skew and about 260 more hold buffers in each grade (`doc/weaknesses.rst`).
- A directed testbench (`tb/condor_ce_directed_tb.sv`, under
  `[[extra_bench]]` in both configurations) drives beats at the end of the
  initialization sweep (SG-5), a read after a write in the abort cycle (SG-7)
  and a step change at a back-to-back symbol boundary, which kills the 7.2 ns
  grade's mutant `shift_from_s6` on every seed.
- `make clock-tree-report` tabulates the clock network by level from a final
  database and sign-off's power, and `make signoff` runs it on both grades.

## Release 1.2

Release 1.2 adds the 7.2 ns grade beside the 125 MHz grade, in the same
outline with the same pins, macros, macro places and power grid, so that it
drops into the chip's slot of the 125 MHz block. `runs/speed_grade_7p2.rst`
gives the trial on release 1.1's layout, the causes and the changes, and
`runs/release_1.2.rst` the release run. Findings SG-1 to SG-7 are in
`doc/design_review.rst`. Release 1.2's `make signoff` on 377d71a stopped in its last
step, the 125 MHz grade's integration tables, on the constraints' period
variable; the generator was fixed in 489624f and the tables written from the
same build.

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
`read_slang`, the equivalence checker eqy, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy (the spare report's distance table) and
the sign-off tool `signoff`, which judges what the flow builds. `signoff`'s
antenna check reads a macro only through its LEF, without the macro's own
wire and gates that the GDS holds; the project's own `make antenna-strict` stands
beside it in `make signoff` (`doc/weaknesses.rst`). Make `build` a link to a
folder outside the checkout if you want results to survive a clean clone.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both grades side by side: bench, mutants and coverage under `signoff`, the latency against the specification's table, the flow through global placement with its checks, `signoff --early` on the placed database, the floorplan and scan target check (a failed item would pass only while a `signoff/pending` file listed it; there is none), scan shift, four-state and the strict antenna check's self-test |
| `tb/run.sh [NAME]` | builds the testbench with Verilator, assertions on, and runs every bench run, or those matching NAME (`TB_OUT`, `TB_RTL`, `VERILATOR`, `TB_VERILATOR_ARGS` and `TB_PLUSARGS` change the folder, RTL, tool, build and runs; `TB_BENCH=condor_ce_directed_tb` builds the directed testbench of the configuration's `[[extra_bench]]` instead) |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and scan stitching |
| `make final` | clock tree, routing, fill, final database, netlist, DEF and GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty models of `func` and `shift` at the slow and fast corners, SDC of both |
| `make views-readback` | builds the chip's TopMetal2 feed and routes to every pin around the abstract, reads the views as chip integration does and compares the Liberty models with flat timing |
| `make views-access-selftest` | shows the feed and pin access check failing on six faulty inputs |
| `make own-checks` | scan shift through every chain, four-state reset simulation, start-state check of the port assertion |
| `make insertion` | the flow's estimate of clock insertion at every flop and macro pin, against the 2.7 ns limit |
| `make insertion-signoff` | clock insertion on the sign-off run's database and slow and fast parasitics |
| `make macro-paths` | worst setup and hold by macro pin group at both corners on the sign-off run's database and parasitics, with each macro's clock lead, against +0.40 ns setup and +0.05 ns hold (`make macro-paths-selftest` shows it failing first) |
| `make antenna-strict` | the kit's antenna deck on the grade's `final.gds` with the macros' own wire and gates, in a copy written at run time in which a driver or diode counts on a layer only when the metal up to that layer joins it; fails on any marker (about ten minutes a grade; `make antenna-strict-selftest` shows it failing on a 300 um wire on one inverter's input and passing the inverter alone) |
| `make cell-classes` | placed cells and area by class, the spare cells a class of their own, failing on a cell that fits no class |
| `make spare-report` | the spare cells of the final database by kind and region and the largest distance from any standard cell to the nearest spare of each kind; fails on a spare missing, moved, resized, off its ties or driving a net, or on a count or mix other than the plan's (`make spare-report-selftest` shows it failing on four bad inputs first) |
| `scripts/route_usage.tcl`, `scripts/route_usage.py` | the global router's usage per 50 um tile by layer on a database, and whether given spare grid points lie in a tile at or above the usage threshold |
| `make clock-offsets` | each balance group's routed clock offset from the build's clock tree stage and routed layout, written to `reports/clock_offsets.tsv`; the clock tree stage balances with the grade's committed table `flow/clock_offsets_*.tsv` (`runs/clock_skew.rst`) |
| `make clock-tree-report` | the clock network by level and cell from the final database, with slew, insertion, each gate subtree's latency, macro lead, capacitance and the clock power from the sign-off run |
| `make eco-trial` (at ff36c6e) | applies the trial patch to the 125 MHz final database with the metal-only ECO stage (`flow/eco_metal.tcl`) and signs the result off with `signoff/condor_ce_eco_trial.toml`, whose `[frozen]` names that database; `ECO_PATCH`, `ECO_BASE` and `ECO_BASE_SHA256` select another patch, base and the checksums it must match |
| `make eco-metal-selftest` (at ff36c6e) | shows the ECO stage stopping on eight bad inputs: a spare not taken, a net with Metal5 wiring, an unknown edit, three clock connections other than a taken spare flip-flop's clock pin to a clock net, a spare pin without room (routing violations) and held wiring changed |
| `make gain-hold-sources` (at ff36c6e) | applies `eco/gain_hold_rtl.patch`, `eco/gain_hold_model.patch` and `eco/gain_hold_bench.patch` to a copy of the sources under `build/gain_hold` |
| `make gain-hold-signoff [GRADE=7p2]` (at ff36c6e) | checks the grade's base against release 1.5's checksums, synthesizes the patched copy, compares its registers with the base's, applies the grade's edits with the ECO stage and signs the ECO layout off with its own configuration, then `make gain-hold-reports` (insertion, macro paths, spare report, cell classes, scan shift, clock tree, views written and read back) |
| `make gain-hold-equivalence[-selftest] [GRADE=7p2]` (at ff36c6e) | eqy proof that the patched RTL with `shadow_mode[2]` cut to 0 equals release 1.5's RTL, and its failures on four bad inputs |
| `make compare-netlists REV=...` | synthesizes the working tree and a revision and requires identical netlists |
| `make signoff` | both grades from a clean checkout, side by side (`THREADS` for the 125 MHz grade, `GRADE_THREADS` for the 7.2 ns grade): the strict antenna check beside the other steps, the own checks, `signoff run` of each configuration, the latency check, insertion and macro paths on its parasitics, the view read-back, the cell classes, the spare report, the clock tree report, the grade's mutants and `make records` |
| `make compare-release` (at ff36c6e) | synthesizes the grade's release 1.4 netlist (first built at b642ddd) with that revision's own flow files and requires the netlist to equal it byte for byte |
| `make equivalence` (at ff36c6e) | proves with eqy that the grade's RTL equals release 1.3's RTL of that grade (d018ade, read from git), the SRAMs as black boxes; `make equivalence-selftest` shows it failing on a copy with the update's shift a stage off first |
| `make latency-table` | compares the latency that the grade's sign-off run measured with the specification's Latency by grade table |
| `make grade-mutants` | seven mutants in the 7.2 ns grade's added stages, each of which the locked testbench must fail |
| `make grade-trial` | times a 125 MHz sign-off layout with the 7.2 ns grade's constraints and counts the endpoints by group |
| `make records` | regenerates `runs/closure_paths.rst`, `doc/cell_class_table.rst`, the cell classes against release 1.4 (`runs/cell_class_*_1.8.rst`) and the generated tables of `doc/integration.rst` from a whole run |
| `scripts/spare_leakage.py` | the spare cells' leakage against the block's from a sign-off run's power table |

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
| `tb/` | self-checking top-level testbench, and the directed testbench of the initialization edge, the aborts, the step change at a symbol boundary and the gain hold |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, floorplan and clocking, spare cells and the metal-only ECO stage, integration notes, design review, known weaknesses |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs of the own checks, including the bad inputs that they must reject, and the ECO trial's patch |
| `eco/` | the gain hold as a metal-only ECO on release 1.5's base, which runs at ff36c6e |
