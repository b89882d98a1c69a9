Gain hold, metal-only ECO of both grades
========================================

This record is of ``MODE`` bit 2, the gain hold (``doc/interface.rst``,
``doc/specification.rst``), added to both grades in the metal and via layers
alone, on each grade's release 1.5 base. That form was not released: release
1.6 is a new layout with the gain hold in its RTL (``runs/release_1.6.rst``),
and the ECO form runs at commit ff36c6e, outside ``make signoff`` and CI. The RTL, model and bench changes are the
patches ``eco/gain_hold_rtl.patch``, ``eco/gain_hold_model.patch`` and
``eco/gain_hold_bench.patch``, applied to a copy by ``make
gain-hold-sources``. The edits are ``eco/gain_hold_edits_125mhz.patch`` and
``eco/gain_hold_edits_7p2.patch``, applied by ``flow/eco_metal.tcl``
(``doc/eco.rst``). Each grade's ECO is signed off with its own configuration,
``signoff/condor_ce_gain_hold.toml`` and ``signoff/condor_ce_7p2_gain_hold.toml``.

The figures below are those of the pre-release runs on the working tree of
commit ef1fdf4 (``build/`` holding each grade's release 1.5 base,
byte-identical to the release 1.5 record by ``make base-checksums``): ``make
gain-hold-eco`` at 7 threads per grade, both grades side by side, the full
sign-off of each ECO configuration, and ``make gain-hold-reports``. No
release run of the ECO form was made.

Derivation
----------

``make gain-hold-derive`` synthesizes the patched copy with the flow's
settings and compares its registers with those of the grade's base netlist
(``scripts/compare_registers.py``). Both grades give the same difference:

.. code-block:: text

   Compare registers: 4703 registers in the base, 4709 in the changed netlist
   new register u_aligner.hold_s1$_DFF_P_: fan-in u_regfile.active_mode[2]$_DFF_PN0_
   new register u_aligner.hold_s2$_DFF_P_: fan-in u_aligner.hold_s1$_DFF_P_
   new register u_aligner.hold_s3$_DFF_P_: fan-in u_aligner.hold_s2$_DFF_P_
   new register u_aligner.hold_s4$_DFF_P_: fan-in u_aligner.hold_s3$_DFF_P_
   new register u_regfile.active_mode[2]$_DFF_PN0_: fan-in u_regfile.shadow_mode[2]$_DFF_PN0_
   new register u_regfile.shadow_mode[2]$_DFF_PN0_: fan-in u_bridge_core.access_wdata[2]$_DFF_P_
   new register u_update.g_term[0].g_delay[5].decision_q[0]$_SDFF_PP0_: fan-in u_aligner.hold_s4$_DFF_P_, u_update.g_term[0].g_delay[4].decision_q[0]$_DFF_P_
   ...
   changed fan-in u_regfile.access_rdata[2]$_DFF_P_: gains u_regfile.shadow_mode[2]$_DFF_PN0_; loses none
   Compare registers: 11 new, 5 removed, 19 taking a new register, 342 with a structural fan-in that differs only by shared gates

(7.2 ns: 4,760 and 4,766 registers, 225 structural differences.) The five
stage-5 decision registers of the gain lane are the same registers with a
synchronous clear, so synthesis names them ``$_SDFF_PP0_``; the other 18 cones
that take a new register are the 18 Booth code and sign registers of the gain
lane, which read those five. The registers to add are thus the shadow and
active bits and ``hold_s1`` to ``hold_s4``, and the gates to change are the
read data's bit 2 and the five decision inputs of stage 5.

The point of the clear was chosen by its pins. At 125 MHz the gain's delta is
2 x 21 bits, cleared by the freeze as a synchronous clear, so a hold there
would add 42 loads. The decision that enters stage 5 has five bits, each a
net of three pins (the stage-4 flop, the stage-5 flop's D and a scan input)
on Metal1 to Metal3 in both grades. The decision nets into stage 4 were the
first choice, with three hold flops, but ``net5519`` of them has Metal5
wiring at 125 MHz, so the clear moved one stage on and the hold took a fourth
flop.

Before each edit the nets that gain or lose a pin were read in the base
database: their pin count, which must stay within the fanout limit of 8, and
their wiring layers, which must not reach Metal5. The stage prints both for
every net it reroutes. The nets of the function, from the edit session of the
pre-release runs (tie nets left out):

.. code-block:: text

   125 MHz
   rerouted net5059: 8 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          access_wdata[2], shadow D
   rerouted net3915: 8 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          reset, shadow
   rerouted net4001: 7 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          reset, active
   rerouted _13883_: 2 pins, base wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3   old read data bit 2
   rerouted _13903_: 5 pins, base wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3   MODE decode
   rerouted clknet_1_0__leaf_u_regfile.mode_clk: 3 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2
   rerouted clknet_2_3__leaf_u_regfile.control_clk: 6 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2
   rerouted clknet_3_6_0_u_aligner.clock_s1: 7 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2
   rerouted clknet_3_6_0_u_aligner.clock_s2: 7 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2
   rerouted clknet_3_5_0_u_aligner.clock_s3: 8 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2
   rerouted clknet_1_1__leaf_u_aligner.clock_s4: 7 pins, base wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   rerouted u_update.g_term\[0\].decision\[5\]: 3 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2   (and [6] to [9])
   rerouted net6563: 9 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          reroute, scan enable branch
   7.2 ns
   rerouted net4775: 8 pins, base wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3   access_wdata[2], shadow D
   rerouted net3421: 8 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          reset, shadow
   rerouted net3478: 8 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          reset, active
   rerouted _15196_: 2 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          old read data bit 2
   rerouted _15215_: 9 pins, base wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3   address bits 1:0 not zero
   rerouted _09539_: 4 pins, base wiring on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3   upper address bits zero
   rerouted _09549_: 3 pins, base wiring on Metal1, Metal2, Metal3, Via1, Via2          middle address bits zero
   rerouted clknet_1_0__leaf_u_regfile.mode_clk: 3 pins, ...; clknet_2_3__leaf_u_regfile.control_clk: 6 pins
   rerouted clknet_3_1_0_u_aligner.clock_s1: 7 pins; clknet_3_7_0_u_aligner.clock_s2: 7 pins
   rerouted clknet_3_7_0_u_aligner.clock_s3: 8 pins; clknet_1_0__leaf_u_aligner.clock_s4: 8 pins
   rerouted u_update.g_term\[0\].decision\[5\] to [9]: 3 pins each
   rerouted _03408_: 3 pins, base wiring on Metal1, Metal2, Via1                        reroute, beside tie_low_0285

The pin counts include the driver and the new load. Nets with Metal5 wiring
that the derivation found and avoided: at 125 MHz ``net5519`` (decision into
stage 4), ``net4032`` (a reset buffer) and ``clknet_2_1__leaf`` of the commit
gate; at 7.2 ns ``_09550_`` and ``net2932``, the upper address decode of the
read data, whose gate inputs ``_09539_`` and ``_09549_`` now feed a spare
``nand2_1`` that rebuilds it, and ``net2858``, the buffered read data bit 2,
so the read-back joins ahead of its buffer.

Edits and spares used
---------------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Function
     - Spares (cluster)
   * - 125 MHz
     - shadow, active, ``hold_s1`` to ``hold_s4``
     - ``sdfrbpq_1`` in c23, c24, c10 (2), c11, c12
   * -
     - read-back: ``a21oi_1`` (A1 the MODE decode ``_13903_``, A2 the shadow
       bit, B1 the old input ``_13883_``) and an ``inv_1`` into
       ``access_rdata[2]``
     - c31 (2)
   * -
     - inverted hold, and per decision bit a ``nand2_1`` with it and an
       ``inv_1`` into the stage-5 flop's D
     - ``inv_1`` c12; pairs in c21, c20, c12, c19 (2)
   * - 7.2 ns
     - shadow, active, ``hold_s1`` to ``hold_s4``
     - ``sdfrbpq_1`` in c23, c24, c17, c02 (2), c04
   * -
     - read-back: ``nand2_1`` on the gate inputs of the upper address
       decode, ``nor2_1`` with ``_15215_`` for the MODE decode, ``mux2_1``
       selecting the shadow bit ahead of the read data's buffer
       ``place2858``
     - c41, c23 (2)
   * -
     - spare ``buf_4`` on the active bit, 490 um to ``hold_s1``
     - c25
   * -
     - inverted hold and the clear, as at 125 MHz
     - ``inv_1`` c04; pairs in c20 (2), c21 (2), c12

In all, 19 spares at 125 MHz (6 ``sdfrbpq_1``, 5 ``nand2_1``, 7 ``inv_1``,
``a21oi_1``) and 21 at 7.2 ns (6 ``sdfrbpq_1``, 6 ``nand2_1``, 6 ``inv_1``,
``nor2_1``, ``mux2_1``, ``buf_4``); the other 669 and 667 stay free and
tied, which ``make spare-report`` with the list of used spares checks
(PASS in both grades). The 125 MHz survey passed over one spare, the
inverter ``spare_c31_09_inv_1``, whose output lies beside a clock wire with
a non-default rule.

Each flip-flop is clocked from a leaf of the gated clock net of the register
that it runs beside: the mode write gate (shadow), the commit gate (active)
and the aligner's stage 1 to 4 gates (``hold_s1`` to ``hold_s4``). The shadow
and active bits take a buffer net of the core pipeline reset, as the register
file's bits do; the stage flops keep ``RESET_B`` on its high tie, as the
freeze flops have no reset. Every used flop keeps ``SCE`` and ``SCD`` on their
low ties.

The clock leaves as measured in the edit session, on placement estimates at
the slow corner (``reports/eco_clock_leaves.rpt`` of the ECO folder), are
given with the release figures below.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz
     - 7.2 ns
   * - spares taken
     - 19
     - 21
   * - nets rerouted (of them tie nets of the clusters that gave spares)
     - 90 (54)
     - 101 (61)
   * - nets held, with patch rectangles
     - 38,059, 63,606
     - 35,804, 60,306
   * - detailed route
     - 0 violations after 3 iterations, 0 antenna faults
     - 0 violations after 3 iterations, 0 antenna faults
   * - layers of the rerouted wiring
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal4, Via1 to Via3
   * - cells added, removed, resized, moved (``[frozen]``)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - stage time, edit + route + final
     - 169 + 257 + 72 = 498 s
     - 174 + 225 + 70 = 469 s

Clock leaves in the edit session, slow corner: the spare's clock pin on the
placement estimate, and the leaf's latest sink on sign-off's parasitics
before the edit (insertion ns / slew ps):

.. code-block:: text

   125 MHz
   clknet_1_0__leaf_u_regfile.mode_clk      2 sinks  spare_c23_01  2.350 / 77.8   before 2.457 / 36.9
   clknet_2_3__leaf_u_regfile.control_clk   5 sinks  spare_c24_00  2.324 / 137.4  before 2.378 / 60.1
   clknet_3_6_0_u_aligner.clock_s1          6 sinks  spare_c10_00  2.278 / 90.7   before 2.402 / 77.4
   clknet_3_6_0_u_aligner.clock_s2          6 sinks  spare_c10_01  2.263 / 81.8   before 2.391 / 71.4
   clknet_3_5_0_u_aligner.clock_s3          7 sinks  spare_c11_01  2.281 / 110.4  before 2.424 / 98.2
   clknet_1_1__leaf_u_aligner.clock_s4      6 sinks  spare_c12_01  2.333 / 146.4  before 2.422 / 82.7
   7.2 ns
   clknet_1_0__leaf_u_regfile.mode_clk      2 sinks  spare_c23_01  2.290 / 68.6   before 2.363 / 35.8
   clknet_2_3__leaf_u_regfile.control_clk   5 sinks  spare_c24_00  2.220 / 70.6   before 2.313 / 53.0
   clknet_3_1_0_u_aligner.clock_s1          6 sinks  spare_c17_00  2.164 / 103.0  before 2.191 / 73.1
   clknet_3_7_0_u_aligner.clock_s2          6 sinks  spare_c02_00  2.145 / 129.7  before 2.185 / 89.7
   clknet_3_7_0_u_aligner.clock_s3          7 sinks  spare_c02_01  2.139 / 117.8  before 2.180 / 73.9
   clknet_1_0__leaf_u_aligner.clock_s4      7 sinks  spare_c04_01  2.227 / 81.8   before 2.351 / 71.3

The placement estimate reads insertion about 0.1 ns lower and slew higher
than sign-off's parasitics, so these figures only compare leaves; the bars
below are sign-off's.

Bars before and after
---------------------

Release 1.5's figures are those of its release run on 313857d
(``runs/release_1.5.rst``); release 1.6's are the pre-release runs named
above. Each bar is the issue's target for the ECO layout of each grade.

.. list-table::
   :header-rows: 1

   * - Item
     - Bar
     - 125 MHz, 1.5 -> ECO
     - 7.2 ns, 1.5 -> ECO
   * - sign-off
     - SIGNOFF PASS
     - PASS -> PASS (31 passed)
     - PASS -> PASS (31 passed)
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0
     - 0, 0, 0, 0; 76
     - 0, 0, 0, 0; 86
   * - setup, ``func``, slow
     - >= +0.40 ns
     - +0.560 -> +0.559 ns
     - +0.459 -> +0.459 ns
   * - hold, fast, every mode
     - >= +0.05 ns
     - +0.078 -> +0.078 ns
     - +0.082 -> +0.082 ns
   * - clock insertion, worst flop with the used flops, sign-off, slow
     - <= 2.60 ns
     - 2.575 -> 2.576 ns (4,709 flops)
     - 2.577 -> 2.577 ns (4,766 flops)
   * - flop clock-pin slew, typical, worst
     - <= 125 ps
     - 113.2 -> 113.2 ps
     - 95.5 -> 95.5 ps
   * - hold buffers
     - unchanged
     - 532 -> 532
     - 446 -> 446
   * - clock network power, sustained workload (estimate)
     - <= 11.5 / 12.9 mW
     - 10.80 -> 10.81 mW
     - 11.98 -> 12.00 mW
   * - macro groups, worst setup, slow
     - >= +0.40 ns
     - +0.828 -> +0.828 ns (port-B address)
     - +0.604 -> +0.601 ns (read data)
   * - macro groups, worst hold
     - >= +0.05 ns
     - +0.088 -> +0.088 ns (port-A write data, fast)
     - +0.145 -> +0.143 ns (port-A write data, fast)
   * - latency, throughput
     - unchanged
     - 10 cycles, 512 -> 10, 512
     - 11 cycles, 512 -> 11, 512
   * - coverage lines / branches, mutants, on the patched RTL
     - >= 90 %, 26 of 30, 14 of 20
     - 97.6 / 96.1 % -> 97.6 / 96.2 %; 100 % and 100 %
     - 97.7 / 96.2 % -> 97.7 / 96.2 %; 100 % and 100 %
   * - port skew, clock skew, gate clock-pin slew (listed)
     - 0.10 ns, 0.30 ns, 125 ps
     - 0.154 -> 0.154 ns; 0.288 -> 0.288 ns; 134.8 -> 134.8 ps
     - 0.211 -> 0.205 ns; 0.394 -> 0.390 ns; 100.1 -> 100.1 ps
   * - total power, sustained workload (estimate)
     -
     - 79.54 -> 79.58 mW
     - 88.10 -> 88.14 mW
   * - DRC, LVS
     - clean
     - clean -> clean
     - clean -> clean

The ECO layouts' own reports (``make gain-hold-reports``) all passed:
``insertion-signoff`` with 6 used spare flip-flop clock pins measured as
design flops, ``macro-paths``, ``spare-report`` (669 and 667 free spares
tied, 19 and 21 used), ``cell-classes`` with the class "used spare cells"
(464.5 and 497.2 um2), ``scan-shift`` (all 8 chains shift exactly their
length, 4,703 and 4,760 flops, the used flops on no chain), the clock tree
report and the views' read-back (131 and 130 s). The port skew, the 7.2 ns
clock skew and the three 125 MHz gates at 134.8 ps stay listed misses of
release 1.5; no new trial was made for them.

Equivalence and benches
-----------------------

Sign-off's ``equiv`` compares each ECO netlist with the patched copy's
synthesis, register by register, and ``rtl`` with the patched RTL: PASS in
both grades (6 of 6 items each, compared with ``scan_en`` = 0 and
``test_mode`` = 0, the scan outputs not compared). The spare flip-flops were
matched to ``shadow_mode[2]``, ``active_mode[2]`` and ``hold_s1`` to
``hold_s4`` by function. The revised random bench passed on the patched RTL,
on the synthesis and on the ECO netlist (``bench`` 15 of 15, ``gatesim`` 22 of
22, in each grade). Sign-off runs the directed bench, with the five hold
tests, in ``coverage`` and ``mutants`` on the RTL only; the directed bench was
not run on the ECO netlists. A Verilator build of it on the 125 MHz ECO
netlist with the kit's cell models failed even the unchanged ``init_sweep``
case (no register acknowledge), so the set-up, not the ECO, was at fault, and
it was set aside.

The eqy proof of ``make gain-hold-equivalence`` (in ``make signoff`` and CI)
shows that the patched RTL, with ``u_regfile.shadow_mode[2]`` cut to 0 in the
proof's script, equals release 1.5's RTL of each grade: PASS, 1,207 of 1,207
partitions at 125 MHz in 55 s and 1,219 of 1,219 at 7.2 ns in 59 s, on the
pre-release working tree. Its self-test sees four bad inputs fail: the proof
without the cut (unmatched ``u_aligner.hold_s1``), the bit cut to 1, a cut of
a register that does not exist, and a missing RTL folder.

The revised benches' difference from release 1.5's benches, hunk by hunk with
its reason:

.. list-table::
   :header-rows: 1

   * - File, hunk
     - Change
     - Reason
   * - model, ``MODE_RESET``
     - 3 bits, ``3'h3``
     - bit 2 resets to 0
   * - model, events
     - new ``EV_GAIN_HELD``, "gain held, adapting", last before ``EV_COUNT``;
       ``EV_DECISION_ZERO`` and ``EV_DECISION_MIN`` need the hold off
     - the arithmetic test must reach a held, adapting subband, and the
       existing decision cases must still be reached by an adapting gain
   * - model, ``refine``
     - argument ``hold``; term 0 takes a zero decision in its update when set
     - the RTL clears the gain lane's decision and leaves the prediction alone
   * - model, ``flight_t``, ``expected_t``, ``compute``, ``output_due``
     - fields ``adapt``, ``hold``, ``old_set``; the symbol's bit from the set
       that its beat 0 selected
     - the benches check a held subband's gain against the set it read,
       outside the arithmetic
   * - model, ``control_t``, ``write_register``, ``preview``, ``gather``
     - ``mode`` 3 bits, ``data[2:0]`` written
     - bit 2 in the shadow and active sets and read back
   * - random bench, counters and summary
     - ``held_subbands``, ``held_leak_changed``, one summary line
     - shows in each log how much hold a run saw; the arithmetic test's
       requirement
   * - random bench, ``check_hold``
     - a held, adapting subband must keep gain re and im of the set it read; a
       frozen one under the hold keeps its whole set; held subbands whose
       leakage moved are counted
     - a direct check of the hold on every output beat of every run
   * - random bench, ``write_control``
     - argument ``hold`` (default -1 keeps the random fill), 0 or 1 overrides
       bit 2
     - per-test choice of the bit with the random stream unchanged
   * - random bench, ``test_workload``
     - ``hold`` = 0
     - the workload is the figures and power run and stays release 1.5's
       traffic
   * - random bench, ``arith_symbol``, ``test_arith``
     - every release 1.5 symbol drives bit 2 = 0; two new symbols, MODE 7 with
       20% notched and MODE 5; fails if no held subband moved a leakage term
     - every arithmetic case stays reachable with release 1.5's stimulus, and
       the new case and the leakage under the hold are required
   * - directed bench, ``check_hold`` and ``seen_set``
     - each subband of a planned symbol against the block's own last output
       and the test's bits
     - frozen, held, held with leakage off, adapting: each must show in the set
   * - directed bench, five tests
     - ``hold_boundary``, ``hold_notch``, ``hold_enables``, ``hold_reset``,
       ``hold_registers``
     - the commit boundary (subband 0 of the new symbol and the last subbands
       of the one before, back to back), notches, bits 0 and 1 at 0, the first
       symbol after a core reset, read-back and reset value

Bit 2 is left random in the cadence, restart, pilots, commit, resets and
random tests of the random bench. In the pre-release runs all 11 random and
10 directed runs passed on the patched RTL of both grades; on release 1.5's
RTL 9 (125 MHz) and 10 (7.2 ns) random runs and the six new directed runs
failed, and eight wrong RTL variants (hold one stage late, beside stage 0,
leakage also cleared, notch or bit 0 ignored under the hold, hold only with
leakage, reset keeping the bit, no read-back) each failed at least one new
directed test, 125 MHz only.

Faults that no chain tests
--------------------------

The six used flip-flops of each grade are on no scan chain, as the plan asks,
so a stuck-at fault at their D, Q, clock or reset pins is not observed by the
scan test, nor is one on the read-back gates, the inverted hold and the
clear's ten gates, except where it reaches a chain flop through the logic
(the stage-5 decision flops and ``access_rdata[2]`` are on chains, so a fault
that forces the clear or the read-back on is observable at capture, but one
that needs the hold flops to load is not). The faults are 6 flops with 4
functional pins each, and 13 (125 MHz) or 15 (7.2 ns) gates; their fault
coverage was not computed.

Runs that failed
----------------

Each row is also in ``runs/runs.rst``.

* First route sessions, both grades: 7 and 5 Metal2 spacing violations that
  11 iterations did not remove, at tie nets of the spare clusters and at pins
  beside held wiring. Routing on Metal1 as well left them as they were. The
  stage then routed every tie net of a cluster that gave a spare and widened
  clock wires by their rule's spacing in the room check, which left one
  violation in each grade; ``reroute net6563`` and ``reroute _03408_``
  removed those.
* 125 MHz with ``hold_s4`` in cluster 5: antenna fault on ``gain_hold_s3``,
  Metal3 cumulative ratio 446 against 200 at ``hold_s4/D``. ``hold_s4``
  moved to cluster 12.
* 7.2 ns, first complete sign-off: routing FAIL, ten Metal2 spacing
  violations and a Metal3 short against held wiring, and LVS FAIL on the
  short. The held copy had left out the router's patch rectangles; the stage
  now reads them from the base's DEF.
* 7.2 ns with the patches held: antenna fault on ``gain_hold_active``, ratio
  222 against 200 at ``hold_s1/D``. A spare ``buf_4`` now splits the net.
* Both grades with the patches held: the 125 MHz sign-off passed all but its
  record, but the 7.2 ns one failed routing and DRC (rule M2.b) at three
  spots against patches of nets with escaped names (``stage_valid\[3\]``),
  which the stage's list parsing had dropped. Split on blanks, they are held,
  and both layouts route clean.
* Sign-off's routing check reported none of these faults of the route
  session; the session's own checker had seen 0 violations each time.
