First whole sign-off run
========================

The first routed database was built by the flow of commit d4afb6b (scripts
as they stood while that commit was prepared) and judged by
``signoff run signoff/condor_ce.toml`` in full, both modes and all three
corners. Its verdict was SIGNOFF FAIL, with 25 checks passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1731 s
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 88 crossings with no [[crossing]] entry
   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
           u_coef_store.g_bank[0].u_ram.u_macro/B_DOUT[25] 82.83 fF (at most 64)
   ERROR power        power.workload is plusargs, or one of the bench's runs
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for condor_ce

Diagnosis and fixes:

* The crossings were all of the planned kinds: the request and acknowledge
  levels, the payload and read data held under them, and the two reset
  inputs. They were listed in the configuration with their schemes and
  reasons.
* One read-data pin of the gain macro, turned on the east edge, drives a
  capture flop that placement put about 300 um away, and the detailed router
  made the wire longer than global routing estimated. The new ECO stage
  (``flow/eco.tcl``) repairs slew and capacitance on the routed database with
  its extracted parasitics and reroutes only the touched nets.
* The workload was named without its seed, so power and drop did not run.
* The run was not recorded, so ``record`` had nothing to compare.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func``
     - +0.318 ns
   * - hold slack, fast corner, ``func``
     - +0.082 ns
   * - mean clock arrival of ``core_clk`` at the slow corner
     - 2.03 ns
   * - clock skew
     - 0.336 ns
   * - router violations, DRC markers
     - 0, 0
   * - utilization (cells and macros over the core)
     - 48.8%
   * - placed cells
     - 41,645
   * - wire length
     - 2.43 m

The DRC extra rules passed in this run, and took most of its 29 minutes of
DRC. Later runs leave them to release runs, as the kit's release of a block
over 10,000 cells does.
