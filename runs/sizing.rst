Sizing by leakage terms
=======================

The number of leakage terms per subband moves the size most, so the first
synthesis was repeated for every legal value. Each run used
``flow/synth.tcl`` on the RTL of commit 60ffd1f, with ``LEAK_TERMS`` set by
``read_slang -G`` in a scratch copy of the script, flat, mapped at the slow
corner for 8.0 ns. Cells are counted from the flow's cell report, with and
without the buffers that ABC adds, and exclude the tie cells that placement
adds later.

.. list-table::
   :header-rows: 1

   * - ``LEAK_TERMS``
     - Coefficient macros
     - Cells
     - Cells without buffers
     - Flops
   * - 4
     - 4
     - 20,319
     - 18,306
     - 3,473
   * - 5
     - 5
     - 23,264
     - 20,948
     - 3,783
   * - 6
     - 6
     - 26,432
     - 23,828
     - 4,100
   * - 7
     - 7
     - 34,404
     - 26,466
     - 4,403
   * - 8
     - 7
     - 38,122
     - 29,200
     - 4,703

Counted without buffers, as the cell estimate is, 8 terms come nearest to
31,000 cells (29,200), and 7 terms fall 4,500 short. ``LEAK_TERMS`` stays at 8,
with seven coefficient macros. The jump in buffers from 6 to 7 terms comes
from ABC's buffering of the wider update bank and is not a change of logic.
