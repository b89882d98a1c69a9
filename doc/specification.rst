Condor-CE specification
=======================

Condor-CE is the decision-feedback channel estimator of the modem's receive
path. For each of the 512 real-PAM subbands of a symbol it predicts the
received complex sample from nine coefficients and nine PAM decisions, takes
the error against the received sample, refines the coefficients by one LMS
step and sends the refined set east to the equalizer. It processes one
subband per cycle of ``core_clk`` at 125 MHz. The block is hardened flat on
IHP SG13G2 as level ``condor_ce``, top module ``condor_ce``.

The requirements are those of the Condor-CE block implementation
specification. This document fixes what that specification leaves to the
design: number formats, the pipeline, the beat rules, the register map, the
resets and the floorplan. Everything seen at the ports is given in
:doc:`interface`.

Signal model
------------

A symbol is 512 samples at 62.5 MS/s, which is 1,024 cycles of ``core_clk``.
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

Beat rules
----------

A beat is a cycle with ``in_valid`` high. There is no backpressure. Beats are
judged at the ports, in the cycle in which they arrive.

* While the core is in reset or initializing, every beat is dropped.
* While the aligner waits for a symbol, a beat with index 0 is accepted and
  starts a symbol. Any other beat is dropped without error.
* While a symbol runs and beat n is due, a beat with index n that arrives
  one or two cycles after the accepted beat n-1 is accepted. After beat 511
  is accepted the symbol is complete and the aligner waits again.
* A beat with any other index, 0 included, arriving while a symbol runs,
  aborts the symbol and is dropped.
* If two cycles pass after accepted beat n-1 (n-1 below 511) without a beat,
  the symbol is aborted in the second of those cycles.

So the legal spacing of beats within a symbol is one or two cycles: back to
back, or one beat every two cycles at the sample rate. Between symbols the
spacing is free.

An abort sets the sticky sequence error in ``STATUS``, and the aligner waits
for the next beat 0. Every subband accepted in the nine cycles before the
abort cycle is squashed. It writes neither store and gives no ``out_valid``.
Subbands accepted ten or more cycles before the abort cycle complete
normally, so the stores keep the writes of every subband that left before the
abort and nothing of the squashed ones. A beat that arrives in the abort cycle
is never used, even when its index is 0. A beat 0 one cycle later, or any later
cycle, starts a new symbol.

These rules keep port A and port B of a macro off one word in one cycle,
because a squashed subband never reaches the write stage and a new symbol
reads address 0 of the decision store no earlier than the cycle after the
abort.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which beat k is at the ports.

.. list-table::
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

``out_valid`` for subband k is high in cycle 10, ten cycles after beat k was
at the ports, for every subband and either legal spacing. The bound is 13.
A symbol of back-to-back beats gives 512 consecutive output beats.

While the aligner waits for a symbol, the decision store is read at address
0, so that the history of subband 0 is ready when beat 0 arrives. With beat
511 the read address wraps to 0, which is the same word for the next symbol.
A subband's coefficients are next read at least 512 cycles after they were
written, so the update never needs a bypass.

Control set, shadow and commit
------------------------------

The control set is the mode register, the step register and the 512-bit notch
mask. Register writes go to a shadow copy. Writing 1 to bit 0 of ``COMMIT``
marks a commit pending. If a commit is pending in the cycle in which a beat 0
is accepted, the whole shadow set is copied to the active set for that symbol,
and the commit is no longer pending. Every subband of a symbol is processed
with the active set that its beat 0 selected, including the subbands of the
previous symbol that are still in the pipeline while the next symbol starts.
Writing the shadow set while a commit is pending changes what the commit will
copy.

Register map
------------

Addresses count 32-bit words. Unlisted addresses read as zero and ignore
writes. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``MODE``
     - 0 adapt enable, 1 leakage enable
     - read, write (shadow)
     - 0x3
     - 0 in bit 0 freezes every coefficient; 0 in bit 1 removes the leakage terms
   * - 0x0001
     - ``STEP``
     - 3:0 class 0, 7:4 class 1, 11:8 class 2, 15:12 class 3
     - read, write (shadow)
     - 0x8764
     - step exponents s, the step is 2^-s
   * - 0x0002
     - ``COMMIT``
     - 0
     - write 1 to request, reads pending
     - 0
     - copy the shadow set at the next beat 0
   * - 0x0003
     - ``STATUS``
     - 0 commit pending, 1 initializing, 2 sequence error
     - read; write 1 to bit 2 clears it
     - 0x2 after reset
     - bit 2 is sticky and set by every abort
   * - 0x0010 to 0x001F
     - ``NOTCH0`` to ``NOTCH15``
     - bit i of word w is subband 32w + i
     - read, write (shadow)
     - 0
     - 1 freezes the subband's coefficients

Unused bits read as zero. Reads of the shadow registers return the shadow
copy.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is high. The block raises ``reg_ack``, with
``reg_rdata`` valid for as long as ``reg_ack`` is high. The requester then
lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may be
raised at any time after ``reg_ack`` is low.

The ``cfg_clk`` half of the bridge loads ``reg_we``, ``reg_addr`` and
``reg_wdata`` into its own flops when it takes a request, and raises a request
level that crosses to ``core_clk`` through a two-flop synchronizer. The core
half performs the access once and raises an acknowledge level, which crosses
back through a two-flop synchronizer. The ``cfg_clk`` half captures the read
data under the synchronized level, and ``reg_ack`` rises from a ``cfg_clk``
flop one cycle after that capture. The return to idle passes both levels back
to zero before the next request is taken. Every crossing runs flop to flop.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be
asserted alone or together. Each must be held low for at least 8 cycles of
``cfg_clk`` (160 ns) with both clocks running. That is enough for every
synchronizer, the pipeline and the handshake in both directions.

Inside the block, each reset reaches the logic of the other domain only
through a synchronizer of that domain, for assertion as well as release, so
that no flop of a running domain changes between its clock edges. In
``test_mode`` the synchronizers are bypassed and the resets act directly.

A core reset:

* clears ``out_valid`` at a ``core_clk`` edge first, then resets the pipeline.
  The output bank has no reset of its own, so ``out_*`` change only at
  ``core_clk`` edges.
* drops every subband in flight, resets the register file (shadow and active
  sets to their reset values, no commit pending, no sequence error), and both
  halves of the bridge.
* is followed by the initialization sweep.

A ``cfg_clk`` reset resets both halves of the bridge and nothing else. The
control set, the stores and the pipeline keep running.

While either reset holds the bridge, ``reg_req`` is not taken and
``reg_ack`` stays low. A transfer that either reset cuts is not acknowledged.
It may or may not have been performed. After the reset, a ``reg_req`` that is
still high is taken as a new request and acknowledged, so a requester that
holds its request across a reset gets its acknowledge and the access is
performed again. Every register write is idempotent, so the result is the
same as one access.

Initialization
--------------

After every core reset the initializer writes all 512 addresses, one per
cycle, with unity gain (real 64, imaginary 0), zero leakage terms and zero
decisions. ``STATUS`` bit 1 is high while it runs. Beats are dropped until it
ends, and then the aligner waits for beat 0. The register port works during
the sweep.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - Held
   * - ``func``
     - 8.0 ns
     - 20.0 ns, asynchronous
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Every flop is a scan flop. There are eight chains, seven on ``core_clk`` and
one on ``cfg_clk``, and no chain ends on the first stage of a synchronizer.
Data banks are behind integrated clock gates enabled by the valid of the data
entering them, and each register and notch word behind a gate enabled by its
write strobe. Valid bits and ``out_valid`` are never gated. The gates' test
enable is ``scan_en``.
