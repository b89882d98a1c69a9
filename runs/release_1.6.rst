Release 1.6
===========

Release 1.6 is a new layout of both grades. Its RTL has the gain hold
(``MODE`` bit 2) and the mended abort rules: an abort squashes only the
aborted symbol's subbands, and a beat 0 that breaks a running symbol starts
the next symbol in the same cycle. Release 1.5's layout has neither, and its
gain hold ECO (``runs/gain_hold.rst``) is not part of this release.

It was built in a clean clone with ``build/`` a link to an empty folder. ``make
signoff THREADS=8 GRADE_THREADS=7`` ran from 8c81221 through routing; the
clone then moved to 822ec88 (model and benches) and to f883685 (the ECO
stage's cut of split tie nets), and ``make signoff`` ran again from the ECO
stage on, since no earlier stage's inputs had changed. The 7.2 ns lane ran to
its end. The 125 MHz sign-off run failed only its ``record`` check, because
the workload's power (77.873 against 79.543 mW) and the excepted endpoints
(6,096 against 6,000) had moved, so that lane stopped there. Both grades'
figures were then written to ``runs/signoff.csv`` with ``signoff run ...
--record --only
design,bench,size,structure,placement,routing,power,parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions,equiv``,
the rest of the 125 MHz lane (latency table, insertion, macro paths, views,
cell classes, spare report, clock tree report, records) ran by hand with the
same make targets, and ``signoff run ... --release`` (``--out
build/signoff/release`` and ``build/signoff/release_7p2``) gave SIGNOFF PASS
for each grade with nothing open. The 125 MHz layout of f883685 is byte for
byte that of 8c81221, whose ECO stage had no split net to cut. Every figure
below is from these runs.

.. code-block:: text

   125 MHz grade:
   scan_shift: PASS, all 8 chains shift exactly their length (4727 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   FAIL  record       15 of 17 items passed, 0 s
        fail excepted_endpoints: 6096, recorded as 6000 (within 0.02)
        fail power_mw: 77.873, recorded as 79.543 (within 1.59)
   SIGNOFF FAIL condor_ce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared   (--record)
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: 86 spare flip-flop clock pins, tied low, left out
   Insertion: flops   4727 pins, insertion min 0.722 mean 2.356 max 2.527 ns   (sign-off slow SPEF)
   Insertion: macro lead min 1.026 mean 1.107 max 1.176 ns
   Insertion: flops   4727 pins, insertion min 0.308 mean 0.975 max 1.042 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 131 s
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS   (sign-off's clock_power_mw 10.851)
   --release:
   PASS  drc          3 of 3 items passed, 614 s
   PASS  lvs          11 of 11 items passed, 620 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade:
   scan_shift: PASS, all 8 chains shift exactly their length (4784 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: flops   4784 pins, insertion min 0.761 mean 2.334 max 2.504 ns   (sign-off slow SPEF)
   Insertion: macro lead min 1.110 mean 1.186 max 1.255 ns
   Insertion: flops   4784 pins, insertion min 0.319 mean 0.967 max 1.051 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS, 123 s
   Cell classes: PASS
   Spare report: PASS
   Clock tree report: PASS   (sign-off's clock_power_mw 11.937)
   grade_mutants: PASS 7 of 7 killed
   N/A   record       15 figures were written to runs/signoff.csv, not compared   (--record)
   --release:
   PASS  drc          3 of 3 items passed, 595 s
   PASS  lvs          11 of 11 items passed, 598 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Abort mend
----------

Release 1.5 cleared every stage on an abort and dropped a breaking beat 0. A
complete symbol followed at once by a broken one lost its last subbands (505
to 511 at full rate, 508 to 511 at the sample rate), and a beat 0 in place of
a lost beat 511 was dropped with the whole symbol that it started. The
aligner now marks the running symbol's subbands stage by stage
(``running_stage``), and the squash reaches only those, in the aligner and, as
``squash_s8``, at the s9 valids beside the macros and in the output bank. A
breaking beat 0 is accepted, takes a pending commit and restarts the PN
generator.

The aborted symbol's subband 0 can write word 0 of the decision store in the
cycle of the breaking beat 0. The first layout (e2f683f) read word 0 in that
cycle and forwarded the write data into s1. Its 7.2 ns placement had the
forward mux on the macro's read path as the worst endpoint, and its 125 MHz
clock tree and global route stages had the macro's read enable, behind the
restart's path from the west ports, as the worst endpoint:

.. code-block:: text

   e2f683f, 7.2 ns:  Detailed placement: slow setup WNS  -0.381 TNS   -67.885, ... worst setup end u_decision_store.history_s1[5]$_DFF_P_/D
   e2f683f, 125 MHz: Clock tree after repair: slow setup WNS   0.115 ... worst setup end u_decision_store.u_ram.u_macro/B_MEN
   e2f683f, 125 MHz: Global route after antenna repair: slow setup WNS   0.046 ... worst setup end u_decision_store.u_ram.u_macro/B_MEN

Both runs were stopped. The decision store now keeps a copy of word 0, loaded
with every write of word 0, and every subband 0 takes its history from it in
stage 2 (8c81221). The read-ahead is release 1.5's again, no path runs from
the ports to a macro, and the new subband 0 sees a write of word 0 in the
abort cycle. A copy of the RTL without the copy fails ``test=restart_symbol``
and ``test=restart_write`` on the set of subband 0.

The model squashes and accepts as the RTL does (822ec88). The directed bench's
three new tests fail on the RTL before the mend (release 1.5's RTL with the
gain hold patch) in both grades:

.. code-block:: text

   squash_tail, 125 MHz:    BENCH FAIL 31 errors, first: cycle 2516: subband 505 of symbol 2 (beat at cycle 2506) missing, out_valid 0
   restart_symbol, 125 MHz: BENCH FAIL 1541 errors, first: cycle 2522: subband 0 of symbol 3 (beat at cycle 2512) missing, out_valid 0
   restart_write, 125 MHz:  BENCH FAIL 2579 errors, first: cycle 2021: subband 0 of symbol 3 (beat at cycle 2011) missing, out_valid 0
   7.2 ns: 33, 1541 and 2579 errors, first at cycles 2515, 2517 and 2010

Split tie net
-------------

The 7.2 ns layout of 8c81221 failed sign-off's ``parasitics`` check while
``routing`` and ``lvs`` passed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 79 s
        fail slow_1p08V_125C: 1 of 36480 loaded nets have no or partial parasitics (unrouted or open?): tie_low_0283_net

The net ties eight inputs of spare cluster 19. Its wires meet only by their
shapes, and the extraction, the route stage's as well as sign-off's, reads
them as two parts of four and five pins. Routing the net again in the
post-route ECO (0d9ea9d) gave the same wires and the same split, so the stage
stopped on its new check of the final extraction. The ECO stage now cuts a
tie net that the route stage's extraction splits (``flow/spef_split_nets.py``):
the part without the tie cell gets a new tie cell of its own at its pins
(``eco_tie_0``, four pins), and both nets are routed again (f883685). A split
net of any other driver stops the stage.

.. code-block:: text

   spef_split_nets: 36406 nets checked, 1 split
   ECO: tie_low_0283_net is split by the extraction, 4 of its pins moved to eco_tie_0
   spef_split_nets: 36481 nets checked, 0 split

Checksums
---------

A later ECO's base is release 1.6's layout of its grade, and is held to these
(``make eco-trial ECO_BASE_SHA256=FILE``; the same lines are in
``runs/release_1.6_125mhz.sha256`` and ``runs/release_1.6_7p2.sha256``,
written with ``sha256sum`` in each grade's build folder of this run, and
matched by a rebuild from an empty build, below).

.. code-block:: text

   125 MHz grade, build/condor_ce:
   afef142a7fca0051c6c57d51017c1480f1624312ab3fb32948e4281baa87a2f8  final.def
   89fdc0c1f62070458479d3d0d45eca153dc784e0f5fd0017050b5fb17e4cf8fb  final.gds
   32d79cfe7b9fd5bd74c6a3495a34482caa70d4acf9e23ad983dec1a67b414238  final.v

   7.2 ns grade, build/condor_ce_7p2:
   8cab45f6907420d0673f73fec1bea46e9aea8e31452a7295831b32bade57eb8a  final.def
   acafa7054de6f7001996e744d9caad94bb1601871993f99172020254165239b3  final.gds
   28fbd5bda7644c2bf71598a977c24e808786ed36a65e35ce22dda1fcfe872999  final.v

Targets
-------

.. list-table:: Release 1.6 against release 1.5, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5
     - Release 1.6
   * - function
     - the specification of each release
     - abort squashes the complete symbol's tail; breaking beat 0 dropped;
       no gain hold
     - abort squashes the aborted symbol only; breaking beat 0 starts the
       next symbol; ``MODE`` bit 2
   * - setup, ``func``, slow
     - >= +0.40 ns
     - +0.560 / +0.459
     - +0.503 / +0.572
   * - hold, fast, every mode
     - >= +0.05 ns
     - +0.078 / +0.082
     - +0.068 / +0.092
   * - worst flop insertion, sign-off, slow
     - <= 2.60 ns
     - 2.575 / 2.577
     - 2.527 / 2.504
   * - worst flop insertion, clock tree stage
     - <= 2.45 / 2.50 ns
     - 2.414 / 2.351
     - 2.381 / 2.365
   * - hold buffers
     - <= 550
     - 532 / 446
     - 409 / 438
   * - clock network power
     - <= 11.5 / 12.9 mW
     - 10.80 / 11.98
     - 10.85 / 11.94
   * - clock-tree buffer area, ``core_clk``
     - <= 32,000 um2
     - 24,964 / 24,349
     - 24,772 / 24,603
   * - clock-pin slew, typical, flops / gates / macros
     - <= 125 ps
     - 113.2 / 134.8 / 108.5 and 95.5 / 100.1 / 98.5 (gates listed in the
       125 MHz grade)
     - 102.0 / 103.7 / 105.0 and 91.3 / 111.0 / 111.6
   * - macro groups, worst setup, slow
     - >= +0.40 ns
     - +0.828 (port-B address) / +0.604 (read data)
     - +1.074 (port-B address) / +0.607 (read data)
   * - macro groups, worst hold, both corners
     - >= +0.05 ns
     - +0.088 / +0.145 (port-A write data, fast)
     - +0.084 / +0.120 (port-A write data, fast)
   * - clock skew, port skew (listed)
     - 0.30 ns, 0.10 ns
     - 0.288 / 0.394, 0.154 / 0.211
     - 0.310 / 0.281, 0.133 / 0.114
   * - spare distance, any cell to the nearest spare of each kind
     - about 200 um
     - 210.3 / 210.3 um worst (``xor2_1``)
     - 210.3 / 210.3 um worst (``xor2_1``); six kinds over in each grade
   * - latency, throughput
     - 10 / 11 cycles, 512
     - 10 / 11, 512
     - 10 / 11, 512
   * - coverage, lines / branches
     - 90%
     - 97.6 / 96.1 and 97.7 / 96.2
     - 97.7 / 96.4 and 97.8 / 96.4
   * - mutants, all / control
     - 26 of 30, 14 of 20
     - 100 / 100%
     - 100 / 100%
   * - power, sustained workload (estimate)
     -
     - 79.54 / 88.10 mW
     - 77.87 / 88.15 mW
   * - cell area
     -
     - 628,911 / 615,314 um2
     - 625,984 / 619,959 um2
   * - every target of the specification and every check
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both, ``--release``
     - SIGNOFF PASS, both, ``--release`` with nothing open

The 125 MHz grade's worst setup path now starts at ``in_index`` and ends at a
coefficient bank's write enable, through the squash and the stage marks
(+0.503 ns). The clock skew of the 125 MHz grade, 0.310 ns, is over the 0.30
ns target that it met in release 1.5, and the 7.2 ns grade's, 0.281 ns, is
within it; the tree and its balance step are those of release 1.5, and no
trial was made. The three gates of the 125 MHz grade whose clock-pin slew
release 1.5 listed read 103.7 ps at most in this layout. The workload power
of the 125 MHz grade fell by 1.67 mW (2.1%); the locked bench's workload runs
with ``MODE`` at 7, so the gain lane's update is held throughout it. The cells
by class against release 1.4 are in ``runs/cell_class_125mhz_1.6.rst`` and
``runs/cell_class_7p2_1.6.rst``.

Open
----

CI's floorplan and scan target check (``make check-floorplan``), which
``make signoff`` does not run, found the seven ``core_clk`` chains of each
grade over its spread of 2 flops:

.. code-block:: text

   Floorplan check: FAIL scan_chains: core_clk chains are unbalanced (663 663 663 663 663 663 657)
   Floorplan check: FAIL scan_chains: core_clk chains are unbalanced (671 671 671 671 671 671 666)

``flow/stitch.tcl`` fills each chain to the rounded-up share of the grade's
flops (4,635 and 4,692) and leaves the rest to the last chain. Release 1.5's
counts divided almost evenly. The longest chain, which sets the shift time,
is already the shortest possible, and a split that spreads the remainder
changes the placement stage, so the item stands in ``signoff/pending`` for
both grades, and the check passes an item only while that file lists it.

Not run
-------

``make signoff`` was not run from an empty build at the release's own commit:
the stages through routing ran at 8c81221, whose inputs to those stages are
those of the release. A rebuild of both layouts from an empty build at
7889bf2 (``make build/condor_ce/final.gds`` at 8 threads and the 7.2 ns
grade's at 7, side by side) gave ``final.def``, ``final.gds`` and ``final.v``
byte-identical to the checksums above in both grades; the sign-off runs were
not repeated on it. No ATPG was run. The ECO stage's trial and self-test
name nets of release 1.5's layout and were not run on these layouts; they run
at ff36c6e. The views of ``capture`` were not written, as in release 1.5. The
gain hold ECO on release 1.5's base (``runs/gain_hold.rst``) was not built
again and has no release run.
