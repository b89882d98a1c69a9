Runs
====

One row for each run of the flow that decided something. Slack is in ns at
the slow corner in ``func`` unless noted, overflow is the global router's
total, DRC counts the detailed router's markers, and area is the placed
standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial placement
     - 60ffd1f
     - detailed placement, ideal clocks
     - +0.39
     - 0
     - -0.70
     -
     -
     - 587,887
     - :doc:`placement_trial`
   * - first sign-off
     - d4afb6b
     - final, signoff FAIL
     - +0.318
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 685,524
     - :doc:`signoff_first`
   * - ECO on the first routing
     - bc59c85
     - ECO, flow extraction
     - +0.569
     - 0
     - +0.042 (fast)
     - 0
     - 0
     -
     - :doc:`signoff_first`
   * - second sign-off
     - bc59c85
     - final, SIGNOFF PASS
     - +0.497
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 690,376
     - :doc:`signoff_second`
   * - make signoff from a clean checkout
     - 43671ea
     - views and own checks, SIGNOFF PASS
     - +0.497
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 690,376
     - :doc:`signoff_second`
