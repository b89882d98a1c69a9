Closure of the frozen outline
=============================

The closure layout (commit c65d7cb, released as commit c7485b9) keeps the
frozen outline of 2,390.40 x 1,602.72 um (3,831,142 um2, under the goal of
3,831,500 um2) and meets every target with more slack than the last passing
sign-off. The stage-by-stage record is ``runs/correlation.rst``. The worst
paths of each group are in ``runs/closure_paths.rst``, which
``scripts/closure_paths.sh`` generates from a whole sign-off run's folder;
the figures quoted here are from that record, on sign-off's own inputs.

.. list-table:: Worst setup slack per group, ``func``, slow corner
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Worst path
   * - macro read data to registers
     - +0.595
     - ``g_bank[0]`` B_DOUT[13] to ``read_s2[13]``, 3 cells
   * - registers to macro inputs
     - +2.281
     - ``u_aligner.index_s0[1]`` to ``g_bank[3]`` B_ADDR[1], 6 buffers
   * - registers to registers
     - +0.597
     - ``error_q[7]`` to ``g_term[2].g_part[1].delta_s7[2]``, 23 cells
   * - west inputs to registers
     - +0.503
     - ``in_index[7]`` to the gate enable of ``g_active_notch[13]``, 13 cells
   * - registers to east outputs
     - +1.352
     - ``out_index[2]`` register to its port, 2 buffers
   * - ``cfg_clk`` domain
     - +6.882
     - ``cfg_rst_n`` recovery under the 8 ns bound

What limits each group
----------------------

**Macro read data.** The SRAM's clock-to-output of 6.97 ns at the slow corner
takes most of the period. Bank 0 is the limit: its read data passes three
repeaters (0.70 ns) on the way to ``read_s2``, and its clock leads the
capturing registers by only 0.83 ns, against 0.90 to 1.04 ns for the other
banks, which keep 1.42 to 1.55 ns of slack. At a period 10% shorter (7.2 ns)
bank 0 would miss by about 0.2 ns and the other banks would keep about
0.6 ns. The first change would be to place bank 0's ``read_s2`` registers at
its pins, as the other banks have them, which removes the three repeaters.

**Registers to macro inputs.** The read address from ``u_aligner.index_s0``
fans out to seven macros through six buffers (3.9 ns), and the macros clock
1.2 ns before the launching register, the designed early branch. With
2.28 ns of slack this group survives a 10% cut; replicating ``index_s0`` per
bank would be the first change if it did not.

**Registers to registers.** The LMS update, from ``u_prediction`` error
registers to ``u_update`` ``delta_s7``, runs 23 to 29 cells (6.2 ns) in the
Booth product and its sum. At 7.2 ns it would miss by about 0.2 ns. The first
change would be to split the product and its accumulation over two stages,
which costs one cycle of the latency (10 of the 13 allowed cycles are used).

**West inputs.** ``in_index`` drives the enables of the notch clock gates
through 13 cells after the 3.6 ns input budget, and each gate's clock arrives
0.73 ns before the reference register, which the enable check must absorb.
At 7.2 ns it would miss by about 0.3 ns. The first change would be to register
``in_index`` before decoding the notch enables.

**East outputs.** The output registers drive their ports through two buffers
(0.6 to 1.0 ns) against the 4.4 ns budget. A 10% cut leaves them 0.5 ns.

**cfg_clk domain.** The register port has over 10 ns of slack on its 20 ns
clock; the worst entries are the reset and crossing bounds of 8 ns, which do
not scale with ``core_clk``.

Hold
----

The worst hold path at the fast corner, in both modes, is
``g_bank[0].read_s2[7]`` to the scan input of ``write_data_s9[3]``, +0.068 ns:
a direct Q to SCD connection whose capture clock arrives 0.16 ns after its
launch, because the two registers sit behind different clock gates. The next
two are ``old_s6`` to ``old_s7`` of ``g_term[4].g_part[1]`` (+0.075 ns, skew
0.15 ns). The post-route repair restores hold to 0.07 ns on the scaled
extraction; a shorter period would not change these paths.

Macro read ports
----------------

Port A of every macro is the write port, and its read data is unused. The
port B read slacks are +0.595 (``g_bank[0]``), +1.482, +1.500, +1.551,
+1.536, +1.428, +1.442 (``g_bank[1]`` to ``g_bank[6]``) and +1.424 (decision
store), with macro clock arrivals of 0.96 to 1.01 ns and leads of 0.83 to
1.04 ns. ``g_bank[0]`` limits a faster speed grade.

What was not run
----------------

The record covers ``func`` setup at the slow corner and hold at the fast
corner in ``func`` and ``shift``. Paths to clock-gate enables from registers
are in no group and are covered only by the session's worst figures. The
10% estimates above are read off the path delays and were not run.
