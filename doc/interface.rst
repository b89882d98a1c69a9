Interface
=========

This is everything that the block shows at its ports and registers. A
testbench written from this page and from the arithmetic in
:doc:`specification` can check every output bit and every acknowledge.

Ports
-----

Every input is sampled at the rising edge of its clock and every output is
driven from a flop of its clock. Widths follow ``LEAK_TERMS``, so
``out_coef`` is 224 bits at the planned size.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 8.0 ns or 7.2 ns by grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, asserted low
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - beat valid, no backpressure
   * - ``in_index``
     - in
     - 9
     - ``core_clk``
     - west
     - subband index k
   * - ``in_sample_re``, ``in_sample_im``
     - in
     - 12 each
     - ``core_clk``
     - west
     - received sample
   * - ``in_decision``
     - in
     - 5
     - ``core_clk``
     - west
     - PAM decision, two's complement
   * - ``in_pilot``
     - in
     - 1
     - ``core_clk``
     - west
     - the PN generator replaces the decision
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - coefficient beat valid
   * - ``out_index``
     - out
     - 9
     - ``core_clk``
     - east
     - subband index
   * - ``out_coef``
     - out
     - 224
     - ``core_clk``
     - east
     - refined set, gain then leakage terms
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register clock, 20 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register-side reset, asserted low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - north
     - four-phase request, write when high
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - south
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift clock
     - south
     - scan chains, connected by the flow

Output stream
-------------

``out_valid`` is high for one cycle for each subband that completes, a
fixed number of cycles after the cycle in which its beat was at the ports.
That number is the latency of the grade (see `Speed grades`_).
``out_index`` carries k and ``out_coef`` the refined set in the layout of
:doc:`specification`. Both change only at ``core_clk`` edges. With
``out_valid`` low they hold their values, except in the cycle in which a
squashed subband would have left and at a core reset, which clears
``out_index``. A symbol of back-to-back beats gives 512 consecutive output
beats, and a symbol at one beat every two cycles gives one output beat every
two cycles.

Beat rules
----------

A beat is a cycle with ``in_valid`` high. There is no backpressure. The rules
count cycles from the cycle in which a beat is at the ports.

* While the core is in reset or initializing, every beat is dropped.
* While the aligner waits for a symbol, a beat with index 0 is accepted and
  starts a symbol. Any other beat is dropped without error.
* While a symbol runs and beat n is due, a beat with index n that arrives
  one or two cycles after the accepted beat n-1 is accepted. After beat 511
  is accepted the symbol is complete and the aligner waits again.
* A beat with index 0 arriving while a symbol runs aborts the symbol and is
  accepted in the same cycle as beat 0 of the next symbol.
* A beat with any other index arriving while a symbol runs aborts the symbol
  and is dropped.
* If two cycles pass after accepted beat n-1 (n-1 below 511) without a beat,
  the symbol is aborted in the second of those cycles.

So the legal spacing of beats within a symbol is one or two cycles: back to
back, or one beat every two cycles at the sample rate. Between symbols the
spacing is free.

An abort sets the sticky sequence error in ``STATUS``. Every subband of the
aborted symbol that was accepted in the nine cycles before the abort cycle is
squashed. It writes neither store and gives no ``out_valid``. The aborted
symbol's subbands accepted ten or more cycles before the abort cycle complete
normally, and the abort touches no subband of an earlier symbol. The stores
therefore keep the writes of every subband that leaves and nothing of the
squashed ones.

After an abort by a missing beat or by a beat other than 0, the aligner waits
for the next beat 0, which is accepted from the cycle after the abort cycle
on. A breaking beat 0 starts the next symbol in the abort cycle itself and
restarts the PN generator like any accepted beat 0. The new symbol sees the
store words of every subband of the aborted symbol that completes, including
one that completes in the abort cycle.

Speed grades
------------

The block is built in two speed grades, which run ``core_clk`` at 8.0 ns
(125 MHz) and 7.2 ns. The latency of each grade is given in the Latency by
grade table of :doc:`specification`. Beats are paced in cycles in both
grades, one or two cycles apart within a symbol, so the beats of a symbol
span the same number of cycles at either period, and only the idle time
between symbols grows at 7.2 ns.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Symbol period of 8.192 us
     - Beat 0 to beat 511, at most
     - Idle between symbols, at least
   * - 125 MHz
     - 8.0 ns
     - 1,024 cycles
     - 1,023 cycles
     - 1 cycle
   * - 7.2 ns
     - 7.2 ns
     - about 1,138 cycles
     - 1,023 cycles
     - about 115 cycles

Nothing else differs at the ports and registers. The beat rules, the squash
window, the register map, the resets and their lengths, ``cfg_clk`` and the
shift clock are the same in both grades.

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
     - 0 adapt enable, 1 leakage enable, 2 gain hold
     - read, write (shadow)
     - 0x3
     - the control bits of `Mode bits`_
   * - 0x0001
     - ``STEP``
     - 3:0 class 0, 7:4 class 1, 11:8 class 2, 15:12 class 3
     - read, write (shadow)
     - 0x8764
     - step exponents s, the step is 2^-s
   * - 0x0002
     - ``COMMIT``
     - 0
     - write 1 to request (a 0 has no effect), reads pending
     - 0
     - copy the shadow set at the next beat 0
   * - 0x0003
     - ``STATUS``
     - 0 commit pending, 1 initializing, 2 sequence error
     - read; write 1 to bit 2 clears it, every other written bit has no
       effect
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

Mode bits
---------

Each bit of ``MODE`` is written to the shadow copy, copied to the active set by
a commit taken at a beat 0 and read back from the shadow copy at ``MODE``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Bit
     - Name
     - Reset
     - Effect of the active bit
   * - 0
     - adapt enable
     - 1
     - 1 lets the coefficients adapt. With 0 every coefficient of every
       subband is frozen, whatever bits 1 and 2.
   * - 1
     - leakage enable
     - 1
     - 1 lets the leakage terms predict and adapt. With 0 they are left out of
       the prediction and keep their values.
   * - 2
     - gain hold
     - 0
     - 1 holds the gain of every adapting subband at its value, both parts,
       while its leakage terms adapt as bits 0 and 1 and the notch mask allow.
       The set is still written back and sent on ``out_coef``.

A notched subband is frozen whatever the mode bits. With bit 2 at 0 the update
is exactly that of release 1.5, in which bit 2 reads 0 and ignores writes.
The exact rule is in the update section of :doc:`specification`.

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

From the ``cfg_clk`` edge that takes a request to ``reg_ack`` rising is 6 to
8 ``cfg_clk`` cycles. From the ``cfg_clk`` edge that first samples
``reg_req`` low to the edge that takes the next request is 3 to 5 cycles, so
back-to-back transfers take about 12 ``cfg_clk`` cycles each. These figures
hold in functional mode.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be
asserted alone or together. Each must be held low for at least 8 cycles of
``cfg_clk`` (160 ns) with both clocks running. That is enough for every
synchronizer, the pipeline and the handshake in both directions.

Inside the block, each reset reaches the logic of the other domain only
through a synchronizer of that domain, for assertion as well as release, so
that no flop of a running domain changes between its clock edges.

A core reset:

* blocks the output bank from the second ``core_clk`` edge after
  ``core_rst_n`` falls, and clears ``out_valid`` and ``out_index`` at the
  third, when it resets the pipeline. The output bank has no reset of its
  own, so ``out_*`` change only at ``core_clk`` edges.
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
performed again. A repeated write leaves the same contents, with two
exceptions that the requester must allow for. A repeated write of 1 to
``STATUS`` bit 2 also clears an error set between the two accesses, and a
repeated ``COMMIT`` can be taken twice if a beat 0 falls between them.

The synchronizers take time. A core reset holds the ``cfg_clk`` half of the
bridge from the third ``cfg_clk`` edge after ``core_rst_n`` falls, so in the
first 60 ns of a core reset a transfer can still be acknowledged, with the
read data from before the reset, while the register file is already being
reset. ``reg_ack`` can then fall while ``reg_req`` is still high. A core
reset releases the ``cfg_clk`` half at the third ``cfg_clk`` edge after
``core_rst_n`` rises, and the first request is taken at the fourth. A
``cfg_clk`` reset holds its own half at once and releases it at the third
``cfg_clk`` edge after ``cfg_rst_n`` rises. The first request is taken at the
fourth edge, so a request held across a ``cfg_clk`` reset is acknowledged no
sooner than the tenth ``cfg_clk`` edge after the release.

In ``test_mode`` the reset synchronizers are bypassed. The request and
acknowledge synchronizers of the bridge are not. ``core_rst_n`` then holds the
pipeline and both bridge halves while it is low and clears ``out_valid`` at
every ``core_clk`` edge, and ``cfg_rst_n`` holds both bridge halves while it
is low. Each release takes effect at once.

Initialization
--------------

After every core reset the initializer writes all 512 addresses, one per
cycle, with unity gain (real 64, imaginary 0), zero leakage terms and zero
decisions. ``STATUS`` bit 1 is high while it runs. Beats are dropped until it
ends, and then the aligner waits for beat 0. The register port works during
the sweep.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - shadow write while a symbol runs
     - no effect on any subband until a commit is taken at a beat 0
   * - commit acknowledged before beat 0 is at the ports
     - the new set applies to every subband of that symbol, and to none of the
       previous symbol's, even those still in the pipeline
   * - commit transfer in flight while beat 0 arrives
     - the order is free: the set applies to this symbol or the next one,
       and ``STATUS`` bit 0 shows which (it is still 1 if the next symbol
       takes it)
   * - ``COMMIT`` written in the very cycle in which the core side accepts a
       beat 0
     - the commit stays pending for the next beat 0. A commit that was already
       pending is taken by this beat 0 with the shadow set as it was before
       that cycle's write.
   * - a commit that changes ``MODE`` bit 2, taken by a beat 0
     - subband 0 of the new symbol and every later subband of it run with the
       new bit 2. The previous symbol's subbands that are still in the
       pipeline keep the bit of their own symbol, as they keep bits 0 and 1.
   * - ``MODE`` written while a commit is pending
     - the commit copies bit 2, like bits 0 and 1, as the shadow copy holds it
       in the cycle of the beat 0 that takes the commit, so the last write
       performed before that cycle decides. A write performed in that very
       cycle is not part of the copy. It stays in the shadow copy and reaches
       the active set with the next commit.
   * - a beat 0 that takes a commit, in a symbol that is later aborted
     - the commit is used up, and the new set stays active for the following
       symbols
   * - abort and a write of 1 to ``STATUS`` bit 2 in the same cycle
     - the abort wins and the bit stays set
   * - beat 0 while a symbol runs
     - the running symbol is aborted, and the beat starts the next symbol in
       the same cycle. A pending commit is taken by it.
   * - beat 0 in the last cycle of the initialization sweep
     - dropped while ``STATUS`` bit 1 is high. From the cycle in which it reads
       0, a beat 0 is accepted.
   * - an access in flight while the core changes the register that it
       reaches (a beat 0 that takes a commit, an abort, the end of the sweep)
     - the order is free. The access acts in one ``core_clk`` cycle between
       the take and ``reg_ack``, on the register as it is in that cycle.
   * - two reads of different registers back to back
     - each ``reg_rdata`` belongs to its own request
   * - a write access
     - ``reg_rdata`` returns the register's contents from before the write
