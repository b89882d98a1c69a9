Clock network power
===================

Release 1.3 rebuilds the register clock tree of both grades under the same
trunk, as a change of the layout only. The synthesized netlists, the outline,
pins, macro places, grid and trunk are those of release 1.2.

The tree of release 1.2
-----------------------

``make clock-tree-report`` was run on release 1.2's final databases, rebuilt
from 377d71a's flow on this machine (layout md5 as the release run's, and
``signoff run --only power`` gave 89.093 mW and 99.388 mW, the release's
figures). The typical corner uses sign-off's SPEF of that run, the slow corner
the flow's extraction scaled by 1.12.

.. list-table:: Release 1.2 clock tree of ``core_clk``, by section
   :header-rows: 1

   * - Section, level
     - 125 MHz grade
     - 7.2 ns grade
   * - trunk, 4 stops
     - 4 ``sg13g2_buf_16``
     - 4 ``sg13g2_buf_16``
   * - macro branch, root and 3 levels
     - 8 ``sg13g2_buf_16``
     - 8 ``sg13g2_buf_16``
   * - register tree under the tap, 13 levels, gates at levels 6 to 8
     - 80 ``sg13g2_buf_16``, 30 delay buffers, 4 dummy loads
     - 85 ``sg13g2_buf_16``, 31 delay buffers, 4 dummy loads
   * - roots under the gates
     - 164 ``sg13g2_buf_16``, fanout 2 to 8
     - 166 ``sg13g2_buf_16``
   * - leaves under the gates
     - 1,050 ``sg13g2_buf_16``, fanout 1 to 7, mean 4.6
     - 1,062 ``sg13g2_buf_16``
   * - dummy loads under the gates
     - 329 ``sg13g2_inv_1``
     - 333 ``sg13g2_inv_1``
   * - cells on ``core_clk``, area
     - 1,669, 62,453 um2
     - 1,693, 63,441 um2
   * - clock-tree class with ``cfg_clk``
     - 1,708 cells, 64,025 um2
     - 1,732 cells, 65,012 um2
   * - capacitance, typical: buffer pins, sinks, wire, total
     - 24.1, 14.6, 32.4, 71.2 pF
     - 24.5, 14.8, 35.5, 74.8 pF
   * - clock power: internal, switching, total
     - 13.41, 6.91, 20.33 mW
     - 15.26, 7.90, 23.16 mW
   * - flop clock slew, typical, mean and max
     - 24.6 and 85.9 ps
     - 25.1 and 71.9 ps
   * - insertion at the slow corner, flops min, mean, max
     - 1.952, 2.055, 2.158 ns
     - 1.953, 2.072, 2.190 ns

Internal power of the buffers was two thirds of the clock power, and the
buffers' own inputs (24 pF) loaded the tree more than the sinks (15 pF). Every
buffer was ``sg13g2_buf_16`` because the flow named it as the root buffer, and
the builder took it for the sink buffer and for its characterization too:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_4
                       sg13g2_buf_8
                       sg13g2_buf_16
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The log also shows how the tree is built. The tap's net is split into the
gates, treated as macro sinks and clustered in groups of up to 4 within
1,391 um, and the 62 free flops. Each gate's net of 9 to 50 flops is built as
its own H-tree, which stops at 8 sinks a region, so its leaves drive 4 to 5
flops. Sink clustering, and with it the sink buffer, applies only to the
tap's nets. The trials below showed the rest: every level under a gate and
the delay buffers get the root cell, and the tree cell goes only to the
upper levels of the tap's nets and to the macro branch.

Trials
------

Each trial ran the clock tree stage, and most the global route, on release
1.2's placed database of each grade (its netlist and placement), with the
tree settings changed in a separate checkout of 377d71a. Insertion and lead
are the stage's own figures at the slow corner on placement parasitics, and
setup is the global route's after repair. The power column is an OpenSTA
estimate of the clock cells at the typical corner with default activity on
placement parasitics, used only to rank trials. Release 1.2 reads 12.9 mW
there against 20.3 mW at sign-off.

.. list-table:: Trials, 125 MHz grade unless noted
   :header-rows: 1

   * - Trial
     - Cells: under gates, upper levels, leaves
     - Macro branch
     - Flop insertion max
     - Macro lead mean
     - Estimate
     - Outcome
   * - release 1.2
     - ``buf_16``, ``buf_16``, ``buf_16``, dummy loads
     - two stops early
     - 2.150
     - 0.969
     - 12.9 mW
     -
   * - t1
     - ``buf_4``, ``buf_8``, ``buf_4``
     - two stops early
     - 2.957
     - 1.386
     - 6.9 mW
     - over 2.55 ns (CP-2), not routed
   * - t2
     - ``buf_8``, ``buf_16``, ``buf_4`` asked
     - two stops early
     - 2.415
     - 1.149
     - 9.5 mW
     - leaves came out ``buf_8``, the builder's root cell
   * - t3
     - ``buf_8``, ``buf_16``, ``buf_4`` by resizing, slew limit
     - one stop early
     - 2.401 (7.2 ns: 2.416)
     - 1.046 (7.2 ns: 1.057)
     - 8.0 mW
     - lead 0.08 ns high
   * - t4
     - as t3
     - one stop early, ``buf_16`` delay
     - 2.403 (2.417)
     - 0.946 (0.958)
     - 7.3 mW
     - global route -0.085 ns after repair, route stopped
   * - t5
     - every level under a gate ``buf_4`` where slew allows
     - as t4
     - 2.521 (2.509)
     - 1.040
     - 7.1 mW
     - 0.12 ns of insertion for 0.2 mW, not adopted
   * - t6
     - as t4, ``buf_2`` leaves
     - as t4
     - 2.641
     - 1.140
     - 7.0 mW
     - over 2.55 ns
   * - t7
     - ``buf_8``, ``buf_8``, ``buf_4``
     - as t4
     - 2.468 (2.465)
     - 0.923 (0.881)
     - 6.8 mW
     - global route +0.099 (+0.064)
   * - t8
     - as t7
     - one stop early, no delay
     - 2.466 (2.463)
     - 1.023 (0.981)
     -
     - routed, see below

Trial t1 gave every level under the gates ``sg13g2_buf_4``, because the
builder gives them its root cell. Those levels drive runs of up to 500 um in
the wider gated nets (an aligner stage's 42 flops span 717 x 605 um), and
the worst flop reached 2.957 ns. From t2 on the root cell is
``sg13g2_buf_8`` and the flow resizes, by query after the builder, each
buffer that drives only flops to ``sg13g2_buf_4``, unless its output slew at
the slow corner would then exceed 0.15 ns. The slower register tree raised
the macro lead, which moving the macro branch's tap one stop later brought
back. Trial t7 put ``sg13g2_buf_8`` on the upper levels too, which cost
0.06 ns of insertion and saved about 7% of the estimate.

Trial t8 was routed and taken through the post-route ECO in both grades, and
sign-off ran its timing, clock and power checks
(``signoff run ... --only parasitics,slack,clocks,electrical,power``).

.. list-table:: Trial t8 at sign-off
   :header-rows: 1

   * - Figure
     - 125 MHz grade
     - 7.2 ns grade
   * - clock network power
     - 10.17 mW
     - 11.43 mW
   * - setup, ``func`` slow
     - +0.557 ns
     - +0.453 ns
   * - hold, fast
     - +0.072 ns
     - +0.047 ns, under the release's +0.05
   * - flop insertion max, sign-off extraction, slow
     - 2.608 ns
     - 2.518 ns
   * - macro lead mean, slow (release 1.2)
     - 1.151 ns (1.073)
     - 1.097 ns (1.065)
   * - macro lead mean, fast (release 1.2)
     - 0.458 ns (0.457)
     - 0.434 ns (0.454)

Three findings followed. The 7.2 ns grade's worst hold was the input stage
from ``in_sample_im[10]`` (+0.047 ns), which the ECO had read at +0.071 ns,
because the input budget counts from the mean register arrival that each
session finds on its own parasitics. The grade's ECO now repairs hold to
0.10 ns (``flow/grade_7p2_layout.tcl``). The 125 MHz grade's lead was 0.08 ns
above release 1.2's at the slow corner, so that grade takes one
``sg13g2_buf_16`` at the macro branch root, and the 7.2 ns grade, whose lead
was within 0.03 ns and whose worst setup is the macro read capture, takes
none. The clock report showed gate clock pins at up to 158 ps of slew at the
typical corner, behind the builder's own ``sg13g2_buf_4`` leaves that drive
clusters of gates, and the macro pins at 145 ps. Since then any tree buffer
above the slew limit takes the next larger cell.
