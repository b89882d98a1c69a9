Clock skew and scan chains of release 1.7
=========================================

Release 1.6's new layout missed two figures that release 1.5's met: the
125 MHz grade's clock skew, 0.310 ns against the target of 0.30 ns
(sign-off's ``clock_skew_ns``), and the balance of the ``core_clk`` scan
chains in both grades, which the floorplan check holds to a spread of 2
flops (663 x6 and 657, 671 x6 and 666). Release 1.7 mends both in one new
layout of both grades.

Every trial below starts from release 1.6's global placement (the same
inputs, rebuilt at 8 threads for the 125 MHz grade and 7 for the 7.2 ns
grade, the release's counts) and was built from there with ``make`` in a
clone of the named commit. Arrivals are at the slow corner, late, with the
flow's derates; sign-off's ``clock_skew_ns`` is the flops' spread without the
derate, which is the spread below divided by 1.05 (0.326 / 1.05 = 0.310 on
release 1.6). Figures marked "flow extraction" were read with
``scripts/clock_arrivals.tcl`` on the post-route ECO database and its slow
extraction (``eco_slow.spef``), which gave release 1.6's flops at 2.201 to
2.527 ns as sign-off's extraction did; the others are from ``signoff run
... --only clocks,power,slack`` on the trial's final layout.

Scan chains
-----------

``flow/stitch.tcl`` set every chain's length to ceil(n / 7) and left the
remainder to the last chain. It now gives each chain its share of the flops
that are left, rounded up, so that the chains of a clock differ by one flop,
or by two where a synchronizer pair, which stays whole, ends a chain. On
release 1.6's global placement this gives 663 + 662 x6 flops (125 MHz) and
671 x2 + 670 x5 (7.2 ns grade). The floorplan check
(``scripts/check_floorplan.tcl``), with the two rows that ``signoff/pending``
held removed, fails release 1.6's placements (``core_clk chains are
unbalanced (663 663 663 663 663 663 657)`` and ``(671 671 671 671 671 671
666)``) and passes the new ones. Only the chain nets and the buffers that
placement puts on them changed: 20 and 12 cells of the legal placement moved,
and the clock tree stage built the same tree as release 1.6 to within 3 chain
stages.

Where the skew comes from
-------------------------

``scripts/clock_arrivals.tcl`` lists every register tree flop's arrival with
its balance group (the flops under one clock gate, or one ungated flop), once
on the clock tree stage's placement estimate, as the balance step times it,
and once on the routed layout.

.. list-table:: Release 1.6's 125 MHz layout (the release build of f883685)
   :header-rows: 1

   * - Figure
     - Value
   * - flops at the clock tree stage, estimate
     - 2.163 to 2.381 ns (spread 0.218)
   * - flops routed, sign-off extraction
     - 2.201 to 2.527 ns (spread 0.326, skew 0.310)
   * - routed less estimated, per flop
     - mean +0.104 ns, standard deviation 0.031, 0.013 to 0.177
   * - the same at the gates' clock pins
     - mean +0.082 ns, standard deviation 0.032
   * - the subtrees under the gates, routed less estimated, beyond their gate
     - standard deviation 0.012 ns
   * - spread if every group's latest flop met the aim exactly
     - 0.222 ns, the groups' own spreads and the routed offsets remaining

The balance step aims each group's latest flop at the latest group in steps
of one ``sg13g2_buf_1`` (about 0.09 ns), so the groups end up to a step under
it, and the routed wires above the gates then move each group by its own
offset. The latest flop at sign-off (``u_update.g_term[6].g_part[0]``'s
early shift, +0.177 ns) and the earliest (``u_update.g_term[8].g_part[0]``'s
code, +0.034 ns) were both set by their offsets.

Routing alone moves the figure. Trial 0 (04cfc7d, the balanced chains with
release 1.6's balance) built the same tree, yet its routing read the flops at
2.198 to 2.547 ns, a skew of 0.332 ns (flow extraction): the flops moved
against release 1.6 by a standard deviation of 0.016 ns, from -0.082 to
+0.033 ns.

Attempt 1: a fine trim to the latest flop
-----------------------------------------

86aa1f3. After the chains and a legalization, each group is timed with one
more chain stage, with its last chain stage as ``sg13g2_buf_4`` (about
+0.03 ns, from the larger input) and with the buffer under its gate as
``sg13g2_buf_16`` or ``sg13g2_buf_4`` (about +0.03 and +0.05 ns), alone and
together, and keeps the option that raises its earliest flop most without
taking its latest flop more than 0.01 ns past the tree's latest. The steps
were measured on release 1.6's clock tree stage by swapping every such cell
at once (``sg13g2_buf_2`` under a gate added 0.12 ns, but up to 0.39 ns with
slow slews, and is not used).

.. list-table:: Attempt 1, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - flops at the clock tree stage, estimate
     - 2.247 to 2.429 / 2.243 to 2.393 ns
     - worst <= 2.45 / 2.50
   * - flops routed
     - 2.325 to 2.615 / 2.326 to 2.552 ns (flow extraction)
     - worst <= 2.60
   * - clock skew
     - 0.277 (sign-off) / 0.216 ns (flow extraction)
     - <= 0.30
   * - clock network power, 125 MHz
     - 11.66 mW (sign-off)
     - <= 11.5
   * - setup, hold, 125 MHz
     - +0.417, +0.072 ns (sign-off)
     - >= +0.40, >= +0.05

It met the skew but broke two other targets. Lifting every group to the
latest added 120 and 158 chain stages and 227 and 263 larger cells, which
cost 0.8 mW of clock power, and moved the whole tree 0.09 ns later, so the
groups with the largest routed offsets (``u_update.g_term[8]``'s word gate,
``u_output_bank.g_word[5]`` and ``[6]``, +0.22 ns) took the worst flop past
2.60 ns. Those groups carried two chain stages that a balance aware of their
offsets would not have given them.

Attempt 2: balance on the routed offsets
----------------------------------------

The offsets are a property of each group's place in the upper tree more than
of its chain. Those of attempt 1's layout and of release 1.6's agreed at a
correlation of 0.86 over the 235 groups (standard deviations 0.037 and
0.042 ns), and differed by a standard deviation of 0.022 ns, although the two
trees' chains and cells differed widely.

cc64719. ``make clock-offsets`` writes each group's mean routed offset from a
build's clock tree stage and routed layout (``scripts/clock_arrivals.tcl``,
``scripts/clock_offsets.py``). The tables of attempt 1's layouts are
committed as ``flow/clock_offsets_125mhz.tsv`` and
``flow/clock_offsets_7p2.tsv`` (0.01 to 0.24 ns). The clock tree stage
balances the estimate plus each group's offset: the latest group after the
delay removal sets the top of a window of 0.16 ns, chains and the fine trim
lift only the groups whose earliest flop lies under its floor, and of the
options that reach the floor a group takes the one that adds the least cell
area. A group that the table does not name takes its mean offset.

.. list-table:: Attempt 2 in trial layouts, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - window at the clock tree stage, estimate plus offset
     - 2.287 to 2.477 / 2.312 to 2.502 ns
     -
   * - flops at the clock tree stage, estimate
     - 2.155 to 2.420 / 2.161 to 2.422 ns
     - worst <= 2.45 / 2.50
   * - chain stages; cells of the fine trim
     - 297; 12 / 335; 11
     -
   * - flops routed (flow extraction)
     - 2.254 to 2.488 / 2.290 to 2.516 ns
     - worst <= 2.60
   * - clock skew (sign-off)
     - 0.223 / 0.216 ns
     - <= 0.30
   * - port skew (sign-off)
     - 0.101 / 0.067 ns
     - <= 0.10
   * - clock network power (sign-off)
     - 10.88 / 12.08 mW
     - <= 11.5 / 12.9
   * - setup, hold (sign-off)
     - +0.413, +0.079 / +0.613, +0.096 ns
     - >= +0.40, >= +0.05

The window predicted a skew of 0.181 and 0.180 ns when attempt 1's offsets
were added flop by flop to the new tree; routing took it 0.04 ns higher,
which is the scatter of the offsets between two layouts. ``make signoff`` of
cc64719 from an empty build gave these layouts byte for byte, and both grades
passed sign-off there.

Gate clock-pin slew
-------------------

That release build's clock tree report read 181.2 ps of clock-pin slew at the
typical corner at four gates of the 125 MHz grade (``u_coef_store.g_bank[6]``'s
stage 3 gate, ``u_output_bank.g_word[5]`` and ``[6]`` and
``u_update.g_term[8]``'s word gate), over the target of 125 ps, which sign-off
does not hold (its slew check counts the flops). One ``sg13g2_buf_4`` of the
builder drives the four gates over up to 313 um; the placement estimate read
149.9 ps at their pins at the slow corner, just under the 0.15 ns limit that
upsizes a tree buffer. In release 1.6 and in attempt 1 these groups had chain
stages beside their gates, which drove the gate pins; attempt 2 gave them
none, because their routed offsets (0.22 to 0.24 ns, the largest) already put
them high in the window. Gates behind a buffer estimated at 128.6 ps read
under 110 ps routed.

431ee76 gives a tree buffer that drives clock gates a limit of 0.14 ns. In the
125 MHz grade it upsizes three more buffers (12 against 9), the leaf above the
four gates among them, and in the 7.2 ns grade one more (14 against 13). The
offsets of the groups below them in the tables were measured behind the
smaller cells, so the balance reads those groups later than routing will.
The release build of 431ee76 is in ``runs/release_1.7.rst``.

What is left
------------

- The table belongs to the layout it was measured on. A change that moves
  the placement or the upper tree needs a new table: build, ``make
  clock-offsets``, copy the table into ``flow/`` and build again. A stale
  table degrades the balance towards release 1.6's, since the estimate is
  still used for every group.
- The 125 MHz port skew, 0.101 ns, remains 0.001 ns over its target; no
  attempt was made on it.
