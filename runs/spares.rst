Spare cells
===========

This record follows the spare cells of ``doc/floorplan.rst`` (section Spare
cells) from the usage survey that placed them to the layouts that carry them
and release 1.5, which signed both grades off with them. Every figure names
the commit and the run that made it; figures from the flow's own stage
reports are the flow's estimates, not sign-off's.

Usage survey on release 1.4's layouts
-------------------------------------

``scripts/route_usage.tcl`` ran the flow's global router again on release
1.4's global-route databases of both grades (built from 3ff6794) and wrote its
segments; ``scripts/route_usage.py`` summed each layer's routed length per
50 um tile over the tracks less the flow's adjustment (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15).

.. list-table::
   :header-rows: 1

   * - Layer
     - 125 MHz p95 / p99 / max
     - 7.2 ns p95 / p99 / max
   * - Metal2
     - 0.61 / 0.69 / 0.71
     - 0.62 / 0.68 / 0.74
   * - Metal3
     - 0.69 / 0.73 / 0.78
     - 0.68 / 0.74 / 0.78
   * - Metal4
     - 0.24 / 0.34 / 0.46
     - 0.23 / 0.40 / 0.54
   * - Metal5
     - 0.23 / 0.31 / 0.43
     - 0.20 / 0.32 / 0.43

The hottest tiles lie around the register file (x 150 to 450, y 1100 to
1250), in the central band south of the middle (x 1150 to 1300, y 300 to 550)
and east of the middle (x 1650 to 1850, y 600 to 700). The threshold is 0.70
of the adjusted Metal2 or Metal3 capacity on either grade, about the 99th
percentile, so that it marks the few tiles where a cluster's pins would add to
the worst demand. Two grid points lay in such tiles and moved to the nearest
point below it:

.. list-table::
   :header-rows: 1

   * - Grid point
     - Planned at (um)
     - Usage there
     - Moved to (um)
     - Usage there
   * - column 4, row 1
     - 1195.2, 573.3
     - 0.77
     - 1205.2, 573.3
     - 0.67
   * - column 0, row 4
     - 141.8, 1257.6
     - 0.77
     - 141.8, 1247.6
     - 0.68

Both moved points stand just below the threshold; a point further off would
have moved away from the cells that it serves. The first trial showed a third
point to move (below): the centre point, column 4 row 2 at 1195.2, 801.4
(usage 0.54), lies on the clock tap, and moved to 1235.2, 801.4 (usage 0.57).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What it showed
   * - a, both grades
     - working tree before af2064f
     - The clock tree stage stopped in both grades at its detailed placement
       check: the last trunk buffer and the macro branch root are placed at
       the clock tap (1189.0, 801.4 and 1189.0, 790.0), inside the fixed
       centre cluster (125 MHz: one flip-flop over ``clock_macro_root``;
       7.2 ns: two gates over ``clock_trunk_3``). The centre point moved 40 um
       east.
   * - b, both grades
     - working tree before af2064f
     - ``signoff run --early`` on the 125 MHz placement failed
       ``constrained``: the 86 spare flip-flops' clock pins were on no net,
       since the insertion tied only pins of type SIGNAL and a clock pin is
       of type CLOCK. The spare report had passed it for the same reason.
       Both now take SIGNAL and CLOCK pins; the spare report fails on the
       floating clock pins of trial b's placement. The flow's own check
       (``flow/check_flow.tcl``) failed both grades' placements at af2064f
       in CI on the 86 tied clock pins, which OpenSTA's
       ``check_setup`` lists as unclocked; it now passes a register clock
       pin tied to a constant and fails any other, and fails trial b's
       placement on its 86 floating clock pins.
   * - c, both grades
     - af2064f
     - Placement and clock tree in both grades, global route in both, the
       125 MHz grade on to its final database (below).

Placed spares, trial c (af2064f)
--------------------------------

Both grades: 43 clusters of 16 cells, 688 spare cells, 86 of them
flip-flops, every spare inside the plan's places, unmoved and unresized from
placement through global route (``check_spares`` in every stage). The chain
check counts 4,703 (125 MHz) and 4,760 (7.2 ns) scan flops of the design, all
on the chains, and 86 spare flip-flops on no chain. ``signoff run --early``
on the 125 MHz placement: SIGNOFF PARTIAL with lock, constrained, exceptions
and sdc passed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
   * - ``sdfrbpq_1``
     - 86
     - 5,461.34
   * - ``nand2_1``
     - 172
     - 1,248.31
   * - ``nor2_1``
     - 86
     - 624.15
   * - ``inv_1``
     - 86
     - 468.12
   * - ``a21oi_1``
     - 43
     - 390.10
   * - ``o21ai_1``
     - 43
     - 390.10
   * - ``xor2_1``
     - 43
     - 624.15
   * - ``mux2_1``
     - 86
     - 1,560.38
   * - ``buf_4``
     - 43
     - 624.15
   * - all (264.9 um2 a cluster)
     - 688
     - 11,390.80

Master width by height, from ``scripts/cell_classes.tcl`` on the 125 MHz
placement of trial c (1.9% of the 591,963 um2 of placed standard cells). The
ties that serve the spares are the design's shared tie cells and are counted
with the ties: 1,219 at that placement against 972 at release 1.4's (3ff6794),
so the spares take 247 more tie cells (1,792.6 um2). With them the price is
13,183.4 um2, the whole difference of placed standard-cell area (591,962.5
against 578,779.1 um2), 2.3% of release 1.4's; the floorplan check gives a
utilization of 46.3% with macros. Leakage has not been measured yet.

Stage figures against release 1.4, trial c (af2064f)
-----------------------------------------------------

The flow's own stage reports (placement parasitics at the clock tree stage,
global-route parasitics at global route), each grade at its release thread
count (8 and 7), against the same reports of release 1.4's build of 3ff6794.
These are the flow's estimates; sign-off's figures come from its own
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz, 1.4
     - 125 MHz, trial c
     - 7.2 ns, 1.4
     - 7.2 ns, trial c
   * - detailed placement, slow setup WNS (ideal clocks)
     - +0.101
     - +0.101
     - -0.287
     - -0.287
   * - clock tree, flop insertion max (ns, bar 2.45 / 2.50)
     - 2.408
     - 2.414
     - 2.351
     - 2.351
   * - clock tree after repair, slow setup WNS
     - +0.003
     - +0.001
     - +0.119
     - +0.117
   * - hold buffers, clock tree stage
     - 404
     - 395
     - 297
     - 295
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - hold buffers, global route stage
     - 127
     - 133
     - 55
     - 45
   * - global route after antenna repair, slow setup WNS
     - +0.109
     - +0.166
     - +0.138
     - +0.167
   * - global route after antenna repair, fast hold WNS
     - +0.079
     - +0.077
     - +0.067
     - +0.064

The spares changed no figure at placement: they were inserted after global
placement and kept off the cells' places, so detailed placement moved the
design's cells little. Hold buffers up to global route are 528 and 340
(release 1.4: 531 and 352).

The 125 MHz grade to its final database, trial c (af2064f)
------------------------------------------------------------

``make final THREADS=8`` on af2064f, then a partial sign-off run of the final
layout (``signoff run signoff/condor_ce.toml --only
placement,parasitics,electrical,corners,slack,clocks,power,routing,antenna``):
SIGNOFF PARTIAL with all nine groups passed. That is not a sign-off: bench,
gate-level simulation, DRC, LVS, equivalence, crossings, faults and the rest
were not run on this layout, and neither were ``make insertion-signoff`` and
``make macro-paths``. The 7.2 ns grade was taken to global route only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (3ff6794)
     - Trial c (af2064f)
     - Bar
   * - setup, ``func``, slow (sign-off, ns)
     - +0.469
     - +0.560
     - at least +0.40
   * - hold, fast, every mode (sign-off, ns)
     - +0.070
     - +0.078
     - at least +0.05
   * - hold buffers (cell classes)
     - 536
     - 532
     - at most 550
   * - clock network power, typical (sign-off, mW)
     - 10.78
     - 10.80
     - at most 11.5
   * - clock-tree buffer area, ``core_clk`` (clock tree report, um2)
     - 24,928
     - 24,964
     - at most 32,000
   * - clock-pin slew, typical (sign-off, ps)
     - 112.4
     - 113.2
     - at most 125
   * - clock skew / port skew (sign-off, ns)
     - 0.278 / 0.160
     - 0.288 / 0.154
     - listed
   * - flop insertion, clock tree stage (flow, ns)
     - 2.408
     - 2.414
     - at most 2.45
   * - total power (sign-off, mW)
     - 79.51
     - 79.54
     -
   * - antenna diodes (cell classes)
     - 110
     - 141
     -
   * - standard-cell area without fill (um2)
     - 615,573
     - 628,911
     -
   * - detailed route violations, antenna faults
     - 0, 0
     - 0, 0
     - 0

The flow's post-route ECO stage reports slow setup +0.562 ns and fast hold
+0.075 ns on its own extraction. The spare report on the final database
(``make spare-report-selftest``, which fails on a spare tied to a signal,
removed or resized and on an unparsed positions file before the report
itself): 688 spares in 43 clusters, each unmoved and unresized since
insertion, every input on a tie of its value, every output open.

Largest distance from any of the 37,792 other standard cells to the nearest
spare of each kind (centre to centre):

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
     - Distance (um)
     - At cell (x, y)
   * - ``a21oi_1``
     - 43
     - 202.6
     - 238.3, 455.5
   * - ``buf_4``
     - 43
     - 202.5
     - 242.6, 463.1
   * - ``inv_1``
     - 86
     - 197.2
     - 11.0, 663.4
   * - ``mux2_1``
     - 86
     - 202.7
     - 2154.2, 693.6
   * - ``nand2_1``
     - 172
     - 194.0
     - 2153.0, 916.6
   * - ``nor2_1``
     - 86
     - 201.7
     - 2153.0, 697.4
   * - ``o21ai_1``
     - 43
     - 204.6
     - 238.3, 455.5
   * - ``sdfrbpq_1``
     - 86
     - 201.8
     - 2153.0, 686.1
   * - ``xor2_1``
     - 43
     - 210.3
     - 2154.2, 693.6

The plan asks for about 200 um. Seven kinds are up to 10.3 um beyond it. The
worst cells stand in two pockets: just north-east of the decision macro
(x about 240, y about 460), and along the west edge of the east macro (x about
2154, y 690 to 920), where the grid's column 8 points fell on the macro and
were left out. This is listed, not yet acted on.

Both grades with spares, release 1.5 (313857d)
----------------------------------------------

The release 1.5 run (``runs/release_1.5.rst``) rebuilt both grades from a
clean checkout of 313857d and signed them off. Its placed and final DEF and
its netlists are byte-identical to those of the layouts that the figures
below were first read from (the 125 MHz layout of trial c above and the
7.2 ns layout built the same way), so each figure is the release run's. All
figures are sign-off's or come from the project's reports on sign-off's
layout and SPEF: ``make insertion-signoff`` (insertion), ``make
macro-paths`` (macro groups), ``make clock-tree-report`` (tree area,
clock-pin slew) and ``make cell-classes`` (hold buffers, diodes, area).

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz, release 1.4
     - 125 MHz, release 1.5
     - 7.2 ns, release 1.4
     - 7.2 ns, release 1.5
     - Bar
   * - setup, ``func``, slow (ns)
     - +0.469
     - +0.560
     - +0.447
     - +0.459
     - at least +0.40
   * - hold, fast, every mode (ns)
     - +0.070
     - +0.078
     - +0.078
     - +0.082
     - at least +0.05
   * - clock insertion, worst flop, sign-off SPEF, slow (ns)
     - 2.559
     - 2.575
     - 2.547
     - 2.577
     - at most 2.60
   * - clock insertion at the clock tree stage (flow, ns)
     - 2.408
     - 2.414
     - 2.351
     - 2.351
     - at most 2.45 / 2.50
   * - hold buffers
     - 536
     - 532
     - 456
     - 446
     - at most 550
   * - clock network power, typical (mW)
     - 10.78
     - 10.80
     - 11.97
     - 11.98
     - at most 11.5 / 12.9
   * - clock-tree buffer area, ``core_clk`` (um2)
     - 24,928
     - 24,964
     - 24,349
     - 24,349
     - at most 32,000
   * - clock-pin slew, typical, flops / gates / macros (ps)
     - 112.4 / 129.8 / 109.0
     - 113.2 / 134.8 / 108.5
     - 99.1 / 94.4 / 98.1
     - 95.5 / 100.1 / 98.5
     - at most 125 (gates listed)
   * - clock skew / port skew (ns)
     - 0.278 / 0.160
     - 0.288 / 0.154
     - 0.372 / 0.201
     - 0.394 / 0.211
     - listed
   * - macro groups, worst setup: read data / port-B address (ns)
     - +1.335 / +0.846
     - +1.351 / +0.828
     - +0.582 / +1.487
     - +0.604 / +1.543
     - at least +0.40
   * - macro groups, worst hold (port-A write data, fast, ns)
     - +0.084
     - +0.088
     - +0.140
     - +0.145
     - at least +0.05
   * - total power, sustained workload, typical (mW)
     - 79.51
     - 79.54
     - 88.07
     - 88.10
     -
   * - antenna diodes
     - 110
     - 141
     - 99
     - 91
     -
   * - standard-cell area without fill (um2)
     - 615,573
     - 628,911
     - 602,375
     - 615,314
     -

Every bar is met in both grades. The clock-pin slew at the gates of the
125 MHz grade (134.8 ps, one leaf) and the clock and port skew stay listed,
as in release 1.4 (``doc/weaknesses.rst``). In the 7.2 ns grade the clock
tree has the same number and area of buffers and inverters as in release 1.4
(1,577, 24,349 um2, the same count in each name class of the cell-class
table), and the tree stage's insertion reads 2.351 ns as in release 1.4;
whether the tree is the same cell for cell was not compared.

The clock-tree area row of trial c above first gave the clock-tree class of
the cell-class table (25,543 um2, ``cfg_clk``'s 578.8 um2 included) against
release 1.4's ``core_clk`` figure; it now gives the ``core_clk`` figure of the
clock tree report on the same layout.

*Antenna diodes.* The 125 MHz grade has 31 more diodes than release 1.4 and
the 7.2 ns grade 8 fewer. The number of nets that break the rule did not
grow: at the first global-route repair 120 nets against 121 in release 1.4
(7.2 ns: 147 against 149), and after detailed routing 21 against 21 (15
against 17), in each grade's ``global_route`` and ``route`` stage logs. The
repair put more diodes on the nets it found in the new 125 MHz placement (77
at global route against 60, 64 in the detailed-route rounds against 50).

*Price.* 688 spare cells of 11,390.8 um2 in each grade, 1.8% and 1.9% of the
standard-cell area of the 125 MHz and 7.2 ns grade, and 247 more tie cells of
1,792.6 um2 (125 MHz placement at af2064f against release 1.4's), 13,183.4 um2
in all. Against the core of 3,745,074 um2 the spares and their ties take 0.35
points of utilization; sign-off's utilization is 47.31% and 46.95% (release
1.4: 46.96% and 46.60%, from the recorded cell areas). The spares leak
0.127 uW of the 125 MHz grade's 10.51 uW at the typical corner (1.21%,
``scripts/spare_leakage.py`` on the sign-off power table), and 0.127 uW of
the 7.2 ns grade's 10.32 uW (1.24%). No timing cost shows in the figures:
setup rose in both grades (+0.091 and +0.012 ns) and the hold buffers fell by
4 and 10. A new placement moves these figures by itself (release 1.3 to 1.4
moved the worst setup by up to 0.13 ns on a new tree alone), so the rise is
not a gain of the spares; the paths were not searched for clusters on them.
