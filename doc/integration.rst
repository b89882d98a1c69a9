Integration notes
=================

Condor-CE is delivered as a hard block of 2,390.40 x 1,602.72 um with its
GDS, abstract LEF, netlist, parasitics, Liberty timing models of the
``func`` and ``shift`` modes at the slow and fast corners, and the SDC of
those two modes. The scan capture cycle is a third mode, ``capture``, which
is signed off with the block but has no views. The block has its
own clock trees, reset synchronizers and scan chains, and it takes its
supplies from TopMetal2 straps that you run across it. Every figure on this
page names the run that made it. The tables that come from the layout are
generated from a build of the 125 MHz grade, as described at the end of this
page.

The block comes in two speed grades with the same outline, ports, macro
places and port budgets. They differ in the period of ``core_clk`` and in the
latency from a beat at the west ports to its coefficients at the east ports.
``GRADE=7p2`` on the ``make`` command line selects the 7.2 ns grade's design
file, constraints and build folder, and without it the flow builds the
125 MHz grade.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Design file
     - Sign-off configuration
     - Build folder
   * - 125 MHz
     - 8.0 ns
     - ``design.json``
     - ``signoff/condor_ce.toml``
     - ``build/condor_ce``
   * - 7.2 ns
     - 7.2 ns (138.9 MHz)
     - ``design_7p2.json``
     - ``signoff/condor_ce_7p2.toml``
     - ``build/condor_ce_7p2``

Each grade's latency is given in the Latency by grade table of the
specification. The table below is generated from the latency that the
testbench measured in each grade's sign-off run, and ``make latency-table``
fails where the two differ.

.. include:: grade_latency_table.rst

Views
-----

``make views`` writes every view under ``build/condor_ce/views/`` from the
final database, and runs ``make final`` first if the layout is out of date.
``make views GRADE=7p2`` writes the 7.2 ns grade's views, with the same file
names, under ``build/condor_ce_7p2/views/``. Read the views of one grade only,
because both define the cell ``condor_ce``.
Each view except the GDS is written by ``flow/handoff.tcl`` with the ``VIEW``
given in the table.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Contents
   * - layout
     - ``condor_ce.gds``
     - ``make views``, a copy of ``final.gds``
     - every layer up to TopMetal1, the kit's SRAM layouts included
   * - abstract
     - ``condor_ce.lef``
     - ``make views``, ``VIEW=abstract``
     - outline, signal pins, TopMetal1 supply pins, and Metal1 to TopMetal1
       blocked over the whole block except a gap of one layer spacing around
       each pin
   * - netlist
     - ``condor_ce.v``
     - ``make views``, ``VIEW=abstract``
     - every logic cell and macro, without fill, tap, decap and antenna cells
   * - parasitics
     - ``condor_ce_slow.spef``, ``condor_ce_fast.spef``
     - ``make views``, ``VIEW=slow`` and ``VIEW=fast``
     - the flow's extraction of the routed block, with the antenna diode pins
       made plain nodes to match the netlist
   * - timing models, ``func``
     - ``condor_ce_slow.lib``, ``condor_ce_fast.lib``
     - ``make views``, ``VIEW=slow`` and ``VIEW=fast``
     - setup, hold and clock-to-output arcs at the pins, with propagated
       clocks and the functional constraints
   * - timing models, ``shift``
     - ``condor_ce_slow_shift.lib``, ``condor_ce_fast_shift.lib``
     - ``make views``, ``VIEW=slow_shift`` and ``VIEW=fast_shift``
     - setup, hold and clock-to-output arcs of the scan ports, with
       propagated clocks and the ``shift`` constraints
   * - constraints
     - ``condor_ce_func.sdc``, ``condor_ce_shift.sdc``
     - ``make views``, ``VIEW=func`` and ``VIEW=shift``
     - both modes as timed after the clock tree, with each port budget
       naming its reference register

Read the LEF after the kit's technology LEF, which defines its layers. The
abstract blocks every layer that the block uses, with the obstructions cut
back from each pin by the spacing of its layer, so your vias can land on the
TopMetal1 straps and your wires can reach the signal pins. ``make
views-readback`` checks this in a small top built around the abstract. It
draws 2.8 um TopMetal2 straps at the feed positions of
``signoff/condor_ce.sources.toml`` with pdngen and counts the TopVia2 vias
that land on the feed points clear of the block's obstructions. It then routes
a net from a port on the die edge to every signal pin and counts the pins that
are reached, the routing violations and any pin under an obstruction of its
own layer. A shortfall in any count fails the read-back, and ``make
views-access-selftest`` shows each count failing on a faulty input.

For timing in the chip, read one Liberty model per session, the slow model for
setup and the fast model for hold, because all four files define the same
cell ``condor_ce``. Time the functional mode with the ``func`` models and the
scan shift with the ``shift`` models. The ``func`` models have no hold arc
at ``scan_in``, because ``scan_en`` is held low in that mode. The arcs of the
models are measured from the clock pins and already hold the block's own
clock insertion. Don't add a latency for the block in your constraints.

The SDC files, the SPEF files and the netlist serve a flat analysis with the
kit's cell and SRAM Liberty. Their budgets name internal register pins and
read without the sign-off tool's SDC procedures.

The SPEF of each corner holds the flow's extraction with the wire
capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the
fast corner, resistance unchanged), and the timing models are written with
the same cell Liberty that sign-off reads. ``make views-readback`` reads the
views as described here and compares the models with the flat timing of the
views and of the sign-off run; the release record gives its figures.

Placement in the chip
---------------------

Place the block with its west edge toward the filter bank and demapper, its
east edge toward the equalizer and its north edge toward the register bus.
Scan and test pins are at the west end of the south edge. Signals of the
block use Metal1 to Metal5 and its power grid uses Metal5 and TopMetal1, so
route chip wiring over the block only on TopMetal2.

Keep the block in R0. A mirror keeps its TopMetal1 straps upright and is
possible if you mirror the feed pattern of the power section with it, but a
quarter turn lays the straps parallel to your TopMetal2 straps, and then no
strap of yours crosses them.

Pins
----

Signal pins sit on the block edge, Metal3 on the west and east edges and
Metal2 on the north and south edges. Positions are given in um from the
block's south-west corner, which is the LEF origin. They run along y on the
west and east edges and along x on the north and south edges. A row of the
table is one contiguous span of a port or bus. ``out_coef`` has two rows,
one on each side of the gain macro.

.. include:: pin_table.rst

The data pins of ``core_clk`` and ``cfg_clk`` are sampled and driven at the
rising edge. ``test_mode`` and ``scan_en`` are held static in each mode, and
the scan pins carry data only in the ``shift`` mode.

Clocks
------

``core_clk`` enters on the west edge and reaches every flop through a trunk
and a balanced tree. The 16 macro clock pins hang on a branch of their own
and are clocked about 1 ns ahead of the flops by design (see
:doc:`floorplan`). ``cfg_clk`` enters on the north edge and clocks the 92
flops of the register bridge.

The table gives the clock arrival at each kind of sink, in ns after the clock
edge at the block's pin. The mean and range are taken over the arrival
midway between the early and the late path, as the constraints measure it.
The latest arrival carries the 5% late derate of the on-chip variation, and
the specification's limit of 2.7 ns at the slow corner applies to it. The
last column is sign-off's own mean for comparison.

.. include:: arrival_table.rst

Balance your tree so that the ``core_clk`` edge reaches the block's pin
earlier than the registers of the demapper and equalizer by the mean arrival
at the block's flops, at the slow and at the fast corner. The block's tree
is built from the kit's clock buffers, and a chip tree of the same buffers
tracks it across corners. What remains is part of your skew budget.
``cfg_clk`` is asynchronous to ``core_clk`` and needs no balancing against
it, but the register port budgets are referred to its arrival in the same
way. The constraints bound every crossing between the two clocks to one
``core_clk`` period, which is 8.0 ns in the 125 MHz grade and 7.2 ns in the
7.2 ns grade.

Timing at the ports
-------------------

The budgets of the specification hold at the pins and are referred to the
clock as the block's registers see it. The constraints set them with
``at_mean_arrival`` from the sign-off tool's SDC procedures. Before the clock
tree the clocks are ideal and the budgets refer to the clock port. Once the
flow sets ``clock_tree_built`` for a layout with a tree, every clock is
propagated and each budget is set with ``-reference_pin`` to the register
whose arrival is nearest the mean over all registers of its clock, macros and
clock gates left out. The input budget of 3.6 ns therefore lets the west
inputs settle 3.6 ns after the edge reaches that register, which is the
reference arrival plus 3.6 ns after the edge at the ``core_clk`` pin. The
output budget of 4.4 ns leaves the east outputs stable 4.4 ns before the next
edge at the reference register. The minimum budgets are 0 in both
directions.

The table turns the budgets into switching windows at the pins. An input may
change only inside its window after the edge that launches it and must be
stable from the end of the window until the start of the next one. An output
changes only inside its window. The 125 MHz grade was signed off against
these windows (release 1.1, ``make signoff`` on c98013d) with its own setup
uncertainty of 0.25 ns, hold uncertainty of 0.05 ns and on-chip variation of
5%. Your skew, uncertainty and wiring must fit outside them. The 7.2 ns grade
has the same budgets, so its windows follow from its own period and clock
arrival.

.. include:: window_table.rst

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and either
may be asserted alone or both together. Each must be held low for at least 8
cycles of ``cfg_clk`` (160 ns) with both clocks running. Your reset drivers
need no timing relation to either clock.

The core reset asserts synchronously. It is sampled by two ``core_clk`` flops
without an asynchronous clear, so ``core_clk`` must run during a core reset,
or nothing of the core is reset. It reaches the ``cfg_clk`` half of the
register bridge through two ``cfg_clk`` flops, so ``cfg_clk`` must run as
well. The ``cfg_clk`` reset clears its own half of the bridge at once and
reaches the core half through two ``core_clk`` flops.

.. list-table:: Reset sequence, counted in clock edges after the reset pin changes
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` falls
     - the output bank is blocked from the second ``core_clk`` edge. At the
       third, ``out_valid`` and ``out_index`` are cleared and the pipeline,
       the register file and the core half of the bridge are reset. The
       ``cfg_clk`` half is held from the third ``cfg_clk`` edge, so a
       transfer can still be acknowledged in the first 60 ns.
   * - ``core_rst_n`` rises
     - the pipeline is released at the third ``core_clk`` edge and the
       initialization sweep writes all 512 addresses, one per cycle, with
       ``STATUS`` bit 1 high. The sweep takes the cycles that start at the
       third to the 514th ``core_clk`` edge, and a beat 0 is accepted from
       the 515th, in both grades. Beats are dropped until the sweep ends.
   * - ``cfg_rst_n`` falls
     - the ``cfg_clk`` half of the bridge is held at once and the core half
       from the third ``core_clk`` edge. The control set, the stores and the
       pipeline keep running.
   * - ``cfg_rst_n`` rises
     - the ``cfg_clk`` half is released at the third ``cfg_clk`` edge and
       takes its first request at the fourth.

At power-up, start both clocks, hold both resets low for at least 160 ns and
release them. Poll ``STATUS`` until bit 1 reads 0 before you send beat 0 of
the first symbol. The register port works during the sweep, and you can write
and commit the control set while it runs.

In ``test_mode`` the reset synchronizers are bypassed. ``core_rst_n`` then
holds the pipeline and both halves of the bridge while it is low,
``cfg_rst_n`` holds both halves of the bridge, and each release takes effect
at once.

Power
-----

The supply pins are the block's TopMetal1 straps, VDD and VSS alternating,
2.8 um wide at a 60 um pitch for each net (the supply pins of the pin table).
Connect them from TopMetal2 straps that run east to west across the block,
one VDD and one VSS strap every 100 um, with the VSS straps half a pitch
above the VDD straps and vias at every crossing of straps of one net.
``scripts/power_sources.tcl`` places the feed points at exactly those
crossings, from the final database, and writes them to
``signoff/condor_ce.sources.toml``, which the static drop analysis of
sign-off reads.

The analysis takes every feed point as an ideal source. It models no
resistance in your TopMetal2 straps or above and assumes no strap width.
Size the width of your straps in your own analysis from the current in the
table, which assumes the current shares evenly between the straps. A coarser
grid than this feed pattern raises the block's drop above the figure in the
table. The specification's limit of 3% per rail applies to the block alone,
and your own drop down to the TopMetal2 straps comes on top of it.

.. include:: feed_table.rst

The power on the workload is measured at the typical corner from the
switching activity of the workload bench run. The macro figure is an
estimate, because it rests on the kit's SRAM Liberty, a typical table and not
a view extracted from the macro layout. The activity comes from a run
without cell delays, so glitch power is left out.

.. include:: power_table.rst

Scan and test
-------------

In functional operation, hold ``test_mode`` and ``scan_en`` low. Every flop
is a scan flop on one of eight chains, seven on ``core_clk`` and one on
``cfg_clk``, and no chain crosses a clock domain. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The SRAM macros are not on any chain.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` selects the
scan input of every flop and enables every integrated clock gate.

.. include:: scan_table.rst

To shift the chains:

#. Hold ``core_rst_n`` and ``cfg_rst_n`` high, ``test_mode`` and ``scan_en``
   high, and the functional inputs low.
#. Run ``core_clk`` and ``cfg_clk`` at 40 ns. Each rising edge shifts every
   chain of that clock by one bit. The chains of a stopped clock hold their
   contents, and you can shift both domains together or one at a time.
#. Drive each ``scan_in`` and strobe each ``scan_out`` within the ``shift``
   windows of the port timing table.
#. Shift each chain by its length to load or unload it completely. The first
   bit shifted in reaches ``scan_out`` after exactly that many shifts.

``scripts/scan_shift.sh`` runs this protocol on the netlist of a layout
database, in simulation without cell delays, and checks that every chain
shifts by exactly its length, alone and with the other domain.

Each stuck-at pattern is applied in one capture cycle between a load and an
unload of the chains. To apply a capture cycle:

#. After the last shift of the load, hold ``test_mode`` high and take
   ``scan_en`` low. Every flop then takes its functional input, and every
   clock gate follows its functional enable, because its test enable is
   ``scan_en``.
#. Apply the functional inputs and hold them, and both resets, steady
   through the cycle. Strobe the functional outputs before the capture edge.
#. Pulse exactly one of ``core_clk`` and ``cfg_clk`` once, with the 40 ns
   period of the shift clock, and leave the other clock stopped.
#. Take ``scan_en`` high again and unload the chains.

Generate the patterns of the two clock domains separately, so that no
pattern pulses both clocks in one capture cycle. The register port crossing
has no hold margin between the clocks once the chains have been loaded. With
both clocks pulsed, a value launched from a ``cfg_clk`` register reaches the
first ``core_clk`` register of the crossing before that register's own edge,
and every pattern through the bridge would fail on the tester.

The ``capture`` constraints are ``constraints/condor_ce_capture.sdc`` and,
for the 7.2 ns grade, ``constraints/condor_ce_7p2_capture.sdc``. They give
the functional ports budgets of 16 ns (40% of the period) against their own
clocks, with minimum budgets of 0, bound the register port crossings to one
``core_clk`` period as ``func`` does, and check no hold across them, which
the rule above makes safe. Sign-off times ``capture`` at the slow and fast
corners in both grades. ``make views`` writes no timing model or constraint
view of ``capture``, and the port timing table above covers ``func`` and
``shift`` only.

Spare cells and late changes
----------------------------

From release 1.5 on, each grade carries 688 spare cells in 43 clusters of
16 (four ``nand2_1``, two ``nor2_1``, two ``inv_1``, ``a21oi_1``,
``o21ai_1``, ``xor2_1``, two ``mux2_1``, ``buf_4`` and two ``sdfrbpq_1``):
40 on a grid of 9 by 5 points over the standard-cell band between the macro
rows, with the points on the decision and east macros left out, and three
more at the south-west corner, beside the bridge and beside the register
file (``doc/floorplan.rst``, section Spare cells, which gives every point).
Every spare's name starts with ``spare_``. Their inputs are tied through the
shared tie cells, a spare flip-flop's clock is tied low and its reset held
inactive, and their outputs are open. They are on no scan chain, no clock net
and no reset tree. They are in the netlist, the GDS and the parasitics like
any cell, and do nothing.

The base layers of a released layout are frozen. A late change of the
block's function is made by rewiring spares in the metal and via layers
alone, with the stage of ``doc/eco.rst``, starting from the released layout
of the grade and held to its checksums (release 1.8's are in
``runs/release_1.8_125mhz.sha256`` and ``runs/release_1.8_7p2.sha256``). Such a change reroutes only the changed nets, on
Metal1 to Metal4 with their vias (Via1 to Via3), so it changes the masks of
Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 and no other: Metal5,
Via4, TopVia1 and TopMetal1 (the grid), the pins, the outline and every layer
below Metal1 stay as released, and sign-off checks that with ``[frozen]``. The block's views change with such a change
(netlist, parasitics, timing models); its LEF abstract does not, since pins,
outline and obstructions stay.

Release 1.6
-----------

Release 1.6 adds the gain hold, bit 2 of ``MODE``. While it is set in the
active set, every adapting subband keeps its gain and its leakage terms go on
tracking, so the modem can load calibrated gains and keep them. The bit is
described in the mode bits of :doc:`interface`, and its update rule in
:doc:`specification`. Write it together with bits 0 and 1 in one write of
``MODE`` and commit it like any other change of the control set. With bit 2
at 0 the update is that of release 1.5.

In release 1.6 an abort squashes only the subbands of the aborted symbol, and
a beat 0 that breaks a running symbol starts the next symbol in the same
cycle (the beat rules of :doc:`interface`). The latency, the throughput, the
ports, the other registers, the resets and every timing target of each grade
are those of release 1.5.

Release 1.6 is a new layout of both grades, built by ``make`` from the RTL
in ``rtl/`` with the design files and sign-off configurations of the speed
grade table above. It is a new set of all masks of each grade, and its base
layers contain the gain hold and the abort rules, so it needs no masks or
wafers of release 1.5. The layout of release 1.5 has neither. There an abort
also squashes the last subbands of a complete symbol before it, and a
breaking beat 0 is dropped with the symbol that it starts.

The gain hold also exists as a metal-only ECO on release 1.5's base: the
patches in ``eco/`` (:doc:`eco`) and the sign-off configurations
``signoff/condor_ce_gain_hold.toml`` and
``signoff/condor_ce_7p2_gain_hold.toml``. That form runs at commit ff36c6e,
outside the build and CI, and is not release 1.6.

Release 1.6 of a grade is delivered with the views that ``make views`` writes
from its layout. The generated tables on this page name the run that made
them, and ``runs/release_1.6.rst`` gives the figures of the new layouts.

Release 1.7
-----------

Release 1.7 is a new layout of both grades with the function, ports,
registers, latency and timing targets of release 1.6. It changes two things
that an integrator sees. The seven ``core_clk`` scan chains of each grade are
balanced: 663 and six of 662 flops in the 125 MHz grade, two of 671 and five
of 670 in the 7.2 ns grade, where release 1.6 had six of 663 and one of 657,
and six of 671 and one of 666. Test patterns for release 1.6 do not fit
release 1.7; the chains' order is in the scan table below and in the netlist.
The register clock tree is balanced on its routed arrival, so the flops'
clock arrival at the slow corner spans less (``runs/clock_skew.rst``), and
the timing views of release 1.7 replace those of release 1.6. It is a new set
of all masks of each grade; ``runs/release_1.7.rst`` gives the figures and
checksums of the new layouts.

Release 1.8
-----------

Release 1.8 is a new layout of both grades with the function, ports,
registers, scan chains, latency and timing targets of release 1.7. Every
macro input and every gate that a macro output drives has an antenna diode
beside it, 1,310 in each grade, and the post-route repair protects the nets
within 10% of the cumulative antenna limit, so the GDS with the macros' own
wire and gates meets the kit's antenna rules (``make antenna-strict``). The
hand-off netlist leaves the diodes out, as before; they are in the GDS and
DEF. It is a new set of all masks of each grade, and its timing views replace
those of release 1.7; ``runs/release_1.8.rst`` gives the figures and
checksums of the new layouts.

Generated tables
----------------

The pin table and the tables of clock arrival, port timing, power feed,
power and scan chains are generated from a build and its sign-off folder.
``make signoff`` refreshes them at its end through ``make records``, which
you can also run alone on a finished build. ``RUN`` names the run in the
tables and defaults to "make signoff" with the commit. The feed table reads
``signoff/condor_ce.sources.toml``, which ``make power-sources`` writes from
the same build.

``make records GRADE=7p2`` writes the 7.2 ns grade's worst paths and cell
classes under ``runs/`` and leaves the tables on this page unchanged.
