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

The tree of release 1.3
-----------------------

The settings of 78f3299 were built in a separate checkout from release 1.2's
placed databases at the release's thread counts (8 and 7) and signed off
whole with ``signoff run ... --record`` (SIGNOFF PASS, 28 passed in each
grade, the lock not applicable outside the project folder). Those runs wrote
``runs/signoff.csv`` of d018ade, and the figures below are theirs. The
release run rebuilt both grades from d018ade (``runs/release_1.3.rst``).

.. list-table:: Release 1.3 clock tree of ``core_clk``, by section
   :header-rows: 1

   * - Section, level
     - 125 MHz grade
     - 7.2 ns grade
   * - trunk, 4 stops
     - 4 ``sg13g2_buf_16``
     - 4 ``sg13g2_buf_16``
   * - macro branch
     - root and one ``sg13g2_buf_16`` delay, 5 ``sg13g2_buf_8`` and 2
       ``sg13g2_buf_16`` (upsized for slew)
     - root, 5 ``sg13g2_buf_8`` and 2 ``sg13g2_buf_16``
   * - roots under the gates
     - 164 ``sg13g2_buf_8``
     - 166 ``sg13g2_buf_8``
   * - leaves under the gates
     - 1,013 ``sg13g2_buf_4``, 34 ``sg13g2_buf_8``, 3 ``sg13g2_buf_16``
     - 1,037 ``sg13g2_buf_4``, 22 ``sg13g2_buf_8``, 3 ``sg13g2_buf_16``
   * - dummy loads
     - none
     - none
   * - cells on ``core_clk``, area
     - 1,363, 22,798 um2
     - 1,374, 22,881 um2
   * - clock-tree class with ``cfg_clk``
     - 1,396 cells, 23,377 um2
     - 1,407 cells, 23,460 um2
   * - capacitance, typical: buffer pins, sinks, wire, total
     - 6.8, 14.6, 32.9, 54.3 pF
     - 6.8, 14.8, 35.6, 57.2 pF
   * - clock power: internal, switching, total
     - 4.94, 5.35, 10.29 mW
     - 5.49, 6.03, 11.53 mW
   * - flop clock slew, typical, mean and max
     - 47.8 and 111.6 ps
     - 49.9 and 113.6 ps
   * - gate and macro clock slew, typical, max
     - 109.8 and 150.4 ps
     - 123.4 and 141.4 ps

The budget of ``doc/floorplan.rst`` expected about 53 pF, 5.1 mW of
switching and 4.3 mW of internal power at 8.0 ns. The tree measured 54.3 pF,
5.35 mW and 4.94 mW, a total of 10.29 mW against the estimate of 9.4 mW,
because 56 delay buffers of ``sg13g2_buf_8`` (0.93 mW) balance the gated
branches against the free flops. The wire stayed at 33 pF, so the switching
part fell by a fifth and the internal part by almost two thirds.

.. list-table:: Before and after, sign-off figures (release 1.2 rebuilt from 377d71a; release 1.3 from the runs with ``--record`` above)
   :header-rows: 1

   * - Figure
     - 125 MHz, 1.2
     - 125 MHz, 1.3
     - 7.2 ns, 1.2
     - 7.2 ns, 1.3
   * - clock network power (limit 12.0 and 13.4 mW)
     - 20.33 mW
     - 10.29 mW
     - 23.16 mW
     - 11.53 mW
   * - total power (estimate)
     - 89.09 mW
     - 79.06 mW
     - 99.39 mW
     - 87.76 mW
   * - clock-tree buffer area (limit 32,000 um2)
     - 64,025 um2
     - 23,377 um2
     - 65,012 um2
     - 23,460 um2
   * - setup, ``func`` slow (at least +0.40 ns)
     - +0.515 ns
     - +0.601 ns
     - +0.497 ns
     - +0.461 ns
   * - hold, fast, both modes (at least +0.05 ns)
     - +0.071 ns
     - +0.071 ns
     - +0.071 ns
     - +0.090 ns
   * - flop insertion max, sign-off extraction, slow (at most 2.7 ns)
     - 2.158 ns
     - 2.621 ns
     - 2.190 ns
     - 2.520 ns
   * - clock latency (sign-off's mean arrival), skew
     - 1.96, 0.197 ns (1.1)
     - 2.260, 0.545 ns
     - 1.973, 0.225 ns
     - 2.213, 0.468 ns
   * - port skew, slow
     - 0.070 ns
     - 0.177 ns
     - 0.071 ns
     - 0.201 ns
   * - macro lead, slow, mean (min to max)
     - 1.073 (1.014 to 1.143) ns
     - 1.047 (0.962 to 1.124) ns
     - 1.065 (0.990 to 1.109) ns
     - 1.066 (0.969 to 1.211) ns
   * - macro lead, fast, mean
     - 0.457 ns
     - 0.408 ns
     - 0.454 ns
     - 0.421 ns
   * - hold buffers
     - 423
     - 682
     - 429
     - 691
   * - placed cells, cell area
     - 37,466, 651,751 um2
     - 37,434, 615,421 um2
     - 35,449, 641,307 um2
     - 35,387, 604,057 um2

.. list-table:: Worst slack by macro group, sign-off extraction, ns (release 1.2 / release 1.3)
   :header-rows: 1

   * - Group
     - 125 MHz setup, slow
     - 125 MHz hold, fast
     - 7.2 ns setup, slow
     - 7.2 ns hold, fast
   * - read data from the macros
     - +1.309 / +1.271
     - +1.774 / +1.825
     - +0.497 / +0.461
     - +1.765 / +1.710
   * - port-A address
     - +5.521 / +5.577
     - +0.155 / +0.262
     - +4.778 / +4.730
     - +0.302 / +0.278
   * - port-A write data
     - +5.922 / +5.935
     - +0.130 / +0.097
     - +4.858 / +4.904
     - +0.146 / +0.124
   * - port-A enables and masks
     - +4.734 / +4.768
     - +0.387 / +0.353
     - +4.463 / +4.368
     - +0.341 / +0.348
   * - port-B address
     - +1.262 / +1.695
     - +0.433 / +0.419
     - +1.085 / +1.056
     - +0.247 / +0.280
   * - port-B enables
     - +3.752 / +3.581
     - +0.519 / +0.504
     - +2.411 / +3.114
     - +0.433 / +0.473

Port-A hold at the slow corner was also read: +0.430 / +0.718 (address) and
+0.322 / +0.299 ns (write data) at 125 MHz, +0.776 / +0.772 and
+0.351 / +0.372 ns at 7.2 ns. The group slacks come from a script outside
the project that reads sign-off's layout and SPEF with the flow's corners and
constraints, so they are a reading of this record, not a project check.

What the tree cost is plain in the table. Insertion grew by 0.33 to 0.46 ns
and stays under 2.7 ns. The skew of the register clocks more than doubled,
because the leaves are resized after the builder has balanced the tree and
there are no dummy loads, which added about 260 hold buffers in each grade
(4,200 um2) and raised the port skew to 0.18 and 0.20 ns, inside sign-off's
0.5 ns bound with macros. The macro branch's last level, half
``sg13g2_buf_8``, gives the macro clock pins up to 150 ps of slew at the
typical corner by the worse edge (release 1.2: 110 ps). Sign-off's slew
check reads the 4,703 flop clock pins only and its Liberty check passes the
macro pins. These are listed in ``doc/weaknesses.rst``.
