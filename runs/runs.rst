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
