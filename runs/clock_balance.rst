Register tree balance
=====================

Release 1.4 balances the register clock tree of both grades again. Release
1.3 had resized the leaves under the clock gates to ``sg13g2_buf_4`` after
the tree builder had balanced the tree with ``sg13g2_buf_8`` leaves, which
slowed each gate's subtree by its own amount. Its sign-off runs read a clock
skew of 0.545 and 0.468 ns, a port skew of 0.177 and 0.201 ns and a worst
flop at 2.621 and 2.520 ns, with 682 and 691 hold buffers.

The trunk, the macro branch's tap, the gated subtrees' cells and the
synthesized netlists of release 1.4 (b642ddd, both grades mapped with the
Liberty that sign-off times with) are those of every trial below. All trials
start from the same placed databases, built by ``make place`` at 8 threads
(125 MHz) and 7 threads (7.2 ns grade), the release's thread counts.

The subtrees of release 1.3
---------------------------

``make clock-tree-report`` now lists every gate's subtree at the slow corner,
with the gate's clock pin arrival, its flops' spread and the cells at its
root and leaves. It was run first on release 1.3's sign-off databases and
SPEF (the release build of d018ade).

.. list-table:: Release 1.3, slow corner, sign-off SPEF, late arrival with derates
   :header-rows: 1

   * - Figure
     - 125 MHz grade
     - 7.2 ns grade
   * - flop clock pins, min / mean / max (ns)
     - 2.049 / 2.373 / 2.621
     - 2.030 / 2.323 / 2.520
   * - gate clock pins, min / mean / max (ns)
     - 1.437 / 1.820 / 2.088
     - 1.448 / 1.762 / 2.006
   * - subtree delay, gate to mean flop (ns)
     - 0.42 to 0.67
     - 0.45 to 0.66
   * - subtrees whose first flop is more than 0.30 ns under the worst
     - 39, lacking 3.92 ns in all
     - 36, lacking 2.33 ns in all
   * - the same for a window of 0.20 ns
     - 120, lacking 11.27 ns in all
     - 76, lacking 7.27 ns in all
   * - subtrees within 0.10 ns of the worst flop
     - 6 (158 flops)
     - 43 (1,158 flops)
   * - builder delay buffers (``sg13g2_buf_8``) in the register tree
     - 56
     - 49

The spread lies mostly above the gates: their clock pins span 0.65 and
0.56 ns, while the subtrees' own delays span 0.25 ns. The latest subtree of
the 125 MHz grade (``u_update.g_term[3].g_part[1].u_gate_code``, 2.621 ns)
hangs behind three of the builder's delay buffers (``delaybuf_25``,
``delaybuf_16`` and ``delaybuf_13``, about 0.5 ns together), which the
builder had put there while its leaves were still ``sg13g2_buf_8``, and so
did the next ones of both grades. Delay added to the early subtrees cannot
lower such a flop, and taking the delay buffers out above it can.

Price of the balance
--------------------

The price was set before the first trial from the sign-off power of each
cell in release 1.3's runs (``power/instances.tsv``, sustained workload,
typical corner).

.. list-table:: Power of tree cells in release 1.3, mean per cell
   :header-rows: 1

   * - Cell
     - 125 MHz grade
     - 7.2 ns grade
   * - builder delay buffer, ``sg13g2_buf_8``
     - 15.9 uW (0.94 mW for 59)
     - 15.7 uW (0.82 mW for 52)
   * - leaf ``sg13g2_buf_4``
     - 4.9 uW
     - 5.6 uW
   * - tree ``sg13g2_buf_8``
     - 12.2 uW
     - 13.9 uW
   * - macro branch ``sg13g2_buf_8`` / ``sg13g2_buf_16``
     - 29.9 / 46.3 uW
     - 32.8 / 53.8 uW

An ``sg13g2_buf_1`` driving one gate clock pin was estimated at about 2 uW
and 0.09 ns. A window of 0.30 ns under release 1.3's worst flop would then
take some 44 such stages (0.1 mW) and a window of 0.20 ns some 125 stages
(0.25 mW), the macro branch's last level at ``sg13g2_buf_16`` about
0.04 mW, and every builder delay buffer taken out gives 16 uW back. Against
the targets of 11.5 and 12.9 mW this left 1.2 and 1.4 mW of room. Measured in
trial a, a chain stage costs 3.5 uW (0.51 mW for 144 and 159 stages).

The balance step
----------------

``flow/cts.tcl`` balances the tree after the leaf resizing, by query on the
placement parasitics at the slow corner, with the clock back at its port. The
tree is taken as groups: the flops under each clock gate, and each flop that
the register tree clocks with no gate. Delay buffers of the builder with a
flop later than the ceiling (2.30 ns) below them are removed from the top
down, as long as the net they join keeps a fanout of 8 at most. Leaves of
flops still above the ceiling become ``sg13g2_buf_8``. A chain of
``sg13g2_buf_1`` (``clkdelay_*``) then goes ahead of each gate or ungated flop
that ends a step or more under the latest group, one stage a round, each
group's step measured on its last stage. The macro branch's last level is
``sg13g2_buf_16``. The procedures are in ``flow/clock_balance.tcl`` and the
settings with their reasons in ``flow/layout_settings.tcl``.

The branch root's own cell (``macro_root_cell``) moves the lead in small
steps. On trial c's clock tree stage, ``sg13g2_buf_8`` there left the macros'
mean arrival within 0.002 ns of ``sg13g2_buf_16``, while ``sg13g2_buf_2``
and ``sg13g2_buf_4`` moved it 0.025 and 0.038 ns later (125 MHz grade;
0.023 and 0.036 ns in the 7.2 ns grade). Neither grade's window needed a
trim, so both keep ``sg13g2_buf_16``.

Trials
------

Each trial ran the clock tree and global route stages of both grades side
by side at the release's thread counts and, where they passed, routing, the
ECO and ``signoff run --only timing,power`` on the result.

Trial a (ceiling 2.35 ns, the ungated flops of a net as one group with an
``sg13g2_buf_4`` first stage). The clock tree stage removed 10 and 7 delay
buffers and added 144 and 159 stages. Flops ended at 2.204 to 2.528 ns and
2.145 to 2.546 ns at sign-off, against 2.13 to 2.35 ns at the clock tree
stage. Setup and hold passed in both grades and clock power fell within the
targets, but the skew (0.311 and 0.382 ns) and the port skew (0.200 and
0.163 ns) did not. Two causes were found. The port skew was set by ungated
flops (``u_aligner.stage_valid[3]``, ``u_output_bank.out_valid``) that the
register tree spreads over the core, four to a net, so that no stage fitted
their group. The skew came from the routed wires above the gates: against
the clock tree stage's estimate, each group's latest flop moved 0.107 ns on
average with a standard deviation of 0.036 ns, almost all of it in the
gates' own arrival (0.029 ns), while the subtrees below them agreed within
0.014 ns. Estimating the clock wires on Metal2 and Metal3 instead of Metal4
and Metal5, or from the global routes, made that scatter larger (0.042 and
0.039 ns).

Trial b (a clock trim after routing, on trial a's routed databases). A stage
read the route stage's extraction, brought every group to within a step under
the latest one that it could not advance by adding and taking out chain
stages (66 and 97 added, 5 and 5 taken out), legalized only the new cells and
rerouted their nets. The incremental router did not finish clean. With the
tree's non-default rules kept, 6 and 5 Metal2 spacing faults on the
double-spaced root nets next to the new stages stayed through 20 rounds.
With the rules taken off, the 125 MHz grade still kept 6 faults (spacing and
shorts on the chain and delay nets) from round 15 on. The trim was left out
of the flow.

Trial c (ceiling 2.30 ns, every ungated flop a group of its own with an
``sg13g2_buf_1`` stage beside it, chains aimed at the latest group). The
clock tree stage removed 18 and 12 delay buffers, upsized 4 leaves in the
125 MHz grade, whose three aligner gates stayed at 2.375 ns, and added 330 and
207 stages. The groups ended at 2.174 to 2.375 ns and 2.115 to 2.347 ns before
legalization, and the worst flop of the clock tree stage's report read 2.408
and 2.351 ns, within the stage limits of 2.45 and 2.50 ns. Global route
repaired setup to +0.109 and +0.138 ns with no overflow.

Routed and timed by ``signoff run --only bench,size,placement,routing,timing,power
--record`` (which wrote ``runs/signoff.csv``), trial c gave:

.. list-table:: Trials a and c at sign-off, 125 MHz / 7.2 ns
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial a
     - Trial c
     - Target
   * - clock skew, sign-off's figure (ns)
     - 0.545 / 0.468
     - 0.311 / 0.382
     - 0.278 / 0.372
     - <= 0.30
   * - port skew, slow (ns)
     - 0.177 / 0.201
     - 0.200 / 0.163
     - 0.160 / 0.201
     - <= 0.10
   * - clock network power (mW)
     - 10.29 / 11.53
     - 10.52 / 11.93
     - 10.78 / 11.97
     - <= 11.5 / 12.9
   * - setup, ``func``, slow (ns)
     - +0.601 / +0.461
     - +0.468 / +0.581
     - +0.469 / +0.447
     - >= +0.40
   * - hold, fast (ns)
     - +0.071 / +0.090
     - +0.067 / +0.089
     - +0.070 / +0.078
     - >= +0.05
   * - hold buffers
     - 682 / 691
     - 495 / 379
     - see the release / 456
     - <= 550
   * - clock slew at flops, typical (ps)
     - 111.6 / 113.6
     - 117.6 / 99.2
     - 112.4 / 99.1
     - <= 125

Trial c meets the skew target in the 125 MHz grade but not in the 7.2 ns
grade, and the port skew in neither. The worst port registers are the late
output bank words (``u_output_bank.g_word[6]``, 0.20 ns after the mean in the
7.2 ns grade) and early ungated aligner flops, each set by the routed wires
above their gates rather than by the balance step, which had put every group
within 0.23 ns at the clock tree stage. Both targets stay open as misses
after three trials, with trial c's figures, and trial c's settings are
release 1.4's (``runs/release_1.4.rst``).

