Release 1.7
===========

Release 1.7 is a new layout of both grades with the RTL, constraints and
function of release 1.6. Its scan chains are balanced and its register clock
tree is balanced on routed arrival; ``runs/clock_skew.rst`` gives the causes,
the trials and the attempts.

The runs
--------

A clean clone of cc64719 with ``build/`` a link to an empty folder ran ``make
signoff THREADS=8 GRADE_THREADS=7``: synthesis through routing, the own
checks and ``signoff run`` of both grades, each SIGNOFF PASS, with ``record``
passing against ``runs/signoff.csv`` as renewed in ce18ba5. Its layouts were
byte for byte the trial layouts of attempt 2. Its 125 MHz clock tree report
then read 181.2 ps of clock-pin slew at four gates, over the 125 ps target,
and that run was stopped before its records and ``--release``.

431ee76 changes only the clock tree stage (a lower upsizing limit for tree
buffers that drive clock gates). A clean clone of 431ee76 took the stages
through placement of the cc64719 build (their inputs are unchanged, so their
stamps held) and ran the two lanes of ``make signoff`` from the clock tree
stage on: ``make signoff-125mhz THREADS=8``, and for the 7.2 ns grade ``make
build/condor_ce_7p2/final.gds GRADE=7p2 THREADS=7`` followed by ``make
signoff-7p2 GRADE_THREADS=7``, the 7.2 ns lane started when its layout was
done, since the 125 MHz lane was already running. ``signoff run ...
--release`` (``--out build/signoff/release`` and
``build/signoff/release_7p2``) ran beside the lanes on the same layouts and
gave SIGNOFF PASS for each grade with nothing open. Every figure below is from
these runs on 431ee76.

.. code-block:: text

   125 MHz grade:
   Clock tree: 12 buffers above the slew limit upsized
   Clock balance: routed window 2.269 to 2.429 ns
   Clock balance: 256 buffers in chains ahead of 185 groups
   Clock balance: fine trim of 4 groups under 2.269 ns; sg13g2_buf_4 4
   Clock balance: routed estimate after the trim       2.271 to 2.445 ns, spread 0.174 ns, 0 groups without an offset
   Clock tree: flops   4727 pins, insertion min 0.726 mean 2.227 max 2.394 ns
   scan_shift: PASS, all 8 chains shift exactly their length (4727 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   PASS  goals        6 of 6 items passed, 0 s      (clock_skew_ns 0.21832, at most 0.3)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: flops   4727 pins, insertion min 0.722 mean 2.317 max 2.454 ns   (sign-off slow SPEF)
   Insertion: flops   4727 pins, insertion min 0.308 mean 0.960 max 1.026 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 129 s
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS   (gate clock pins 105.6 ps at most, typical)
   --release: SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade:
   Clock tree: 14 buffers above the slew limit upsized
   Clock balance: routed window 2.310 to 2.470 ns
   Clock balance: 337 buffers in chains ahead of 205 groups
   Clock balance: fine trim of 10 groups under 2.310 ns; sg13g2_buf_4 11
   Clock balance: routed estimate after the trim       2.312 to 2.502 ns, spread 0.191 ns, 0 groups without an offset
   Clock tree: flops   4784 pins, insertion min 0.764 mean 2.245 max 2.422 ns
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults   (clock_skew_ns 0.22439)
   scan_shift: PASS, all 8 chains shift exactly their length (4784 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: flops   4784 pins, insertion min 0.762 mean 2.372 max 2.541 ns   (sign-off slow SPEF)
   Insertion: flops   4784 pins, insertion min 0.319 mean 0.982 max 1.057 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 127 s
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS   (gate clock pins 101.7 ps at most, typical)
   grade_mutants: PASS 7 of 7 killed
   --release: SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goal on ``clock_skew_ns`` fails release 1.6's 125 MHz layout: ``signoff
run signoff/condor_ce.toml --only clocks,goals`` on the release 1.6 build of
f883685 (``-D layout=`` that build) gave ``fail clock_skew_ns: 0.31 (at most 0.3)`` and SIGNOFF FAIL on ``goals``.

Checksums
---------

A later ECO's base is release 1.7's layout of its grade (``runs/release_1.7_125mhz.sha256``
and ``runs/release_1.7_7p2.sha256``, written with ``sha256sum`` in each
grade's build folder of this run).

.. code-block:: text

   125 MHz grade, build/condor_ce:
   e4e91729ebce49ff387b2b63cca662a3ea9bc932e306ddcb3dd432a718641f5e  final.def
   defcc68665fe5d255599bd7decbae8a3e18a7caa2558f1631bccf808c13ab715  final.gds
   d21548935a892e15ddc893a2091442dd2803d065e9fb433e18cbd8a3a9cfc7d9  final.v

   7.2 ns grade, build/condor_ce_7p2:
   9419732bcf01fee7029a65971a0eefe26e7d2098ec9b5ac64951fe9f6f03d0a8  final.def
   1b4da42885e15b9980445a7c8262dff468273a10470ec3f404179081aed8477b  final.gds
   408d49c66bd18970ccb97896662ce670ca9123093121b59685c81ccea7fdf778  final.v

Targets
-------

.. list-table:: Release 1.7 against release 1.6, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.6
     - Release 1.7
   * - scan chains of a clock
     - lengths within 2 flops
     - 663 x6, 657 / 671 x6, 666
     - 663, 662 x6 / 671 x2, 670 x5
   * - clock skew (sign-off)
     - <= 0.30 ns
     - 0.310 / 0.281
     - 0.218 / 0.224
   * - port skew (sign-off)
     - <= 0.10 ns
     - 0.133 / 0.114
     - 0.084 / 0.071
   * - setup, ``func``, slow
     - >= +0.40 ns
     - +0.503 / +0.572
     - +0.415 / +0.597
   * - hold, fast, every mode
     - >= +0.05 ns
     - +0.068 / +0.092
     - +0.081 / +0.096
   * - worst flop insertion, sign-off, slow
     - <= 2.60 ns
     - 2.527 / 2.504
     - 2.454 / 2.541
   * - worst flop insertion, clock tree stage
     - <= 2.45 / 2.50 ns
     - 2.381 / 2.365
     - 2.394 / 2.422
   * - hold buffers
     - <= 550
     - 409 / 438
     - 403 / 338
   * - clock network power
     - <= 11.5 / 12.9 mW
     - 10.85 / 11.94
     - 10.82 / 12.08
   * - clock-tree buffer area, ``core_clk``
     - <= 32,000 um2
     - 24,772 / 24,603
     - 24,592 / 25,088
   * - clock-pin slew, typical, flops / gates / macros
     - <= 125 ps
     - 102.0 / 103.7 / 105.0 and 91.3 / 111.0 / 111.6
     - 101.8 / 105.6 / 124.2 and 88.7 / 101.7 / 116.5
   * - macro groups, worst setup, slow
     - >= +0.40 ns
     - +1.074 (port-B address) / +0.607 (read data)
     - +1.060 (port-B address) / +0.597 (read data)
   * - macro groups, worst hold, both corners
     - >= +0.05 ns
     - +0.084 / +0.120 (port-A write data, fast)
     - +0.113 / +0.126 (port-A write data, fast)
   * - spare distance, any cell to the nearest spare of each kind
     - about 200 um
     - 210.3 / 210.3 um worst (``xor2_1``); six kinds over in each grade
     - 210.3 / 210.3 um worst (``xor2_1``); six and five kinds over
   * - latency, throughput
     - 10 / 11 cycles, 512
     - 10 / 11, 512
     - 10 / 11, 512
   * - coverage, lines / branches
     - 90%
     - 97.7 / 96.4 and 97.8 / 96.4
     - 97.7 / 96.4 and 97.8 / 96.4
   * - power, sustained workload (estimate)
     -
     - 77.87 / 88.15 mW
     - 77.87 / 88.22 mW
   * - cell area
     -
     - 625,984 / 619,959 um2
     - 625,734 / 618,765 um2
   * - every target of the specification and every check
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both, ``--release`` with nothing open
     - SIGNOFF PASS, both, ``--release`` with nothing open

The macro clock pins of the 125 MHz grade read 124.2 ps, 1 ps under the
target; the macro branch is release 1.6's, and its slew there was 105.0 ps.
The branch's last level drives two macros over up to 583 um
(``u_coef_store.g_bank[2]``); the cause of the change was not looked into.
The setup of the 125 MHz grade, +0.415 ns, keeps 15 ps over its target; its
worst path starts at ``in_index`` as in release 1.6. The cells by class
against release 1.4 are in ``runs/cell_class_125mhz_1.7.rst`` and
``runs/cell_class_7p2_1.7.rst``.

Not run
-------

``make signoff`` did not run in one piece at the release's commit: the
stages through placement ran at cc64719, whose inputs to them equal
431ee76's, and the two lanes were started by hand as above. No rebuild from
an empty build at 431ee76 was made. No ATPG was run, and no test patterns
exist for the new chains. The ECO stage's trial and self-test name nets of
release 1.5's layout and were not run; they run at ff36c6e. The views of
``capture`` were not written, as in release 1.6.
