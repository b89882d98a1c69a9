Second whole sign-off run
=========================

The flow of commit bc59c85 rebuilt the clock tree, routing and the new ECO
stage from the placement of commit d4afb6b, and the configuration of commit
485da3b judged the result. The verdict was SIGNOFF PASS, with 29 checks
passed and frozen, rebuilt, levels, faults and record not applicable (the run
wrote ``runs/signoff.csv``).

.. code-block:: text

   ECO, before: slow setup WNS   0.502 TNS     0.000, hold WNS   0.205 TNS     0.000 ns
   ECO: 12 nets rerouted
   ECO, extracted: slow setup WNS   0.506 TNS     0.000, hold WNS   0.210 TNS     0.000 ns
   PASS  crossings    8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 457 s
   SIGNOFF PASS condor_ce: 29 passed

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - crossings
     - 88 unlisted
     - 88, every one listed
   * - capacitance misses, slow corner
     - 3 pins, worst 82.8 fF against 64
     - none
   * - setup slack, slow corner, ``func``
     - +0.318 ns
     - +0.497 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.059 ns
   * - mean ``core_clk`` arrival, slow corner
     - 2.03 ns
     - 2.07 ns
   * - clock skew
     - 0.336 ns
     - 0.345 ns
   * - power on the workload
     - not run
     - 90.0 mW (macros 40.7, clock 21.0)
   * - static drop
     - not run
     - 0.31% (3.75 mV)
   * - utilization
     - 48.8%
     - 49.0%

The cap margin of 40% at global route and the ECO stage together removed the
capacitance misses. The rest of the gain in setup came from the trunk buffers
being fixed on the row grid before legalization. The DRC extra rules were not
run here. Power and drop rest on the kit's SRAM Liberty, which has no
extracted view of the macros' inside, so the macro share is an estimate.

``make signoff`` on a clean checkout of commit 43671ea then rebuilt the same
database from synthesis in 46 minutes at 8 threads, with every stage's slack
equal to the figures above, passed ``make own-checks`` and ``make insertion``
(flops 0.811 to 2.271 ns, macro pins 0.949 to 0.986 ns, macro lead 1.094 to
1.207 ns at the slow corner on the flow's extraction) and gave SIGNOFF PASS,
with ``record`` passing against ``runs/signoff.csv``.
