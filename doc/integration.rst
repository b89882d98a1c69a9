Integration notes
=================

Condor-CE is delivered as a hard block with its GDS, LEF, netlist, Liberty
models at the slow and fast corners, SPEF and SDC. ``make views`` writes them
under ``build/condor_ce/views/`` from the final database.

Placement in the chip
---------------------

Place the block with its west edge toward the filter bank and demapper, its
east edge toward the equalizer and its north edge toward the register bus.
Scan and test pins are at the west end of the south edge. Signals of the
block use Metal1 to Metal5 and its power grid uses Metal5 and TopMetal1, so
route chip wiring over the block only on TopMetal2.

Power
-----

The supply pins are the block's TopMetal1 straps, VDD and VSS alternating,
2.8 um wide at a 60 um pitch. Connect them from TopMetal2 straps that run
east to west across the block, one VDD and one VSS strap every 100 um, with
vias at every crossing of straps of one net. The static drop of the block is
judged with feed points at exactly those crossings
(``scripts/power_sources.tcl`` writes them), so a coarser chip grid raises the
drop above the figure in the README. The limit of 3% per rail applies to
the block alone, and the chip's own drop down to the TopMetal2 straps comes
on top of it.

Clocks
------

``core_clk`` must arrive at the west pin with the insertion delay of the
chip's tree balanced so that the block's internal insertion, at most 2.7 ns
at every flop and macro clock pin, matches the demapper and equalizer trees.
``cfg_clk`` is
asynchronous to ``core_clk`` and needs no balancing.

Timing at the ports
-------------------

The budgets of the specification hold at the ports, counted from the mean
clock arrival at the block's registers: inputs on the west edge may arrive
3.6 ns after ``core_clk``, outputs on the east edge leave at least 4.4 ns
before the next edge, and the register port has 8 ns on ``cfg_clk`` each
way. Scan ports are timed in the ``shift`` mode at 40 ns.

Resets and test
---------------

Both resets are asynchronous and must be held low for at least 8 cycles of
``cfg_clk`` with both clocks running (see :doc:`interface`). Hold
``test_mode`` and ``scan_en`` low in functional operation. In scan shift,
drive both clocks at 40 ns, ``test_mode`` and ``scan_en`` high and the resets
high, and shift the eight chains through ``scan_in`` and ``scan_out``.
