Release 1.3
===========

Release 1.3 holds both grades with the clock tree of ``runs/clock_power.rst``.
It was built from a clean clone of commit d018ade beside the locked limits,
with ``build/`` a link to an empty folder, by ``make signoff THREADS=8
GRADE_THREADS=7``, which builds the 125 MHz grade at 8 threads and the
7.2 ns grade at 7 threads side by side (01:04 to 02:45, 6,044 s). Each
configuration was then judged by ``signoff run ... --release`` (``--out
build/signoff/release`` and ``build/signoff/release_7p2``), started when both
grades' make had reached their own sign-off runs. The final DEF and netlist of
each grade are byte-identical to those of the runs with ``--record`` that
wrote ``runs/signoff.csv``, so every figure of ``runs/clock_power.rst`` is
this release's.

.. code-block:: text

   125 MHz grade, make signoff:
   compare_release_netlist: PASS build/condor_ce/synth.v is identical to c98013d
   scan_shift: PASS, all 8 chains shift exactly their length (4703 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: flops   4703 pins, insertion min 0.719 mean 2.342 max 2.621 ns   (sign-off slow SPEF)
   Insertion: macro lead min 0.962 mean 1.047 max 1.124 ns
   Insertion: flops   4703 pins, insertion min 0.307 mean 0.968 max 1.081 ns   (sign-off fast SPEF)
   Insertion: macro lead min 0.376 mean 0.408 max 0.440 ns
   views_readback: access self-test PASS, 6 of 6 faults found, 81 s
   views_readback: PASS, 195 s
   Cell classes: PASS
   Clock tree report: PASS   (all clock trees 10.289 mW, sign-off's clock_power_mw 10.289)
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade, make signoff:
   compare_release_netlist: PASS build/condor_ce_7p2/synth.v is identical to 377d71a
   scan_shift: PASS, all 8 chains shift exactly their length (4760 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: flops   4760 pins, insertion min 0.704 mean 2.293 max 2.520 ns   (sign-off slow SPEF)
   Insertion: macro lead min 0.969 mean 1.066 max 1.211 ns
   Insertion: flops   4760 pins, insertion min 0.302 mean 0.953 max 1.049 ns   (sign-off fast SPEF)
   Insertion: macro lead min 0.383 mean 0.421 max 0.472 ns
   views_readback: access self-test PASS, 6 of 6 faults found, 38 s
   views_readback: PASS, 116 s
   Cell classes: PASS
   Clock tree report: PASS   (all clock trees 11.527 mW, sign-off's clock_power_mw 11.527)
   grade_mutants: mutant shift_from_s6 killed by 2 runs of the directed testbench: test=step_boundary,seed=3 test=step_boundary,seed=4,cfg_phase_ns=12.9
   grade_mutants: PASS 7 of 7 killed
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 615 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0, records included, unlike release 1.2's run.

Targets against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - 125 MHz, 1.2
     - 125 MHz, 1.3
     - 7.2 ns, 1.2
     - 7.2 ns, 1.3
   * - clock network power (at most 12.0 / 13.4 mW)
     - 20.33 mW
     - 10.29 mW
     - 23.16 mW
     - 11.53 mW
   * - clock-tree buffer area (at most 32,000 um2)
     - 64,025 um2
     - 23,377 um2
     - 65,012 um2
     - 23,460 um2
   * - setup, ``func`` slow (at least +0.40 ns)
     - +0.515 ns
     - +0.601 ns
     - +0.497 ns
     - +0.461 ns
   * - hold, fast, both modes (at least +0.05 ns)
     - +0.071 ns
     - +0.071 ns
     - +0.071 ns
     - +0.090 ns
   * - insertion, worst flop, sign-off slow (at most 2.7 ns)
     - 2.158 ns
     - 2.621 ns
     - 2.190 ns
     - 2.520 ns
   * - macro lead, slow, mean (release 1.2's)
     - 1.073 ns
     - 1.047 ns
     - 1.065 ns
     - 1.066 ns
   * - macro read data, port-B address, port-A address, port-A write data, setup (at least +0.2 ns)
     - +1.309, +1.262, +5.521, +5.922 ns
     - +1.271, +1.695, +5.577, +5.935 ns
     - +0.497, +1.085, +4.778, +4.858 ns
     - +0.461, +1.056, +4.730, +4.904 ns
   * - port-A hold, fast, address and write data
     - +0.155, +0.130 ns
     - +0.262, +0.097 ns
     - +0.302, +0.146 ns
     - +0.278, +0.124 ns
   * - total power (estimate)
     - 89.09 mW
     - 79.06 mW
     - 99.39 mW
     - 87.76 mW
   * - static drop
     - 0.07% (0.79 mV)
     - 0.05% (0.62 mV)
     - 0.09% (1.08 mV)
     - 0.06% (0.67 mV)
   * - cell area, placed cells
     - 651,751 um2, 37,466
     - 615,421 um2, 37,434
     - 641,307 um2, 35,449
     - 604,057 um2, 35,387
   * - synthesized netlist
     - c98013d's
     - identical
     - 377d71a's
     - identical
   * - outline, pins, macro places, grid, trunk
     - frozen
     - unchanged
     - frozen
     - unchanged
   * - every check of the specification
     - SIGNOFF PASS
     - SIGNOFF PASS, ``--release`` PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, ``--release`` PASS

Release 1.2's figures come from its rebuild on this machine
(``runs/clock_power.rst``), which equals the release run's. The macro group
slacks and the release 1.2 macro lead were read by a script outside the
project from each run's layout and SPEF.

Directed testbench
------------------

``tb/condor_ce_directed_tb.sv`` runs under ``[[extra_bench]]`` in both
configurations, four runs each (``init_sweep``, ``abort_write`` and two
``step_boundary`` runs, about 0.5 s in all), and so counts in the bench,
coverage and mutant checks of every sign-off run and of CI. It builds on its
own with ``TB_BENCH=condor_ce_directed_tb tb/run.sh``. Each case compares
every output beat with the reference model.

- ``init_sweep`` (SG-5) puts beat 0 in the last busy cycle of the
  initialization sweep and, after a reset each, in each of the 24 cycles after
  it. The beat in the busy cycle must be dropped.
- ``abort_write`` (SG-7) lets subband 0 or 1 complete in the abort cycle (the
  cycle after it in the 7.2 ns grade) and sends the next beat 0 one cycle
  later, in 12 variants of subband, cadence and the abort's cause.
- ``step_boundary`` runs six back-to-back symbol boundaries, each taking a
  commit that changes every step class, while the register port writes at
  swept offsets. Only a boundary beat 0 that takes a changed step separates
  the shift of stage 7 from the register's live value.

Each case was run once on a copy of the RTL with its fix taken out, and
failed:

.. code-block:: text

   SG-5, 7.2 ns input stage without "& ~init_busy":
   BENCH FAIL 32 errors, first: cycle 1157: out_valid 1 with index 0 when no subband is due
   SG-5, 125 MHz aligner's accept without "& ~init_busy":
   BENCH FAIL 32 errors, first: cycle 1147: out_valid 1 with index 0 when no subband is due
   SG-7, coefficient write two cycles late (both grades):
   %Error: condor_ce_coef_store.sv:100: Assertion failed in condor_ce_directed_tb.dut.u_coef_store.g_bank[0]: port A and port B address word 0 in one cycle
   SG-7, the same with that assertion removed, 125 MHz grade:
   cycle 2036: subband 0 of symbol 3 (beat at cycle 2026) set differs: gain.re expected -1299 got -930 ...
   SG-7, decision write one cycle late (both grades):
   %Error: condor_ce_decision_store.sv:82: Assertion failed in condor_ce_directed_tb.dut.u_decision_store: port A and port B address word 0 in one cycle
   shift_from_s6 mutant of the 7.2 ns grade:
   BENCH FAIL 12 errors, first: cycle 2797: subband 511 of symbol 2 (beat at cycle 2786) set differs: gain.re expected 550 got 33 ...

A coefficient write one cycle late still passes, so the case sits at the
two-cycle margin that the specification states. The decision store has one
cycle, because it reads address 0 in the cycle after the abort, which the
specification now says. The mutant ``shift_from_s6`` failed the directed
testbench with every seed from 1 to 60, and ``scripts/grade_mutants.sh`` now
runs both testbenches on each of its mutants. Without the extra bench, the
locked testbench kills it with ``test=commit`` on every seed tried (1 to 12)
and with ``test=random`` on 9 of 12.

What was not run
----------------

``--release`` leaves the kit's extra DRC rules out at this size; the whole
run of ``make signoff`` ran them. The capture cycle of the scan test is no
mode of the SDC and was not timed, and no ATPG was run. The SRAM macros are
black boxes to LVS. Power and the macros' timing rest on the kit's SRAM
Liberty, a typical table (estimate). Sign-off's slew check reads the flop
clock pins only, so the gate and macro clock pins' slew is read from
``make clock-tree-report`` alone. The 7.2 ns grade's ``make grade-mutants``
ran both testbenches on each mutant, but no timing of it before the
directed testbench was kept.
