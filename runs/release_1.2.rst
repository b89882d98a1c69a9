Release 1.2
===========

Release 1.2 holds the 125 MHz grade of release 1.1 and the new 7.2 ns grade.
It was built from a clean clone of commit 377d71a beside the locked limits,
with ``build/`` a link to an empty folder, by ``make signoff THREADS=8
GRADE_THREADS=7``, which builds the 125 MHz grade at 8 threads and the
7.2 ns grade at 7 threads side by side (19:04 to 20:58, 6,826 s). Each
configuration was then judged by ``signoff run ... --release`` (``--out
build/signoff/release`` and ``build/signoff/release_7p2``), started when its
grade's make reached its own sign-off run.

.. code-block:: text

   125 MHz grade, make signoff:
   compare_release_netlist: PASS build/condor_ce/synth.v is identical to c98013d
   scan_shift: PASS, all 8 chains shift exactly their length (4703 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce latency 10 cycles at 8.0 ns, as in the table
   Insertion: flops   4703 pins, insertion min 0.805 mean 2.031 max 2.158 ns   (sign-off slow SPEF)
   Insertion: flops   4703 pins, insertion min 0.348 mean 0.902 max 0.979 ns   (sign-off fast SPEF)
   views_readback: access self-test PASS, 6 of 6 faults found, 60 s
   views_readback: PASS, 176 s
   Cell classes: PASS
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 723 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   7.2 ns grade, make signoff:
   scan_shift: PASS, all 8 chains shift exactly their length (4760 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency_table: PASS condor_ce_7p2 latency 11 cycles at 7.2 ns, as in the table
   Insertion: flops   4760 pins, insertion min 0.809 mean 2.048 max 2.190 ns   (sign-off slow SPEF)
   Insertion: flops   4760 pins, insertion min 0.353 mean 0.911 max 1.001 ns   (sign-off fast SPEF)
   views_readback: access self-test PASS, 6 of 6 faults found, 53 s
   views_readback: PASS, 132 s
   Cell classes: PASS
   grade_mutants: PASS 7 of 7 killed
   --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 742 s
   SIGNOFF PASS condor_ce_7p2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` did not end cleanly. Its last step for the 125 MHz grade,
the integration tables of ``make records``, stopped with ``integration_tables:
FAIL constraints/condor_ce_func.sdc has no period for core_clk``, because the
shared constraints now set the period through ``core_period``. Every check
before it had passed. The generator was fixed in 489624f (a period given by a
variable is read from the number that the file sets, and a file that sets
none fails), and the tables were then written from the same release build.
They equal release 1.1's apart from the run named in them. A whole
``make signoff`` on 489624f was not run.

Both grades side by side
------------------------

Every figure is from the release run on 377d71a, from the sign-off report of
each configuration unless the row names another check.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 125 MHz grade
     - 7.2 ns grade
   * - ``core_clk`` setup, slow corner, ``func``
     - 8.0 ns / 7.2 ns, TNS 0
     - +0.515 ns
     - +0.497 ns
   * - hold, fast corner, both modes
     - slack >= 0
     - +0.071 ns
     - +0.071 ns
   * - scan shift, slow corner
     - 40 ns
     - +2.120 ns
     - +1.624 ns
   * - clock latency, skew, port skew
     -
     - 1.957, 0.197, 0.070 ns
     - 1.973, 0.225, 0.071 ns
   * - clock insertion on sign-off's extraction (``make insertion-signoff``),
       slow corner
     - <= 2.7 ns
     - flops 2.158 ns, macros 0.944 to 0.987 ns
     - flops 2.190 ns, macros 0.959 to 1.003 ns
   * - the same, fast corner
     -
     - flops 0.979 ns
     - flops 1.001 ns
   * - latency, decision in to coefficients out
     - <= 13 cycles, fixed, as the specification's table
     - 10 cycles
     - 11 cycles
   * - symbol of back-to-back beats
     - 512 cycles
     - 512
     - 512
   * - power on the sustained workload (estimate)
     -
     - 89.09 mW, macros 40.72 mW
     - 99.39 mW, macros 45.34 mW
   * - static IR drop, worst rail (estimate)
     - <= 3%
     - 0.066% (0.79 mV)
     - 0.090% (1.08 mV)
   * - cell area, placed cells, utilization
     -
     - 651,751 um2, 37,466, 47.9%
     - 641,307 um2, 35,449, 47.6%
   * - coverage, lines and branches
     - 90%
     - 97.6%, 96.1%
     - 97.7%, 96.2%
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC with the full deck, LVS
     - clean
     - 0, clean
     - 0, clean

Every figure of the 125 MHz grade equals release 1.1's sign-off report; the
only figure that differs is the bench's simulation time. Its synthesized
netlist, DEF and final netlist are identical to release 1.1's.

.. include:: cell_class_grades.rst

The power and drop figures are estimates, because the macros' share rests on
the kit's SRAM Liberty, a typical table, and the activity on a simulation
without cell delays. Dynamic power rises with the clock, from 89.1 to
99.4 mW.

What was not run
----------------

A whole ``make signoff`` from a clean checkout of 489624f or of a later
commit was not run. The 7.2 ns grade's records ran to the end in the release
build, and its layout's checksum in ``runs/closure_paths_7p2.rst`` equals
that of the grade's first sign-off run on 984c12c. The
``--release`` runs leave the kit's extra DRC rules out at this size, and both
``make signoff`` runs include them.
