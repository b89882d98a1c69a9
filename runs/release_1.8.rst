Release 1.8
===========

Release 1.8 is a new layout of both grades with the RTL, constraints,
function, placement flow and clock tree stage of release 1.7. It puts antenna
diodes at the macros' pins and repairs the nets near the cumulative antenna
limit, so that the GDS, measured with the macros' own wire and gates, meets
the kit's antenna rules.

The fault
---------

Release 1.7's 7.2 ns GDS breaks the kit's cumulative antenna ratio on
``u_coef_store.g_bank[3].u_ram.u_macro/B_ADDR[5]`` (net ``net5223``): 265 on
Metal4 against 200, counted with the SRAM's own wire and gates.
``check_antennas``, and so ``signoff``'s antenna check, reads the macro only
through its LEF and passed it. By the macro's LEF, an SRAM input's own Metal2
alone gives a ratio of up to 84.8 (``A_ADDR[3]``). Release 1.7's GDS was not
measured here: the build was not kept, and this release's first layout was
built in its place.

The runs
--------

One build folder, empty at the start, served every run below.

- ``make cts`` of both grades at fb7293e (synthesis through the clock tree
  stage; their inputs are release 1.7's). The clock tree logs repeat release
  1.7's figures: routed window 2.269 to 2.429 ns and 2.310 to 2.470 ns, 256
  and 337 chain buffers, worst flop 2.394 and 2.422 ns at the stage.
- 732d02b (``flow/macro_diodes.tcl``): ``make final`` of both grades from the
  clock tree databases. The global route stage added 1,255 / 1,256 diodes
  for 2,368 macro inputs and 240 driven gates, with setup, hold and overflow
  (0) as before them; the ECO stage added 55 / 54. ``make signoff`` then
  stopped: ``make antenna-strict`` failed in both grades on a missing report,
  since the kit's deck took the relative report path from the GDS's folder.
  8db3e6c makes both paths absolute. Run by hand, the check gave 0 markers in
  the 125 MHz grade and 12 in the 7.2 ns grade, all on one scan-enable
  fanout net (``net5864`` into ``fanout5871/A``) at 200.4 from Metal2 up,
  which ``check_antennas`` read as 199.71. ``signoff run ... --release`` of
  both layouts gave SIGNOFF PASS.
- 2cc0cd7: the ECO stage repairs the nets over 90% of each metal layer's
  cumulative limit (21 / 27 nets). In the 7.2 ns grade its one round moved
  ``net6455`` to 214.62 on Metal3, and the stage stopped.
- 43dfab2: up to two rounds at 90% and then a repair at the technology's
  limits. The 125 MHz grade's ECO database was byte for byte 2cc0cd7's; the
  7.2 ns grade's margin repair left 0 nets within 10% after its second round.
  ``make signoff`` gave 0 markers of ``make antenna-strict`` in both grades
  (stopped afterwards), and ``--release`` failed only ``record``: the diodes
  had moved ``excepted_endpoints`` from 6,096 to 6,100.
- 62ee864: ``runs/signoff.csv`` renewed with ``signoff run --record`` on the
  layouts of 43dfab2 (the groups of ce18ba5). ``make signoff THREADS=8
  GRADE_THREADS=7``, with ``--release`` of both grades beside it on the same
  layouts. The 125 MHz lane passed every step. The 7.2 ns lane passed
  ``make antenna-strict`` and ``signoff run`` and stopped at the view
  read-back: two diodes on the net of ``in_index[7]`` into its first flop,
  left out of the hand-off SPEF with their capacitance, put the views 0.015
  ns better in setup and 0.012 ns worse in hold than the sign-off inputs
  (allowance 0.010 ns).
- 3b13bc5: the hand-off SPEF keeps each diode's input capacitance on the
  node that its pin becomes. ``make views-readback`` of both grades then
  passed (7.2 ns: ``in_index[7]`` within 0.001 ns). The 7.2 ns lane's last
  steps ran by hand on its build: ``make cell-classes-selftest
  spare-report-selftest clock-tree-report-selftest grade-mutants records
  GRADE=7p2``, and then the top step of ``make signoff``
  (``scripts/grade_latency_table.py``).

Every figure below is from these runs on the layouts of 43dfab2, which
3b13bc5 leaves unchanged (its change is in the views only).

.. code-block:: text

   125 MHz grade:
   Macro diodes: 1255 added for 2368 macro inputs and 240 gates that macros drive   (global route)
   Macro diodes: 55 added for 2368 macro inputs and 240 gates that macros drive     (ECO)
   ECO: 21 nets within 10% of the cumulative antenna limit
   ECO: 0 nets within 10% of the cumulative antenna limit after repair round 1
   ECO: 0 nets break antenna rules at the technology's limits
   antenna-strict: 31 rules, 0 markers
   antenna-strict: PASS, no marker
   scan_shift: PASS, all 8 chains shift exactly their length (4727 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: flops   4727 pins, insertion min 0.722 mean 2.312 max 2.467 ns   (sign-off slow SPEF)
   Insertion: flops   4727 pins, insertion min 0.308 mean 0.958 max 1.027 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 171 s   (3b13bc5)
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS
   --release: SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade:
   Macro diodes: 1256 added for 2368 macro inputs and 240 gates that macros drive   (global route)
   Macro diodes: 54 added for 2368 macro inputs and 240 gates that macros drive     (ECO)
   ECO: 27 nets within 10% of the cumulative antenna limit
   ECO: 1 nets within 10% of the cumulative antenna limit after repair round 1
   ECO: 0 nets within 10% of the cumulative antenna limit after repair round 2
   ECO: 0 nets break antenna rules at the technology's limits
   antenna-strict: 31 rules, 0 markers
   antenna-strict: PASS, no marker
   scan_shift: PASS, all 8 chains shift exactly their length (4784 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: flops   4784 pins, insertion min 0.762 mean 2.369 max 2.529 ns   (sign-off slow SPEF)
   Insertion: flops   4784 pins, insertion min 0.319 mean 0.981 max 1.049 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 152 s   (3b13bc5)
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS
   grade_mutants: PASS 7 of 7 killed
   --release: SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Checksums
---------

A later ECO's base is release 1.8's layout of its grade
(``runs/release_1.8_125mhz.sha256`` and ``runs/release_1.8_7p2.sha256``,
written with ``sha256sum`` in each grade's build folder).

.. code-block:: text

   125 MHz grade, build/condor_ce:
   1a7b3556596ab9365c9d17052a979ca06886256603e7411ef245971ebbac8fd7  final.def
   b18fcd210275bca49aaf0be61c98055e02de54ce7577c0abee9835912e30a20d  final.gds
   fd5849192b4c8d5680238f9dc1ee4a2ae4d442ad7533858b6df168f45193cab0  final.v

   7.2 ns grade, build/condor_ce_7p2:
   54a5a41b5c89b1249bf28087c7a6b3cf8902580a913f7334a5c9d0ce5fd4039b  final.def
   a80097f78a3b4aabe811e7fed9d4598c80e5c552e90d55ad471c17b09ac6a776  final.gds
   e2eb27efbc24f0f2afbdd0892810a4053dcc25e3a5f2a717fef2abd01b62999b  final.v

Targets
-------

.. list-table:: Release 1.8 against release 1.7, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.7
     - Release 1.8
   * - antenna rules in the GDS, macros included (``make antenna-strict``)
     - no marker
     - not run; 265 on Metal4 at bank 3's ``B_ADDR[5]`` in the 7.2 ns GDS
     - 0 / 0 markers
   * - antenna diodes, of them beside macro pins and driven gates
     -
     - 80 / 73, none
     - 1,421 / 1,419, 1,310 / 1,310
   * - clock skew (sign-off)
     - <= 0.30 ns
     - 0.218 / 0.224
     - 0.240 / 0.215
   * - port skew (sign-off)
     - <= 0.10 ns
     - 0.084 / 0.071
     - 0.080 / 0.072
   * - setup, ``func``, slow
     - >= +0.40 ns
     - +0.415 / +0.597
     - +0.457 / +0.550
   * - hold, fast, every mode
     - >= +0.05 ns
     - +0.081 / +0.096
     - +0.077 / +0.097
   * - worst flop insertion, sign-off, slow
     - <= 2.60 ns
     - 2.454 / 2.541
     - 2.467 / 2.529
   * - worst flop insertion, clock tree stage
     - <= 2.45 / 2.50 ns
     - 2.394 / 2.422
     - 2.394 / 2.422
   * - hold buffers
     - <= 550
     - 403 / 338
     - 403 / 346
   * - clock network power
     - <= 11.5 / 12.9 mW
     - 10.82 / 12.08
     - 10.82 / 12.11
   * - clock-tree buffer area, ``core_clk``
     - <= 32,000 um2
     - 24,592 / 25,088
     - 24,592 / 25,088
   * - clock-pin slew, typical, flops / gates / macros
     - <= 125 ps
     - 101.8 / 105.6 / 124.2 and 88.7 / 101.7 / 116.5
     - 101.7 / 105.8 / 124.3 and 88.7 / 104.2 / 118.0
   * - macro groups, worst setup, slow
     - >= +0.40 ns
     - +1.060 (port-B address) / +0.597 (read data)
     - +1.029 (port-B address) / +0.599 (read data)
   * - macro groups, worst hold, both corners
     - >= +0.05 ns
     - +0.113 / +0.126 (port-A write data, fast)
     - +0.119 / +0.125 (port-A write data, fast)
   * - spare distance, any cell to the nearest spare of each kind
     - about 200 um
     - 210.3 / 210.3 um worst (``xor2_1``); six and five kinds over
     - 210.3 / 210.3 um worst (``xor2_1``); six and five kinds over
   * - scan chains of a clock
     - lengths within 2 flops
     - 663, 662 x6 / 671 x2, 670 x5
     - 663, 662 x6 / 671 x2, 670 x5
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
     - 77.87 / 88.22 mW
     - 77.91 / 88.27 mW
   * - cell area
     -
     - 625,734 / 618,765 um2
     - 633,030 / 626,247 um2
   * - every target of the specification and every check
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both, ``--release`` with nothing open
     - SIGNOFF PASS, both, ``--release`` with nothing open

The clock tree stage is release 1.7's, so its figures repeat; the sign-off
figures of the clock moved with the new routes, the 125 MHz skew by 0.022 ns.
The macro clock pins of the 125 MHz grade read 124.3 ps, 0.7 ps under the
target; each now also carries a diode (about 1.1 fF). The cells by class
against release 1.4 are in ``runs/cell_class_125mhz_1.8.rst`` and
``runs/cell_class_7p2_1.8.rst``.

Not run
-------

``make signoff`` did not run in one piece at the release's commit: the runs
above give each part and where each was taken by hand. No rebuild from an
empty build at 3b13bc5 was made. Release 1.7's GDS was not measured with
``make antenna-strict``; the fault above is as found on it, outside these
runs. No ATPG was run, and no test patterns exist for the chains. The ECO
stage's trial and self-test name nets of release 1.5's layout and were not
run; they run at ff36c6e. The views of ``capture`` were not written, as in
release 1.6.
