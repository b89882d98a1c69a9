Condor-CE specification
=======================

Condor-CE is the decision-feedback channel estimator of the modem's receive
path. For each of the 512 real-PAM subbands of a symbol it predicts the
received complex sample from nine coefficients and nine PAM decisions, takes
the error against the received sample, refines the coefficients by one LMS
step and sends the refined set east to the equalizer. It processes one
subband per cycle of ``core_clk``. The block is hardened flat on IHP SG13G2
as level ``condor_ce``, top module ``condor_ce``, in two speed grades that
run ``core_clk`` at 8.0 ns (125 MHz) and 7.2 ns (138.9 MHz). The grades
share the outline, the ports and the macros, and apart from the period they
differ in the latency only (see `Speed grades`_).

The requirements are those of the Condor-CE block implementation
specification. This document fixes what that specification leaves to the
design: number formats, the pipeline, the beat rules, the register map, the
resets and the floorplan. Everything seen at the ports and registers, the
beat rules, the register map and the resets among it, is given in
:doc:`interface`.

Signal model
------------

A symbol is 512 samples at 62.5 MS/s, which is 8.192 us.
The received sample of subband k in symbol t is modelled as

.. math::

   \hat{y}_t[k] = g[k]\,d_t[k] + \sum_{j=0}^{7} c_j[k]\,d_{s_j}[k + m_j]

where g is the subband gain and c\ :sub:`0` to c\ :sub:`7` are the leakage
terms. Each leakage term has a fixed symbol offset and subband offset.

.. list-table:: Leakage terms
   :header-rows: 1

   * - Term
     - Symbol
     - Subband
     - Step class
   * - c0
     - t
     - k-1
     - 1
   * - c1
     - t
     - k+1
     - 1
   * - c2
     - t-1
     - k
     - 2
   * - c3
     - t-1
     - k-1
     - 2
   * - c4
     - t-1
     - k+1
     - 2
   * - c5
     - t-2
     - k
     - 3
   * - c6
     - t-2
     - k-1
     - 3
   * - c7
     - t-2
     - k+1
     - 3

The gain is step class 0. With ``LEAK_TERMS`` below 8, terms c0 to
c(``LEAK_TERMS``-1) are kept and the rest do not exist. A decision outside
the symbol is zero: at subband 0 every k-1 decision is zero, and at subband
511 every k+1 decision is zero. A zero decision adds nothing to the prediction
and leaves its coefficient unchanged, so no other special case is needed at the
band edges.

Number formats
--------------

Every quantity is a two's-complement integer. The unit of the received
sample is its LSB. Coefficients and the error carry 6 fraction bits, so their
LSB is 1/64 of a sample LSB.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Fraction bits
     - Range
   * - received sample, each part
     - 12
     - 0
     - -2048 to 2047
   * - decision
     - 5
     - 0
     - -16 to 15
   * - gain, each part
     - 16
     - 6
     - -512 to 511.984
   * - leakage term, each part
     - 12
     - 6
     - -32 to 31.984
   * - prediction, each part
     - 22
     - 6
     - exact, no saturation
   * - error, each part
     - 16
     - 6
     - saturated
   * - update product, each part
     - 21
     - 6
     - exact

Decisions are odd PAM levels in normal use. The block does not check this:
an even value, 0 and -16 included, is used as it is by both the RTL and the
model.

Prediction and error
--------------------

For each part (real and imaginary) separately, because the decisions are
real:

.. code-block:: text

   p     = g * d(t,k) + sum over j of c_j * d_j          (22 bits, exact)
   e_raw = y * 64 - p                                    (23 bits, exact)
   e     = saturate(e_raw, 16)                           (-32768 to 32767)

When the leakage enable of the active mode register is 0, every leakage
decision d\ :sub:`j` is taken as zero, so the leakage terms neither predict
nor adapt. When the adaptation enable is 0, or the subband's bit in the
active notch mask is 1, the error is taken as zero, so no coefficient of that
subband changes.

Update
------

Each coefficient takes one LMS step with the exponent s of its class, for
each part:

.. code-block:: text

   u     = e * d                                          (21 bits, exact)
   delta = u                                   if s = 0
   delta = floor((u + 2^(s-1)) / 2^s)          if s > 0 and u >= 0
   delta = -floor((-u + 2^(s-1)) / 2^s)        if s > 0 and u < 0
   new   = saturate(old + delta, W)            W = 16 for the gain, 12 for a leakage term

where d is the decision that multiplies this coefficient in the prediction
(d(t,k) for the gain). The rounding is to nearest with ties away from zero.
The exponent s is 0 to 15. The refined set is written back to the
coefficient store at the subband's address and sent on ``out_coef``.

When the gain hold (bit 2 of the active mode register) is 1, the gain's update
takes d as zero. Then u is 0, the rounding gives a delta of 0 for every s, and
both parts of the gain keep their values. The hold changes nothing else. The
prediction still uses the gain with d(t,k), so the error is unchanged and the
leakage terms take their steps with it. The decision store is written with the
decision that the subband used. A subband takes the hold of its own symbol's
active set, like the other enables. Which terms of a subband change follows
from the three mode bits and its notch bit:

.. list-table:: Terms that adapt
   :header-rows: 1

   * - Adapt enable (bit 0)
     - Notch bit
     - Leakage enable (bit 1)
     - Gain hold (bit 2)
     - Gain
     - Leakage terms
   * - 0
     - any
     - any
     - any
     - kept
     - kept
   * - 1
     - 1
     - any
     - any
     - kept
     - kept
   * - 1
     - 0
     - 0
     - 0
     - adapts
     - kept
   * - 1
     - 0
     - 0
     - 1
     - kept
     - kept
   * - 1
     - 0
     - 1
     - 0
     - adapts
     - adapt
   * - 1
     - 0
     - 1
     - 1
     - kept
     - adapt

A term that adapts can still keep its value in a given subband, for example
when its decision is zero at a band edge. With the hold at 0 the update is
exactly that of release 1.5, whose layout has no gain hold.

Coefficient word layout
-----------------------

A leakage term is 24 bits, real part in the low 12 bits and imaginary part in
the high 12 bits. The gain is 32 bits, real part in bits 15 to 0 and imaginary
part in bits 31 to 16. The set is the gain followed by the leakage terms in
order, packed without gaps:

.. code-block:: text

   set[31:0]               gain {imag, real}
   set[32+24j+23 : 32+24j] c_j  {imag, real}

The set is W = 32 + 24 x ``LEAK_TERMS`` bits, 224 at the planned size. Word m
of the set (bits 32m+31 to 32m) is held in coefficient macro m, so macro 0
holds the gain and macros 1 to 6 hold the eight leakage terms. ``out_coef``
carries the set in this layout. With fewer terms the last macro's unused high
bits are written as zero.

Decision store
--------------

The decision store holds, for each subband, the decisions of the two previous
symbols. Bits 4 to 0 hold d(t-1), bits 9 to 5 hold d(t-2) and bits 15 to 10
are written as zero. When subband k completes, its word is rewritten with the
decision that the subband used in this symbol as the new d(t-1) and the old
d(t-1) as the new d(t-2). A decision that the PN generator supplied is stored
like any other.

Pilots and the PN generator
---------------------------

On a beat with ``in_pilot`` high the decision on ``in_decision`` is ignored
and the PN generator supplies +1 or -1. The generator is a 9-bit Fibonacci
LFSR with polynomial x^9 + x^5 + 1:

.. code-block:: text

   bit   = r[8]
   r'    = {r[7:0], r[8] ^ r[4]}
   value = +1 if bit is 0, -1 if bit is 1

Every accepted beat 0 restarts the generator from the seed r = 9'h1FF before
the beat is used. Every accepted beat with ``in_pilot`` high uses the current
state and then steps it once. Beats without the pilot flag leave it unchanged.
Over a whole pilot symbol, beat k therefore uses the state reached after k
steps from the seed.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which beat k is at the ports. The table gives the
pipeline of the 125 MHz grade. The 7.2 ns grade's is given in
`Speed grades`_.

.. list-table:: Pipeline of the 125 MHz grade
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - beat judged and captured in the input register
   * - 1
     - launch: address k to every coefficient macro, address k+1 (mod 512) to
       the decision store, PN substitution
   * - 2
     - SRAM access, read data captured at each macro's pin edge
   * - 3
     - transport to the datapath, window of previous decisions complete
   * - 4
     - partial products and first half of the carry-save tree; d(t,k+1) joins
       from beat k+1
   * - 5
     - end of the tree, carry-propagate add
   * - 6
     - error and its saturation
   * - 7
     - error times decision, shift and rounding
   * - 8
     - add and saturation
   * - 9
     - transport to the macros and to the output bank
   * - 10
     - SRAM write on port A, ``out_*`` driven from the output bank

``out_valid`` for subband k is high in the last cycle of its grade's
pipeline, so the latency from beat k at the ports to ``out_valid`` is the
figure of the `Latency by grade`_ table. It is the same for every subband and
either legal spacing. The bound is 13. A symbol of back-to-back beats gives
512 consecutive output beats.

While the aligner waits for a symbol, the decision store is read at address
0, so that the history of subband 0 is ready when beat 0 arrives. With beat
511 the read address wraps to 0, which is the same word for the next symbol.
Every subband 0 takes its history from a copy of word 0 beside the macro,
which is loaded with every write of word 0 and replaces the read data in
stage 2. A breaking beat 0 therefore needs no read of word 0. The aborted
symbol's subband 0 can write word 0 in the cycle of the breaking beat 0 (ten
cycles after the aborted symbol's beat 0), and the new subband 0 still sees
that write. Without an abort, a word is next read more than 500 cycles after
it was written. After an abort the next symbol can read a word one cycle after
the aborted symbol's last write of it, and the macro has taken the write at
the edge before the read in both grades, so port A and port B never address
one word in one cycle. The update needs no other bypass.

Speed grades
------------

Both grades place the same macros at the same places in the same outline.
The 125 MHz grade is built from ``design.json`` and signed off with
``signoff/condor_ce.toml``, and the 7.2 ns grade from ``design_7p2.json`` and
``signoff/condor_ce_7p2.toml``.

.. _Latency by grade:

.. list-table:: Latency by grade
   :header-rows: 1

   * - Grade
     - Configuration
     - ``core_clk`` period
     - Latency (cycles)
   * - 125 MHz
     - ``condor_ce``
     - 8.0 ns
     - 10
   * - 7.2 ns
     - ``condor_ce_7p2``
     - 7.2 ns
     - 11

The cadence is the same number of cycles in both grades. The beats of a
symbol are one or two cycles apart, and symbols are separated freely. The
demapper and the filter bank run on ``core_clk`` as well and pace their beats
in cycles, so the symbol period of 8.192 us takes 1,024 cycles at 8.0 ns and
about 1,138 cycles at 7.2 ns. A symbol at one beat every two cycles spans
1,023 cycles from its first beat to its last, and the rest of the symbol
period is idle between symbols.

The 7.2 ns grade registers the beat in an input stage at the west edge before
the aligner judges it, which adds one cycle ahead of the 125 MHz grade's
stages. The shift by the class exponent also moves from the rounding stage to
the stage of the add, which adds no cycle.

.. list-table:: Pipeline of the 7.2 ns grade
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - beat registered in the input stage at the west edge
   * - 1
     - beat judged and captured in the aligner's input register
   * - 2
     - launch: address k to every coefficient macro, address k+1 (mod 512) to
       the decision store, PN substitution
   * - 3
     - SRAM access, read data captured at each macro's pin edge
   * - 4
     - transport to the datapath, window of previous decisions complete
   * - 5
     - partial products and first half of the carry-save tree; d(t,k+1) joins
       from beat k+1
   * - 6
     - end of the tree, carry-propagate add
   * - 7
     - error and its saturation
   * - 8
     - error times decision and rounding
   * - 9
     - shift by the class exponent, add and saturation
   * - 10
     - transport to the macros and to the output bank
   * - 11
     - SRAM write on port A, ``out_*`` driven from the output bank

An abort squashes the same subbands in both grades. The abort cycle is the
cycle in which the breaking beat is at the ports, or the second cycle without
a beat (see :doc:`interface`). The aligner marks every stage that holds a
subband of the running symbol, and an accepted beat 0 clears the mark of
every older stage. An abort clears only the marked subbands, from the input
register to the write stage and the output bank. Exactly the aborted symbol's
subbands accepted in the nine cycles before the abort cycle are squashed, and
they write neither store and give no ``out_valid``. A subband accepted ten
cycles before the abort cycle completes and writes both stores, with its
``out_valid`` high in the abort cycle itself in the 125 MHz grade and one
cycle after it in the 7.2 ns grade. The abort touches no subband of an
earlier symbol.

Nothing but the latency differs at the ports and registers. The register map,
the resets and their lengths, the beat rules, ``cfg_clk`` (20 ns), the shift
clock (40 ns), the west input delay (3.6 ns), the east output delay (4.4 ns)
and the register port budget (8 ns on ``cfg_clk``) are those of the 125 MHz
grade. The crossings between ``cfg_clk`` and ``core_clk`` are bounded by one
``core_clk`` period, 8.0 ns or 7.2 ns. The input stage drops a beat that
arrives while the initializer runs in the beat's own cycle, so a beat 0 in
the last cycle of the sweep is dropped in both grades.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - Held
   * - ``func``
     - 8.0 ns (125 MHz grade), 7.2 ns (7.2 ns grade)
     - 20.0 ns, asynchronous
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 0

Every flop is a scan flop. There are eight chains, seven on ``core_clk`` and
one on ``cfg_clk``, and no chain ends on the first stage of a synchronizer.
Data banks are behind integrated clock gates enabled by the valid of the data
entering them, and each register and notch word behind a gate enabled by its
write strobe. Valid bits and ``out_valid`` are never gated. The gates' test
enable is ``scan_en``.

A stuck-at pattern is loaded in ``shift``, applied in one capture cycle and
unloaded in ``shift``. In the capture cycle ``test_mode`` stays high, so the
reset synchronizers remain bypassed, and ``scan_en`` is low, so every flop
takes its functional input and every clock gate follows its functional
enable. The functional inputs and both resets are held steady through the
cycle.

A capture cycle must pulse exactly one clock, ``core_clk`` or ``cfg_clk``.
The register port crossing has no hold margin between the two clocks once
the chains have been loaded. If both clocks were pulsed, a value launched
from a ``cfg_clk`` register would reach the first ``core_clk`` register of
the crossing before that register's own edge, and the pattern would fail.
The ``capture`` constraints therefore bound the crossings as ``func`` does
and check no hold across them.
