Floorplan and clocking
======================

The floorplan follows the data flow. Samples and decisions enter on the west
edge, seven coefficient macros surround a central band that holds the
prediction and update logic, and the refined set leaves on the east edge.
The scripts ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/cts.tcl``
find every object by query and build what this page describes.

Sizes
-----

The outline starts from the specification's estimate and is fixed at RTL
freeze from the measured cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area
   * - macros
     - 7 x 685.49 x 219.77 um + 402.61 x 219.77 um
     - 1.143 mm2
   * - standard cells
     - 31,000 cells and about 4,000 scan flops after clock tree and repair
     - about 0.58 mm2
   * - core at 46% utilization
     - (1.143 + 0.58) / 0.46
     - about 3.75 mm2
   * - core at 3:2
     - width 2,370.24 um, height 1,580.04 um
     - 3.745 mm2
   * - die
     - core plus a margin for the power grid, 2,390.40 x 1,602.72 um
     - 3.831 mm2

The RTL was frozen at commit 7e3e8c5, and the outline was then checked
against the measured area. Synthesis of the frozen RTL gives 583,400 um2 of
standard cells, which with the macros fills 46.1% of the core above at the
floorplan stage (``IFP-0104`` in the floorplan log). A core of exactly 46%
at 3:2 would be 2,372.7 x 1,581.8 um, within 0.1% of the nominal size in
each direction, so the nominal outline is the frozen one: core
2,370.24 x 1,580.04 um (3.745 mm2) and die 2,390.40 x 1,602.72 um
(3.831 mm2). After the clock tree, repair and tie cells the cells and
macros fill 49.0% of the core (the second sign-off run).

A row of three macros is 3 x 685.49 um plus two 20 um gaps, 2,096 um, which
leaves 274 um at the west end of each row for the register port (north) and
the scan pins (south). The central band between the rows is
1,580.04 - 2 x 219.77 = 1,140.5 um high, so the turned east macro (685.49 um)
and the turned decision macro (402.61 um) fit in it with free edge above and
below them.

Macros
------

Every macro has its signal pins on one long edge, which faces the central
band.

.. list-table::
   :header-rows: 1

   * - Macro
     - Position
     - Orientation
     - Pins face
   * - coefficient words 4, 5, 6
     - north row, flush with the core top
     - R0
     - south
   * - coefficient words 1, 2, 3
     - south row, flush with the core bottom
     - MX
     - north
   * - coefficient word 0 (gain)
     - east column, in the central band
     - R270
     - west
   * - decision store
     - west column, lower half
     - R90
     - east

Each macro has a halo, and rows are cut under the macros and their halos.
Soft blockages keep logic out of the mouths of the two channels of each row,
20 um wide and 260 um deep, because the buses of both neighbours converge
there.

Every macro input and every gate that a macro output drives has an antenna
diode (``sg13g2_antennanp``) beside it, in the first rows outside the halo
for a macro pin (``flow/macro_diodes.tcl``). The global route stage puts them
in after its repairs, and the ECO stage adds those that its own repairs make
necessary: 1,310 in each grade of release 1.8 (2,368 macro inputs, 240
driven gates), 7,131 um2 of cells. ``signoff``'s antenna check reads a macro
only through its LEF, so ``make antenna-strict`` measures the GDS with the
macros' own wire and gates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span
   * - ``in_*``, ``core_clk``, ``core_rst_n``
     - west, above the decision macro
     - 653.7 to 1,351.6 um
   * - ``out_*``
     - east, above and below the gain macro
     - 241.1 to 448.6 um and 1,154.1 to 1,361.6 um
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - north, west of the north row
     - 20.1 to 273.8 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, west of the south row
     - 20.1 to 273.8 um

Power grid
----------

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps. The block's
supply pins are its TopMetal1 straps, 2.8 um wide at a 60 um pitch, and
TopMetal2 is left to the chip. Metal5 straps cross the upright Metal4 supply
pins of the six unturned macros. The TopMetal1 strap offset is chosen by
script so that the straps cross every Metal4 supply pin of the two turned
macros, which lie across the TopMetal1 direction.

Clock tree
----------

``core_clk`` enters on the west edge and runs as a placed trunk of
``sg13g2_buf_16``, 4 stops over 1,435 um, 478 um apart, to the centre of the
die. From the last stop the tree builder reaches the 164 clock gates and the
62 free flops, and each gate has its own subtree of a root and one level of
leaves, with clusters of at most 8 sinks (the Liberty fanout limit). The 16
macro clock pins hang on a separate branch that leaves the trunk one stop
early and skips the gate and leaf levels, so that the macros are clocked
about 1.0 ns before the registers that feed and capture them. The port-A
inputs need 0.85 ns (address) and 1.03 ns (write data) of hold at the slow
corner, and the read-data capture keeps about 0.45 ns of setup after a
6.7 ns access.

The cells are chosen by level. Leaves are ``sg13g2_buf_4``, the roots under
the gates and the upper levels ``sg13g2_buf_8``, and any buffer whose slew
would exceed 0.15 ns at the slow corner takes the next larger cell. In the
125 MHz grade one ``sg13g2_buf_16`` between the trunk and the macro branch
root holds the macro lead at release 1.2's value, and the branch's last
level, which drives the macro clock pins, is ``sg13g2_buf_16``. The tree has
no dummy loads. ``flow/layout_settings.tcl`` gives the reason for each
setting.

The builder balances the tree before the leaves are resized, so the flow
balances it again afterwards (``flow/clock_balance.tcl``). It takes the
builder's delay buffers out above flops later than 2.30 ns at the slow
corner and upsizes the leaves of flops still above it. It then balances each
group of flops (those under one gate, or one ungated flop) on its routed
arrival: the placement estimate plus the group's routed offset, read from a
table per grade that ``make clock-offsets`` writes from a routed layout
(``flow/clock_offsets_125mhz.tsv``, ``flow/clock_offsets_7p2.tsv``). The
routed wires above the gates move the groups by 0.01 to 0.24 ns, which the
estimate alone does not see. The latest group sets the top of a window of
0.16 ns; every group whose earliest flop lies under it gets a chain of
``sg13g2_buf_1``, about 0.09 ns a stage, ahead of its gate or flop, and a fine
trim (its last stage as ``sg13g2_buf_4``, the buffer under its gate as
``sg13g2_buf_16`` or ``sg13g2_buf_4``) of the least added area that brings
it into the window. The offsets' scatter between two layouts, about 0.02 ns,
sets the skew that is left (``runs/clock_skew.rst``).

The budget at the slow corner is 2.7 ns of insertion delay at every flop and
macro clock pin: at most 1.2 ns for the trunk and 1.0 ns for the tree, gates
and leaves, with the rest as margin. A tree above 2.45 ns (125 MHz) or
2.50 ns (7.2 ns grade) at the clock tree stage is not routed, since the
routed tree reads about 0.1 to 0.2 ns later. ``scripts/report_insertion.tcl``
measures it on the routed database and on sign-off's extraction.

Clock power
-----------

The clock network draws power in two parts. Switching power charges the
capacitance of the clock nets, which is the wire, the input pins of the tree's
own buffers and the clock pins of the sinks. Internal power is drawn inside
the buffers and grows with their size. Release 1.2 built every level of the
tree from ``sg13g2_buf_16`` (17 fF input), so its buffers loaded the tree
more than its sinks did, and their internal power was two thirds of the
total.

.. list-table:: Clock capacitance and power of release 1.2, 125 MHz grade, typical corner (``make clock-tree-report`` on the 1.2 layout and sign-off's workload)
   :header-rows: 1

   * - Part
     - Capacitance (pF)
     - Power (mW)
   * - Buffer input pins, 1,669 cells
     - 24.1
     -
   * - Sink clock pins, 4,611 flops, 164 gates, 16 macro pins
     - 14.6
     -
   * - Wire
     - 32.4
     -
   * - Switching, all of the above
     - 71.2
     - 6.9
   * - Internal, buffers and gates
     -
     - 13.3
   * - Clock network
     -
     - 20.3

The tree of release 1.3 keeps the same topology, so the wire and the sinks
stay, and only the buffers shrink. With about 1,050 leaves of 3.7 fF and
about 250 roots, upper-level and delay cells of 8.6 fF, the buffer pins fall
from 24.1 to about 6 pF and the net capacitance to about 53 pF, which scales
the switching power to about 5.1 mW. Internal power per transition falls
roughly with drive strength, a quarter for ``sg13g2_buf_4`` and a half for
``sg13g2_buf_8``, which gives about 4.3 mW with the gates. The estimate is
9.4 mW at 8.0 ns and, with the 7.2 ns grade's higher rate and slightly larger
tree, about 10.7 mW at 7.2 ns, against limits of 12.0 and 13.4 mW. The
measured figures are in ``runs/clock_power.rst``.

The balance of release 1.4 adds chain stages of about 3.5 uW each and takes
out delay buffers of about 16 uW each. Against release 1.3's 10.29 and
11.53 mW it was priced at well under 1 mW in each grade, inside the limits
of 11.5 and 12.9 mW (``runs/clock_balance.rst``).

``cfg_clk`` enters on the north edge and clocks the 92 flops of the bridge
behind the north-west corner through a plain tree.

Scan
----

Every flop is a scan flop. Chains are stitched by placement after global
placement: seven chains on ``core_clk`` (one of 663 flops and six of 662 in the
125 MHz grade, two of 671 and five of 670 in the 7.2 ns grade) and one of 92
flops on ``cfg_clk``, so no chain crosses a clock domain. Each chain takes its
share of the flops still left, rounded up, so the chains of a clock differ by
one flop, or two where a synchronizer pair ends a chain. No chain ends on the
first stage of a synchronizer.

Spare cells
-----------

A block that has left for the chip can change after that only in its metal.
The block therefore carries spare cells in its base layers, so that a late
change of the function can be made by rewiring spares in the metal and via
layers alone, without a new placement and new base layers.

*Mix.* Each cluster holds 16 cells, the smallest drive of each function from
cells not on the flow's dont-use list (``spare_cluster`` in
``flow/layout_settings.tcl``): four ``nand2_1`` and two ``nor2_1`` for gating
and decode terms, two ``inv_1`` for a polarity change or a delay pair,
``a21oi_1`` and ``o21ai_1`` for a term added to an enable or a select,
``xor2_1`` for a compare or a parity bit, two ``mux2_1`` for a bypass or a
changed select, one ``buf_4`` for a long net or a fan-out split, and two
``sdfrbpq_1``, the registers' own scan flip-flop with reset, for a state bit or
a pipeline stage.

*Places.* A grid of 9 by 5 points over the band between the north and south
macro rows (pitch about 263 by 228 um). Points on a macro, within the 15 um
keep-out of a macro or blockage, or by the core edge are left out; five fall on
the decision and east macros. Three extra clusters stand where the grid does
not reach or a change is likeliest: the south-west corner, cut off by the
decision macro, and beside the bridge and the register file in the
north-west, which hold the control set. That makes 43 clusters
(``spare_planned_clusters``). The cells of a cluster abut in rows of at most
19.7 um.

*Moves.* Before the first placement, the global router's usage per 50 um tile
was read on release 1.4's layouts of both grades (``scripts/route_usage.tcl``
and ``scripts/route_usage.py``). Usage is a layer's routed length over its
tracks less the flow's adjustment. A grid point in a tile where Metal2 or
Metal3 usage is 0.70 or more on either grade moves to the nearest point below
it: column 4 row 1 from 1195.2, 573.3 to 1205.2, 573.3 (0.77 to 0.67) and
column 0 row 4 from 141.8, 1257.6 to 141.8, 1247.6 (0.77 to 0.68). The centre
point lies on the clock tap, where the clock tree stage places the last trunk
buffer and the macro branch root, and moves 40 um east to 1235.2, 801.4 (usage
0.57). The figures are in ``runs/spares.rst``.

*Count and price.* 43 clusters of 16 cells, 688 spare cells, 86 of them
flip-flops. The ties that serve them are the shared tie cells of the design.

*Names.* Every spare's name starts with ``spare_``, then the cluster and the
cell, for example ``spare_c19_11_o21ai_1``. Stitching, the chain check, the
scan-shift netlist count and the cell-class table leave the prefix out of the
design's counts and count the spares on their own.

*Connections.* Every input is tied low through the shared tie cells, but for
the flip-flops' ``RESET_B``, which is tied high (reset inactive); the
flip-flops' clock, data, scan data and scan enable pins are tied low. Every
output is open. No spare is on a scan chain, a clock net or the reset tree.

*Stage.* ``flow/spares.tcl`` inserts the clusters by query in the placement
stage, after scan stitching and global placement and before tie sharing and
detailed placement. The clusters are legalized with the rest and then fixed
(``FIRM``). The non-sequential spares are ``dont_touch``; the flip-flops are
left free of it, since a ``dont_touch`` flip-flop stops the clock tree
builder, and every later stage instead checks every spare against the record
written at placement (``check_spares`` in ``flow/stage_reports.tcl``): a spare
removed, moved or resized stops the flow. ``make spare-report`` reads the
final database and gives the spares by kind and region, the largest distance
from any standard cell to the nearest spare of each kind, and fails on a spare
missing, moved, resized, off its ties or driving a net, or on a count or mix
other than the plan's.

*Metal-only ECO.* A change made with spares rewires them in the metal and via
layers: the base layers (wells, implants, poly, contacts) stay as they are.
``flow/eco_metal.tcl`` makes such a change from a patch of edits by name and
routes only the changed nets, on Metal1 to Metal4 (``doc/eco.rst``); its
trial on the 125 MHz layout is in ``runs/eco_trial.rst``.
