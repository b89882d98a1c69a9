Known weaknesses
================

These are the known weaknesses of the block, its checks and its flow, as of
the release that the README names. None of them breaks a target of the
specification or a check of that release's sign-off runs. Each entry gives
the reason it stands and what would close it, and each figure names the run
that made it or says that no run record gives it. An entry is removed only
by the change that closes it. The 7.2 ns grade's own entries are listed last.

Test and scan
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Weakness
     - Reason
     - What would close it
   * - No ATPG and no fault coverage.
     - Scan is checked by a shift simulation through every chain
       (``make scan-shift``), which shows the chains and nothing about the
       faults they reach.
     - A stuck-at fault simulation of the netlist with generated patterns.
   * - The scan testbench changes ``scan_in`` at the falling edge of
       ``core_clk``, after the slow-corner input window of the shift SDC.
     - The shift simulation runs on the netlist without cell delays, where any
       edge away from the rising edge is safe.
     - Drive ``scan_in`` inside the SDC's input window and run the shift
       simulation with back-annotated delays.
   * - The four-state run uses the synthesized netlist, not the RTL.
     - Icarus 13 cannot compile the RTL (a packed-struct member with a
       loop-variable bit select, whole unpacked array assignments).
     - A simulator release that reads these constructs, or the constructs
       rewritten.
   * - The port assertion of the two stores (review case DR-2) never arms in
       a simulation that never asserts the pipeline reset.
     - It is qualified by a clock edge that has seen ``rst_n`` low, so that
       the unreset start of a simulation cannot fire it. Every bench run
       asserts reset first.
     - Nothing is planned. A run without a reset is no use of the block.
   * - Line and branch coverage read 97.6% and 96.1%, not 100% (release
       1.1, ``make signoff`` on c98013d).
     - Functions of the package that are evaluated only at elaboration
       (``coef_banks``, ``leak_class``, ``booth_offset``) are counted as
       unreached lines since runtime helpers share the package.
     - Moving the elaboration-only functions into a package of their own.
   * - The two SRAM wrappers repeat each other's structure.
     - They wrap macros with different words and masks, and were kept apart
       for readability.
     - One parameterized wrapper.
   * - ``make equivalence`` compares the RTL that synthesis reads, so the
       assertions under ``ifndef SYNTHESIS`` are not compared. Its base case
       starts every register at zero and induction runs to depth 5.
     - eqy's default strategies passed an inverted register and a changed
       macro tie in trials of the script, so the script steps each register
       on its own clock from a zero start, makes the macro pins ports and
       checks that each pair of matched names is one signal.
     - An equivalence tool that treats an undefined register value as a
       difference.
   * - Nothing checks that a capture cycle pulses one clock only. The
       ``capture`` constraints check no hold between the clocks.
     - The rule is for pattern generation (review case HO-1), and is stated
       in the specification and the integration notes.
     - A pattern generator set up with one capture clock per pattern.
   * - ``make views`` writes no timing model or SDC of ``capture``.
     - Chip integration times the block in ``func`` and ``shift``. The
       capture cycle is timed by sign-off only.
     - Views of the third mode, if the chip's test flow needs them.
   * - The RTL of releases 1.6 to 1.8 has no formal proof against an earlier release. The
       eqy proof against release 1.3's RTL and the netlist comparison with
       release 1.4 run at commit ff36c6e only.
     - Release 1.6 changes the function (the gain hold and the abort rules),
       so neither comparison can pass. The new RTL is checked by the benches,
       coverage and mutants of both grades.
     - A proof of the new RTL with ``MODE`` bit 2 cut to 0 against a
       reference that has release 1.6's abort rules.
   * - The locked bench fills ``MODE``'s unused bits at random, so bit 2 is
       set in about half of its symbols. Its workload run (seed 1), from
       which sign-off estimates power, runs with ``MODE`` at 7, so the gain
       lane's update is held for the whole workload.
     - The locked bench predates the gain hold and cannot be edited. The
       model predicts the hold, so the bench passes.
     - A workload with bit 2 written as 0, in a revision of the locked bench.
   * - The PN restart and the word-0 history of a breaking beat 0 are checked
       through the model's sets only, not by checks of their own in the
       directed bench.
     - The model's set of each subband covers both, and a copy of the RTL
       without the word-0 copy fails ``restart_symbol`` and
       ``restart_write``.
     - Checks of the PN sign and the stored history in the directed bench.
   * - ``tb/run.sh`` with ``TB_BENCH`` takes the runs of every configuration
       whose design file matches, so the 125 MHz directed bench also repeats
       the four runs of ``signoff/condor_ce_eco_trial.toml``.
     - The script reads every configuration in ``signoff/``.
     - Reading the configuration that ``CONFIG`` names.

Timing and extraction
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Weakness
     - Reason
     - What would close it
   * - The kit's extraction rules hold one model.
     - The slow and fast corners are the nominal extraction with wire
       capacitance scaled by 1.12 and 0.88, the factors that sign-off applies
       (``runs/correlation.rst``).
     - Corner extraction rules from the kit.
   * - The global-route estimate reads setup 0.4 to 0.76 ns worse than
       extraction (the correlation runs of 43671ea, 4320766, 5023b09 and
       c65d7cb, ``runs/correlation.rst``; not re-measured on release 1.1).
     - The router's estimate of the detoured wires is pessimistic on long
       nets. The stage margins (``runs/correlation.rst``) allow for it.
     - Repair on extracted parasitics only.
   * - The views' SDC keeps the slow corner's reference register for both
       corners, up to 0.017 ns off at the fast corner (no run record gives
       this figure, and it was not re-measured on release 1.1).
     - The views are written from one SDC per mode.
     - An SDC per corner in the hand-off.
   * - The post-route ECO's sizing reads setup better than the extraction
       after it. Sized to 0.5 ns, the layout of a0904d4 read +0.471 ns on the
       next extraction, and sized to 0.55 ns, that of e012e4e read +0.515 ns
       (flow extraction, ``runs/release_1.1.rst``). A gap of 0.07 ns has no
       run in the records and was not re-measured.
     - Resized cells change pin capacitance and their nets are rerouted after
       the repair. The ECO sizes to a margin of 0.55 ns for it.
     - A second sizing round on the new extraction.
   * - The ECO's hold repair reads the west inputs' hold up to 0.024 ns
       better than sign-off does (7.2 ns grade, trial t8: +0.071 ns against
       +0.047 ns at ``in_sample_im[10]``, ``runs/clock_power.rst``).
     - Both count the input budget from the mean register arrival, which
       each finds on its own parasitics. The 7.2 ns grade's ECO repairs hold
       to 0.10 ns for it (``flow/grade_7p2_layout.tcl``).
     - Sign-off's SPEF read by the ECO.
   * - The fast-corner insertion figure (0.979 ns at the worst flop, release
       1.1, ``make insertion-signoff`` on c98013d) pairs the SRAM Liberty at
       -55 C with the sign-off run's -40 C parasitics.
     - The kit's SRAM views have no -40 C corner.
     - None needed for a record figure.
   * - The flow's own report lists fanout above 8 on nets where antenna
       diodes were added.
     - The sign-off run counts a diode as capacitance only. The post-route
       repair holds the diodes off their nets while it repairs fanout.
     - None needed.
   * - ``signoff``'s antenna check (``check_antennas``) reads a macro only
       through its LEF, so it passed release 1.7's 7.2 ns layout, whose GDS
       breaks the kit's cumulative ratio on one SRAM address input (265 on
       Metal4 against 200).
     - The tool sees neither the macro's own wire nor its gates. ``make
       antenna-strict`` stands beside it: a copy of the kit's antenna deck,
       written at run time, in which a driver or diode counts on a layer only
       when the metal up to that layer joins it, run on the whole GDS with
       the macros. It runs in ``make signoff`` (about ten minutes a grade),
       and CI runs only its self-test.
     - A sign-off antenna check that reads the GDS with its macros.
   * - ``check_antennas`` and the GDS measure differ slightly on ordinary
       nets: one net of the 7.2 ns grade read 199.71 against the limit of
       200 in ``check_antennas`` and 200.4 in ``make antenna-strict``
       (layout of 732d02b).
     - ``check_antennas`` takes the gate area from the cells' LEF and the
       metal from the routed database. The ECO stage therefore repairs
       every net over 90% of each metal layer's cumulative limit and puts the
       technology's limits back before it writes the database.
     - None needed while ``make antenna-strict`` passes.
   * - The diodes beside the macros' pins are placed by the flow's own step
       (``flow/macro_diodes.tcl``), and a diode counts as beside a pin when
       its origin lies within 15 um of it in x and in y.
     - OpenROAD has no command that protects a macro's pins; the step
       inserts only the missing diodes, so the ECO stage's repairs get
       theirs too.
     - None needed while ``make antenna-strict`` passes.
   * - The metal-only ECO stage (``flow/eco_metal.tcl``) adds no diode, and
       ``make antenna-strict`` reads only a grade's ``final.gds``, not an
       ECO's GDS.
     - A diode is a new base-layer cell, so that stage repairs antennas with
       jumpers alone. Its targets run at ff36c6e, before the strict check.
     - Run the strict check on an ECO's GDS before its release.
   * - Macro power (40.7 of 89.1 mW, release 1.1, ``make signoff`` on
       c98013d, estimate) and the macros' clock arrival rest on the kit's SRAM
       Liberty, a typical table without an extracted view.
     - The kit provides nothing more.
     - A characterized SRAM view.

Layout and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Weakness
     - Reason
     - What would close it
   * - The core grid has Metal5 straps only over the six row macros.
     - Metal5 runs parallel to the Metal1 rails, so the core grid joins the
       rails to the TopMetal1 straps by stacked vias. The drop is 0.07%
       (0.79 mV, release 1.1, ``make signoff`` on c98013d, estimate).
     - None needed while the drop stays this low.
   * - The core reset asserts synchronously, so ``core_clk`` must run while
       ``core_rst_n`` is low.
     - The fix of review case R2-5 blocks the output bank's gates one cycle
       before the pipeline reset, and ``out_valid`` clears with that reset.
     - Stated in the integration notes. Nothing is planned.
   * - The global placer places the pins of a quarter-turned macro off by
       half the difference of its sides. For bank 0 this is 232 um, as
       measured at release 1.0's global placement (``runs/release_1.1.rst``).
       For the decision store it is about 91 um by the kit's macro LEF
       (402.61 x 219.77 um), not measured on a placement.
     - It takes the macro's centre as if it were not turned. Flops on
       two-pin nets with such a macro are held at their pins while it runs,
       but the multi-pin nets of those macros (the shared read address) still
       see the offset.
     - A placer release that models turned macros.
   * - The macro clock pins of the 125 MHz grade read 124.3 ps of slew at
       the typical corner, 0.7 ps under the target of 125 ps (release 1.8,
       ``make clock-tree-report`` in ``make signoff`` on 62ee864; release
       1.7: 124.2 ps; release 1.6: 105.0 ps).
     - The macro branch is release 1.6's; its last level drives two macros
       over up to 583 um, and each macro clock pin now also carries an
       antenna diode (about 1.1 fF). Why its routed slew rose from release
       1.6 was not looked into.
     - A larger or split last level of the macro branch, if a later layout
       moves it over the target.
   * - The clock tree stage balances with a table of routed offsets measured
       on an earlier layout of the grade (``flow/clock_offsets_*.tsv``, from
       the trial layouts of 86aa1f3). A change that moves the placement or
       the upper tree leaves the table stale.
     - The placement estimate misses each group's routed arrival by 0.01 to
       0.24 ns; the offsets of two layouts of one placement agreed within
       0.022 ns (standard deviation), so a table serves the layouts of its
       placement (``runs/clock_skew.rst``). A group that the table does not
       name takes its mean offset.
     - After such a change: build, ``make clock-offsets``, copy the table into
       ``flow/`` and build again; or a wire estimate of the clock nets that
       matches routing.
   * - ``repair_tie_fanout`` gives every load a tie cell of its own, with or
       without ``-max_fanout``.
     - The flow shares the ties in a step of its own
       (``flow/share_ties.tcl``), which the cell-class table and the sign-off
       fanout check cover.
     - None needed.
   * - Six kinds of spare in the 125 MHz grade and five in the 7.2 ns grade
       are up to 10.3 um beyond the plan's distance of about 200 um from some
       cells (worst ``xor2_1``, 210.3 um; release 1.8, ``make spare-report``
       in ``make signoff`` on 62ee864).
     - The worst cells stand in two pockets: north-east of the decision macro
       (x about 240, y about 460 um) and along the west edge of the east
       macro (x about 2154, y 690 to 920 um), where the grid's column 8
       points fell on the macro and were left out.
     - A cluster more in each pocket, at the next placement of the base
       layers.
   * - The ECO stage passes over a free spare whose signal pins have another
       net's Metal1 or Metal2 wiring within 0.2 um, so the spare taken can be
       farther than the nearest one (the trial's second inverter: 165.4 um
       against 86.6 um, ``runs/eco_trial.rst``).
     - The changed nets are routed with every other net held fixed, and only
       moving the wire over the pin would free it.
     - A route session that may reroute a named neighbour net on Metal1 to
       Metal4 as well, with the neighbour's slack checked.
   * - In the ECO stage's route session the held nets are copied to one
       special net and their cell pins are taken off them, rather than made
       special themselves.
     - With the held nets special, this OpenROAD build's detailed router
       crashed writing its pin access back (``dbITerm::setAccessPoint``),
       and with a port off its net it crashed reading the design. The held
       wiring is checked unchanged after the session.
     - A router release that writes the pin access of special nets.
   * - The ECO stage's antenna check after the route session has no
       self-test of its own.
     - It was seen failing twice in the gain hold's derivation, on a spare
       flip-flop's input at the end of a long Metal3 run
       (``runs/gain_hold.rst``), but no committed bad patch makes it fail.
     - A self-test patch with a long new net on one layer.
   * - Until the gain hold ECO, the ECO stage's held copy left out the
       router's patch rectangles of the held wiring.
     - The wire path iterator of the database does not return them; the
       release 1.5 trial's eight nets passed sign-off's routing check, but
       the first gain hold ECO at 7.2 ns made ten spacing violations and a
       short against them. The stage now reads them from the base's DEF.
     - A wire iterator in the database's Tcl interface that returns the
       patches.
   * - The detailed router can leave wires of one net that meet only by
       their shapes, which the extractor reads as separate parts. The
       post-route ECO cuts such a tie net at its parts with a new tie cell
       (one in the 7.2 ns grade of releases 1.6 to 1.8, ``eco_tie_0``), and stops on such
       a net of any other driver.
     - Routing the net again gave the same wires. The cause in the router's
       or the extractor's handling of these wires was not found.
     - A router or extractor release that joins such wires, or a repair of
       the wire order that the extraction reads.
   * - The ECO stage has not run on the layouts of releases 1.6 to 1.8. Its trial patch
       and the bad patches of its self-test name nets of release 1.5's
       layout, so ``make eco-trial`` and ``make eco-metal-selftest`` run at
       commit ff36c6e only.
     - Releases 1.6 to 1.8 are new layouts with new net names, and no change was
       asked of them in the metal.
     - A trial patch and self-test patches written against release 1.8's
       netlists.
   * - The ECO stage's timing is on the flow's own extraction, not
       sign-off's.
     - The stage prints the slack through the patch's nets for the edit's
       review; sign-off times the result with its own extraction.
     - None needed while each ECO is signed off.
   * - The ECO trial did not put a new wire at a clock root net's double
       spacing.
     - The rerouted nets of the inverter pair kept 4.42 um or more from the
       clock root nets (``runs/eco_trial.rst``); the held clock nets'
       widened copies keep new wires at the rule's spacing at least, which
       the trial did not reach.
     - A trial net routed in a channel beside a clock root net.
   * - A spare flip-flop used by a later change is on no scan chain.
     - Spares are kept off the chains so that the design's chains and counts
       stay as signed off; a spare taken into the function by an ECO would
       leave its own faults and those of the logic that only it observes
       untested, unless the patch stitches it.
     - The ECO's patch stitches a used spare flip-flop into the nearest
       chain, or its record lists the faults left untested.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Weakness
     - Reason
     - What would close it
   * - OpenROAD's grid builder and router both ignore an obstruction of the
       block over its own pins.
     - Their via and pin counts passed on the fully blocked 1.0 abstract
       too. Only the read-back's geometric checks (a via over an obstruction,
       a pin under one) catch it.
     - An access check in a chip tool that honours the obstruction.
   * - The read-back's TopMetal2 straps are 2.8 um wide.
     - The feed table gives positions and pitch but no width, so the block's
       own TopMetal1 strap width is used.
     - A strap width from the chip's grid.
   * - The read-back counts a pin as routed when a wire or via of its net
       lies on the pin and on the top port, without tracing connectivity.
     - The router reports no per-pin result.
     - A connectivity trace of the routed top.
   * - The abstract's cut-outs use each layer's minimum spacing, not the
       wide-wire spacing (0.24 um and 0.60 um).
     - The pins are narrow, and the block has no shape of another net inside
       any cut-out.
     - Cut-outs by the spacing table.
   * - The sign-off run builds its own testbench with the Verilator on the
       path, whose default decides whether assertions are on.
     - Its configuration has no key for Verilator flags. The Verilator on
       the path (5.046) enables them.
     - A flags key in the sign-off configuration.

Gain hold ECO on release 1.5's base
-----------------------------------

These entries concern the gain hold as a metal-only ECO on release 1.5's
base, the patches in ``eco/`` and the two gain hold sign-off configurations,
which run at commit ff36c6e outside the build and CI. Since release 1.6 the gain
hold is in the RTL of the layout of both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Weakness
     - Reason
     - What would close it
   * - The ECO layouts have not been built and signed off from a clean
       checkout. Their figures are those of pre-release runs at ef1fdf4 on
       the existing base builds (``runs/gain_hold.rst``).
     - Since release 1.6 the gain hold is in the base layers, so the ECO form is not released.
     - A release run at ff36c6e: ``make signoff`` from a clean checkout and
       ``signoff run --release`` on the four configurations.
   * - The directed bench's hold cases have not been run on the ECO
       netlists.
     - Sign-off's gate simulation runs the design's own bench only, and a
       Verilator build of the directed bench on the ECO netlist with the
       kit's cell models failed the unchanged first case as well.
     - A gate-level build of the directed bench that passes its release 1.5
       cases first.
   * - The ECO route session's own checker saw none of the spacing faults
       that sign-off's routing check then found against the held wiring.
     - The held wiring is a copy in one special net; shapes missing from the
       copy are invisible to the router.
     - A check in the route session against the held nets themselves once
       they are put back.
   * - The six spare flip-flops of the gain hold are on no scan chain in
       either grade. Their stuck-at faults are not tested by scan, and
       neither are those of the clear gates that they drive, as far as no
       chain flop observes them.
     - The patch leaves their scan enable and scan input on the low ties, so
       that the chains, their lengths and the scan table stay as in release
       1.5.
     - A later patch that stitches them into the nearest chains, with the
       scan table and the patterns updated, or a list of the untested faults
       in the ECO's record.
   * - Some taken spares lie up to about 270 um from their clock leaf or
       their loads (``runs/gain_hold.rst``).
     - Spares whose pins lie under other nets' Metal1 or Metal2 wiring were
       passed over, about half of the flip-flops and muxes, so a nearer
       spare was often not usable.
     - A route session that may reroute a named neighbour net on Metal1 to
       Metal4 as well, with the neighbour's slack checked.
   * - The stage chooses the clock leaf of a spare flip-flop on a placement
       estimate of the leaf.
     - The leaf's new wiring does not exist until the ``route`` session, and
       the leaf must be judged in the ``edit`` session, before routing. The
       ECO layout's insertion and slew reports measure the routed result.
     - The same measurement repeated on the ``final`` session's extraction,
       with the same limit.

7.2 ns grade
------------

.. note::

   The 7.2 ns grade's layout figures are in ``runs/speed_grade_7p2.rst`` and
   ``runs/release_1.2.rst``, since release 1.3 in ``runs/clock_power.rst``
   and ``runs/release_1.3.rst``, and since release 1.4 in
   ``runs/clock_balance.rst`` and ``runs/release_1.4.rst``, and since release
   1.5 in ``runs/spares.rst`` and ``runs/release_1.5.rst``. From release 1.4
   to release 1.5 the grade had no weakness of its own: its top and update
   are the 125 MHz grade's files with the grade's parameters, and both grades
   are mapped with the Liberty that sign-off times with. The gain hold ECO on
   release 1.5's base adds the entry below, which does not concern releases
   1.6 to 1.8.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Weakness
     - Reason
     - What would close it
   * - The read-back of ``MODE`` bit 2 in the gain hold ECO rebuilds part of
       the address decode from the inputs of its gate, so that decode exists
       twice.
     - The decode's own net has Metal5 wiring, and a metal-only change may
       not touch Metal5. The copy costs a ``nand2_1`` and one more load on
       each of the gate's two input nets.
     - None needed while the ECO passes sign-off. A later base whose decode
       net stays on Metal1 to Metal4 would let the read-back use it.
