Release 1.5
===========

Release 1.5 holds both grades with spare cells in their base layers
(``doc/floorplan.rst``, section Spare cells) and the metal-only ECO stage
(``doc/eco.rst``) with its trial on the 125 MHz layout
(``runs/eco_trial.rst``). It was built from a clean clone of commit 313857d
beside the locked limits, with ``build/`` a link to an empty folder, by
``make signoff THREADS=8 GRADE_THREADS=7`` (17:55 to 20:11, about 8,150 s,
exit 0, records, ECO self-test and ECO trial included). Each grade's
configuration was then judged by ``signoff run ... --release`` (``--out
build/signoff/release`` and ``build/signoff/release_7p2``), started at 19:20
when both grades' make had finished their own sign-off runs, and done by
19:37. The placed and final DEF, the final GDS and the netlist of each grade
are byte-identical to those of the layouts that ``runs/spares.rst`` first
measured, and the ECO trial's DEF to that of the pre-release trial.

The figures of every table are this run's. A CI run (``.ci/run``, empty
HOME) on a clean clone of 313857d during the release gave 18 passed, 0
failed.

.. code-block:: text

   125 MHz grade, make signoff:
   compare_release_netlist: PASS ../../var/cache/condor_ce/rel15_build/condor_ce/synth.v is identical to b642ddd
   equivalence: FAIL partition condor_ce.u_update.g_term.8.g_part.1.shifted not equivalent   (self-test, shift a stage off)
   equivalence: PASS grade 125 MHz, 1206 of 1206 partitions proven equivalent to d018ade, 29 s
   scan_shift: PASS, all 8 chains shift exactly their length (4703 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: 86 spare flip-flop clock pins, tied low, left out
   Insertion: flops   4703 pins, insertion min 0.716 mean 2.417 max 2.575 ns   (sign-off slow SPEF)
   Insertion: macro lead min 1.106 mean 1.145 max 1.195 ns
   Insertion: flops   4703 pins, insertion min 0.307 mean 0.998 max 1.066 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 227 s
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS   (all clock trees 10.799 mW, sign-off's clock_power_mw 10.799)
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade, make signoff:
   compare_release_netlist: PASS ../../var/cache/condor_ce/rel15_build/condor_ce_7p2/synth.v is identical to b642ddd
   equivalence: FAIL partition condor_ce.u_update.g_term.8.g_part.1.shifted not equivalent   (self-test, shift a stage off)
   equivalence: PASS grade 7.2 ns, 1218 of 1218 partitions proven equivalent to d018ade, 36 s
   scan_shift: PASS, all 8 chains shift exactly their length (4760 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: 86 spare flip-flop clock pins, tied low, left out
   Insertion: flops   4760 pins, insertion min 0.755 mean 2.325 max 2.577 ns   (sign-off slow SPEF)
   Insertion: macro lead min 1.088 mean 1.171 max 1.226 ns
   Insertion: flops   4760 pins, insertion min 0.317 mean 0.960 max 1.047 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 133 s
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS   (all clock trees 11.982 mW, sign-off's clock_power_mw 11.982)
   grade_mutants: PASS 7 of 7 killed
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 728 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

   ECO trial, 125 MHz, make eco-metal-selftest and make eco-trial:
   ECO metal: FAIL ... spare spare_c00_08_inv_1 was not taken by this patch        (self-test)
   ECO metal: FAIL net net5889 has wiring on Metal5, ...                            (self-test)
   ECO metal: FAIL ... unknown edit 'insert'                                        (self-test)
   ECO metal: FAIL 2 routing violations, ...                                        (self-test, no pin room check)
   ECO metal: FAIL held net _00001_ came back with other wiring                     (self-test)
   ECO metal: 3 spares taken, 8 nets to reroute
   ECO metal: 38125 nets held as fixed wiring, 8 nets to route
   ECO metal: 0 routing violations, 0 antenna faults, 38125 held nets unchanged
   ECO metal: rerouted nets' wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   eco-trial: the ECO stage took 196 s
   PASS  frozen       7 of 7 items passed, 165 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce_eco_trial: 31 passed; not applicable: rebuilt, levels, faults

The netlist comparison printed its netlist's path through the resolved
``build/`` link (``../../var/cache/...``); ``scripts/compare_release_netlist.sh``
now prints the path as given (``build/condor_ce/synth.v``), a change after
313857d that touches no layout.

Checksums of the base
---------------------

A later ECO's base is release 1.5's layout of its grade, built from 313857d,
and is held to these (``make eco-trial ECO_BASE_SHA256=FILE``; the same lines
are in ``runs/release_1.5_125mhz.sha256`` and ``runs/release_1.5_7p2.sha256``,
written with ``sha256sum`` in each grade's build folder of this run). The GDS
carries no time stamps, so a rebuild gives the same file: the layouts that
``runs/spares.rst`` measured, built in another folder earlier, gave the same
checksums for all six files.

.. code-block:: text

   125 MHz grade, build/condor_ce:
   489cf350e29ebaebfd25ee7a8abfb4b5329aab916ee5014809fd48e4e0f672af  final.def
   40669421c36740d789cb2185f06d533b67ec4d15cfa25631f2bcd95110baf28b  final.gds
   b6a083a68779ab20dd1995e9b2e4c00482a03e4a1b050b9b3a9b0eb71e9d8167  final.v

   7.2 ns grade, build/condor_ce_7p2:
   0abedc89e2971367d29867f90bbc7fd24ebd88eaff9d5b2585fa428bc771cfb9  final.def
   62a30952c5a4ba40ce3f942178e2d1e8c5e32c6d75837057cac90ff3847a77a6  final.gds
   41c354703e5c7cfba615424273ce48bca46313ed9dac38981714732cbdc3dd9f  final.v

Targets
-------

.. list-table:: Release 1.5 against release 1.4, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.5
   * - spare cells
     - about 42 clusters of 16, about 670 cells, about 12,900 um2 with ties
     - none
     - 43 clusters, 688 cells, 11,390.8 um2, and 247 more ties of 1,792.6
       um2 (13,183.4 um2)
   * - spare distance, any cell to the nearest spare of each kind
     - about 200 um
     -
     - 210.3 / 210.3 um worst (``xor2_1``); seven / six kinds over 200 um
       by up to 10.3 um (listed)
   * - spare connections, unchanged since insertion
     - tied, on no chain, clock net or reset tree
     -
     - ``make spare-report`` PASS / PASS
   * - synthesized netlists
     - b642ddd's
     - b642ddd's
     - byte-identical
   * - setup, ``func``, slow
     - >= +0.40 ns
     - +0.469 / +0.447
     - +0.560 / +0.459
   * - hold, fast, every mode
     - >= +0.05 ns
     - +0.070 / +0.078
     - +0.078 / +0.082
   * - worst flop insertion, sign-off, slow
     - <= 2.60 ns
     - 2.559 / 2.547
     - 2.575 / 2.577
   * - worst flop insertion, clock tree stage
     - <= 2.45 / 2.50 ns
     - 2.408 / 2.351
     - 2.414 / 2.351
   * - hold buffers
     - <= 550
     - 536 / 456
     - 532 / 446
   * - clock network power
     - <= 11.5 / 12.9 mW
     - 10.78 / 11.97
     - 10.80 / 11.98
   * - clock-tree buffer area, ``core_clk``
     - <= 32,000 um2
     - 24,928 / 24,349
     - 24,964 / 24,349
   * - clock-pin slew, typical, flops / gates / macros
     - <= 125 ps
     - 112.4 / 129.8 / 109.0 and 99.1 / 94.4 / 98.1
     - 113.2 / 134.8 / 108.5 and 95.5 / 100.1 / 98.5 (gates listed in the
       125 MHz grade)
   * - macro groups, worst setup, slow
     - >= +0.40 ns
     - +0.846 (port-B address) / +0.582 (read data)
     - +0.828 (port-B address) / +0.604 (read data)
   * - macro groups, worst hold, both corners
     - >= +0.05 ns
     - +0.084 / +0.140 (port-A write data, fast)
     - +0.088 / +0.145 (port-A write data, fast)
   * - clock skew, port skew (listed)
     - 0.30 ns, 0.10 ns
     - 0.278 / 0.372, 0.160 / 0.201
     - 0.288 / 0.394, 0.154 / 0.211
   * - every target of the specification and every check
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both, ``--release`` with nothing open
   * - metal-only ECO trial, 125 MHz
     - SIGNOFF PASS with ``[frozen]``; no cell added, moved or resized; kept
       items unchanged
     - no stage
     - SIGNOFF PASS; 0 added, removed, resized, moved; 8 nets rerouted;
       base layers, pins, outline, TopMetal1, TopVia1, Metal5, Via4 0
       changes each
   * - power, sustained workload (estimate)
     -
     - 79.51 / 88.07 mW
     - 79.54 / 88.10 mW
   * - spare leakage, typical (``scripts/spare_leakage.py`` on each sign-off
       power table)
     -
     -
     - 0.127 uW of 10.51 uW (1.21%) / 0.127 uW of 10.32 uW (1.24%)
   * - cell area
     -
     - 615,573 / 602,375 um2
     - 628,911 / 615,314 um2

The cells by class against release 1.4, the spares a class of their own, are
in ``runs/cell_class_125mhz_1.5.rst`` and ``runs/cell_class_7p2_1.5.rst``.
The 7.2 ns grade's sign-off counts 34,529 timed endpoints and 5,962 excepted
ones against 34,531 and 5,966 in release 1.4; the cause was not looked for.

Not run
-------

No ATPG was run, on the design or on the spares; the faults of a spare
flip-flop taken into the function by a later change are not covered
(``doc/weaknesses.rst``). No functional ECO was made: the trial's patch keeps
the function. The ECO stage's antenna repair by jumpers was not exercised,
since no antenna fault came up. The views of ``capture`` were not written, as
in release 1.4. The ECO trial's layout has no views of its own.
