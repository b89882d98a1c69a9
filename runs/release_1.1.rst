Release 1.1
===========

Release 1.1 was built from a clean clone of commit c98013d beside the locked
limits, with ``build/`` a link to an empty folder, by ``make signoff
THREADS=8``, and judged by ``signoff run signoff/condor_ce.toml --release``
(``--out build/signoff/release``, started when ``make signoff`` reached its
sign-off run). The RTL and the synthesized netlist are those of release 1.0.
The layout differs in placement and in the post-route repair, and the hand-off
in the abstract and its read-back.

.. code-block:: text

   Global placement: 94 registers held at the pins of quarter-turned macros
   Ties: sg13g2_tiehi, 4076 loads (496 macro pins) on 783 cells, 5683 um2, largest span 96.9 um, loads per cell 1 78 2 54 3 91 4 68 5 87 6 134 7 62 8 209
   Ties: sg13g2_tielo, 1446 loads (1446 macro pins) on 183 cells, 1328 um2, largest span 38.8 um, loads per cell 5 1 7 15 8 167
   Ties: 40076 um2 with a cell per load, 7011 um2 shared
   ECO: 0 macro inputs buffered for slew
   ECO, extracted: slow setup WNS   0.515 TNS     0.000, hold WNS   0.309 TNS     0.000 ns
   ECO, extracted: fast setup WNS   2.696 TNS     0.000, hold WNS   0.072 TNS     0.000 ns
   scan_shift: PASS, all 8 chains shift exactly their length (4703 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   make signoff:
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Insertion: flops   4703 pins, insertion min 0.805 mean 2.031 max 2.158 ns   (sign-off slow SPEF)
   Insertion: flops   4703 pins, insertion min 0.348 mean 0.902 max 0.979 ns   (sign-off fast SPEF)
   access feed VDD 16 TopMetal2 straps, 640 TopVia2 vias, 640 of 640 feed points fed, 640 of them clear of obstructions
   access feed VSS 15 TopMetal2 straps, 585 TopVia2 vias, 585 of 585 feed points fed, 585 of them clear of obstructions
   access pins 379 of 379 block pins routed to their top port, 0 routing violations
   Cell classes: PASS
   --release:
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Tie cells
---------

Placement used to split every constant into its own tie cell
(``repair_tie_fanout``, which groups nothing with or without
``-max_fanout``). ``flow/share_ties.tcl`` now runs after scan stitching. It
groups flop pins around seeds taken row by row, the nearest first, within
40 um of the seed, and macro pins in runs along their edge. A group holds at
most eight loads, the Liberty fanout limit. Half of the 3,579 flops without a
reset have seven others within 26 um (Manhattan) and three quarters within
35 um, so most groups fill. Eight tied macro pins span 10 to 30 um of an
edge. The tie count fell from 5,522 to 966 and their area from 40,076 to
7,011 um2. The sign-off run's fanout check passes.

Bank 0's read registers
-----------------------

In release 1.0 the read data of bank 0, the only coefficient macro turned by
a quarter, passed three repeaters to its ``read_s2`` registers. At global
placement the 32 registers already sat 437 um on average from their pins,
while every other bank's sat within 13 um. The offset of the registers from
their pins was (+206, -232) um, and half the difference of the macro's sides
is 232 um. The global placer takes the centre of a turned macro as if it were
not turned, so it placed these registers by pins 232 um east and 232 um
south of the real ones. Bank 0's write data registers followed the same
false pins, which is why three of its ``A_DIN`` pins broke the slew limit and
needed the ECO's buffers.

Global placement now holds every flop that shares a two-pin net with a
quarter-turned macro (94 flops of bank 0 and the decision store) beside its
pin, and releases them before legalization. Bank 0's read registers now sit
21 um from their pins with no repeater, the ECO buffers no macro input, and
the static drop fell from 0.21% to 0.07%, because the 1.0 worst point was the
crowd of displaced registers at the east edge.

Margins
-------

The first layout with both changes (commit a0904d4) read +0.471 ns after the
ECO's extraction, 0.032 ns under release 1.0. The ECO sized cells to a margin
of 0.5 ns on the route's extraction and lost 0.029 ns at the next
extraction, where 1.0 had overshot to +0.536 ns. With a sizing margin of
0.55 ns (e012e4e) the extracted slack is +0.515 ns and sign-off reads
+0.515 ns.

A sink buffer of ``sg13g2_buf_4`` in place of ``sg13g2_buf_16`` was tried on
the clock tree (CTS and global route only). It raised the flops' insertion
estimate from 2.150 to 2.349 ns, left the design area 428 um2 larger and
global-route setup at +0.000 against +0.108 ns, so it was not adopted.

Before and after
----------------

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - release 1.0, c7485b9
     - release 1.1, c98013d
   * - setup slack, ``func`` slow
     - +0.503 ns
     - +0.515 ns
   * - hold slack, fast (both modes)
     - +0.068 ns
     - +0.071 ns
   * - ``shift`` slow, worst of setup and recovery
     - +2.542 ns
     - +2.120 ns
   * - west inputs, worst setup
     - +0.503 ns
     - +0.515 ns
   * - east outputs, worst setup
     - +1.353 ns
     - +1.352 ns
   * - clock latency, skew, port skew (``core_clk``, slow)
     - 2.08, 0.350, 0.129 ns
     - 1.96, 0.197, 0.070 ns
   * - insertion, sign-off slow SPEF (flops max, macros)
     - 2.306 ns, 0.959 to 1.014 ns
     - 2.158 ns, 0.944 to 0.987 ns
   * - insertion, sign-off fast SPEF (flops max, macros)
     - 1.039 ns, 0.438 to 0.466 ns
     - 0.979 ns, 0.430 to 0.460 ns
   * - insertion, flow estimate (flops max)
     - 2.257 ns
     - 2.100 ns
   * - cell area, utilization
     - 688,592 um2, 48.9%
     - 651,751 um2, 47.9%
   * - placed cells
     - 42,264
     - 37,466
   * - tie cells, area
     - 5,522, 40,076 um2
     - 966, 7,011 um2
   * - power on the workload, of it clock, macros (estimate)
     - 89.67, 20.80, 40.73 mW
     - 89.09, 20.32, 40.72 mW
   * - static drop, worst rail
     - 0.21% (2.55 mV)
     - 0.07% (0.79 mV)
   * - wire length
     - 2,438,957 um
     - 2,404,757 um
   * - coverage, lines and branches
     - 97.6%, 96.1%
     - 97.6%, 96.1%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC, LVS
     - 0 with the full deck, clean
     - 0 with the full deck, clean

The flow's insertion estimate reads 0.049 ns (1.0) and 0.058 ns (1.1) under
the sign-off slow figure, because it uses the route's nominal extraction of
the database before the ECO.

.. include:: ../doc/cell_class_table.rst

Clock-tree buffers are the largest class after flops and logic (9.8%).
Every buffer of the tree, leaves included, is ``sg13g2_buf_16``, because the
tree builder takes the strongest buffer of its list for the sinks
(CTS-0051), and the 167 gated branches each get their own subtree. A smaller
sink buffer gave no area back (above), so the class is left as it is.
Timing-repair buffers fell by 166 and hold buffers by 45 with bank 0's
registers back at their pins.

What was not run
----------------

``--release`` leaves the kit's extra DRC rules out at this size; the whole
run of ``make signoff`` ran them. The capture cycle of the scan test is no
mode of the SDC and was not timed, and no ATPG was run. The SRAM macros are
black boxes to LVS. Power and the macros' timing rest on the kit's SRAM
Liberty, a typical table (estimate). The other known weaknesses are listed in
``doc/weaknesses.rst``.
