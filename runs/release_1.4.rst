Release 1.4
===========

Release 1.4 holds both grades from one source per module, mapped with one
Liberty, with the register tree of ``runs/clock_balance.rst`` (trial c) and
the ``capture`` mode. It was built from a clean clone of commit 3ff6794 beside
the locked limits, with ``build/`` a link to an empty folder, by ``make
signoff THREADS=8 GRADE_THREADS=7`` (06:29 to 08:15, 6,324 s, exit 0, records
included). Each configuration was then judged by ``signoff run ...
--release`` (``--out build/signoff/release`` and
``build/signoff/release_7p2``), started when both grades' make had finished
their own sign-off runs (07:57 to 08:11). The placed, final DEF and netlist
of each grade are byte-identical to those of trial c, whose sign-off runs with
``--record`` wrote ``runs/signoff.csv``, so every trial c figure of
``runs/clock_balance.rst`` is this release's.

.. code-block:: text

   125 MHz grade, make signoff:
   compare_release_netlist: PASS build/condor_ce/synth.v is identical to b642ddd
   equivalence: FAIL partition condor_ce.u_update.g_term.8.g_part.1.shifted not equivalent   (self-test, shift in stage 7)
   equivalence: PASS grade 125 MHz, 1206 of 1206 partitions proven equivalent to d018ade, 42 s
   scan_shift: PASS, all 8 chains shift exactly their length (4703 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: flops   4703 pins, insertion min 0.716 mean 2.402 max 2.559 ns   (sign-off slow SPEF)
   Insertion: macro lead min 1.099 mean 1.134 max 1.164 ns
   Insertion: flops   4703 pins, insertion min 0.307 mean 0.992 max 1.063 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS
   Cell classes: PASS
   Clock tree report: PASS   (all clock trees 10.777 mW, sign-off's clock_power_mw 10.777)
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade, make signoff:
   compare_release_netlist: PASS build/condor_ce_7p2/synth.v is identical to b642ddd
   equivalence: FAIL partition condor_ce.u_update.g_term.8.g_part.1.shifted not equivalent   (self-test, shift in stage 6)
   equivalence: PASS grade 7.2 ns, 1218 of 1218 partitions proven equivalent to d018ade, 38 s
   scan_shift: PASS, all 8 chains shift exactly their length (4760 flops)
   four_state: PASS on the synthesized netlist
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: flops   4760 pins, insertion min 0.755 mean 2.305 max 2.547 ns   (sign-off slow SPEF)
   Insertion: macro lead min 1.077 mean 1.161 max 1.226 ns
   Insertion: flops   4760 pins, insertion min 0.318 mean 0.953 max 1.035 ns   (sign-off fast SPEF)
   Macro paths: MACRO PATHS PASS   (slow and fast)
   views_readback: PASS
   Cell classes: PASS
   Clock tree report: PASS   (all clock trees 11.971 mW, sign-off's clock_power_mw 11.971)
   grade_mutants: PASS 7 of 7 killed
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Targets
-------

.. list-table:: Release 1.4 against release 1.3, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Release 1.4
   * - sources
     - one file per module
     - grade copies of the top and update
     - one top and one update, ``INPUT_STAGE`` and ``SHIFT_STAGE``
   * - equivalence with release 1.3's RTL
     - every partition proven
     - none
     - 1,206 / 1,218 of 1,206 / 1,218
   * - Liberty
     - one release in every stage
     - 0.1.4 in 125 MHz synthesis, 0.1.3 elsewhere
     - 0.1.3 everywhere
   * - latency
     - exactly 10 / 11 cycles
     - 10 / 11
     - 10 / 11
   * - clock skew, sign-off
     - <= 0.30 ns
     - 0.545 / 0.468
     - 0.278 / 0.372 (missed in the 7.2 ns grade)
   * - port skew, slow
     - <= 0.10 ns
     - 0.177 / 0.201
     - 0.160 / 0.201 (missed in both)
   * - hold buffers
     - <= 550
     - 682 / 691
     - 536 / 456
   * - worst flop insertion, sign-off, slow
     - <= 2.60 ns
     - 2.621 / 2.520
     - 2.559 / 2.547
   * - worst flop insertion, clock tree stage
     - <= 2.45 / 2.50 ns
     - 2.470 / 2.406
     - 2.408 / 2.351
   * - clock-pin slew, typical, flops / gates / macros
     - <= 125 ps
     - 111.6 / 109.8 / 150.4 and 113.6 / 123.4 / 141.4
     - 112.4 / 129.8 / 109.0 and 99.1 / 94.4 / 98.1 (gates missed in the 125 MHz grade)
   * - clock network power
     - <= 11.5 / 12.9 mW
     - 10.29 / 11.53
     - 10.78 / 11.97
   * - clock-tree buffer area, ``core_clk``
     - <= 32,000 um2
     - 23,377 / 23,460
     - 24,928 / 24,349
   * - setup, ``func``, slow
     - >= +0.40 ns
     - +0.601 / +0.461
     - +0.469 / +0.447
   * - hold, fast, every mode
     - >= +0.05 ns
     - +0.071 / +0.090
     - +0.070 / +0.078
   * - worst macro group setup, slow
     - >= +0.40 ns
     - +1.271 / +0.461 (read by a script outside the project)
     - +0.846 (port-B address) / +0.582 (read data)
   * - worst macro group hold, both corners
     - >= +0.05 ns
     - +0.097 / +0.124 (the same script)
     - +0.084 / +0.140 (port-A write data, fast)
   * - scan capture
     - timed at both corners
     - untimed
     - ``capture``, hold +0.070 / +0.078 at the fast corner
   * - power, sustained workload (estimate)
     -
     - 79.06 / 87.76 mW
     - 79.51 / 88.07 mW
   * - cell area
     -
     - 615,421 / 604,057 um2
     - 615,573 / 602,375 um2

The cells by class against release 1.3 are in ``runs/cell_class_125mhz_1.4.rst``
and ``runs/cell_class_7p2_1.4.rst``. The 125 MHz grade's clock-pin slew miss
is at three gates on one register-tree leaf (``clkbuf_leaf_39_core_clk_tap``,
``sg13g2_buf_4``, 129.8 ps at
``u_update.g_term[1].g_part[1].g_early_shift.u_gate_delta``), which the
placement estimate kept under the leaf slew limit. The flop pins, which
sign-off's own slew check reads, stay at 112.4 ps.

Not run
-------

No ATPG was run on the ``capture`` mode, and no tool checks that a pattern
pulses one clock only. The views of ``capture`` were not written. The
clock trim after routing of trial b is not part of the release.
