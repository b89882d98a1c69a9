Design review
=============

The plan was reviewed against the requirements before design work, and the
faults below were each shown with a failing case. Later cases found while
writing the specification and the RTL are listed with the same columns. Every
row names the test or run that covers it. Bench runs are named by their
plusargs (``test=restart`` is the run started with ``+test=restart``).

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Counting from beat k+1 made the latency 11, 12 or 14 cycles depending
       on spacing, over the bound of 13.
     - high
     - Coefficients are read with beat k, decision k+1 joins at the products
       stage, spacing within a symbol is one or two cycles, and every subband
       launches at the same offset. The latency is 10 cycles.
     - ``test=cadence`` and ``test=workload`` fail on any subband whose
       latency is not 10; goal ``bench_latency_cycles``.
   * - DR-2
     - A restarted symbol read subbands on port B while the aborted symbol
       wrote them on port A, and the kit model returns the old word.
     - high
     - A beat that breaks the order or the spacing aborts the symbol and
       squashes its subbands in flight. The coefficient and decision stores
       assert that port A and port B of their macros never address one word
       in one cycle. The assertion is
       qualified by the pipeline reset ``rst_n``. It is checked only while
       ``rst_n`` is released and after a clock edge has seen it asserted, so
       a simulation that starts with every flop at 1 does not raise it before
       the reset acts.
     - ``test=restart``, restarts at every spacing from 1 to 12 cycles with
       the store assertions active. ``scripts/start_state.sh`` (``make
       start-state``) runs ``test=restart`` from an all-ones start, where the
       assertion must stay silent, and again with the squash removed from a
       copy of the RTL, where it must fire.
   * - DR-3
     - The decision store was read one address ahead of the launch, so
       address 0 was never read and 511 wrapped onto a rewritten word, and
       the PN generator was one subband late.
     - high
     - The read and the PN generator follow the beat in the input register,
       address 0 is read while waiting for beat 0, and the k-1 terms of
       subband 0 and k+1 terms of subband 511 are zero.
     - Every run checks subbands 0 and 511 against the model;
       ``test=pilots`` puts pilot symbols between data symbols.
   * - DR-4
     - Gating a stage by its own valid froze ``out_valid`` high after the last
       subband.
     - high
     - Valid bits and ``out_valid`` are never gated, and each data bank is
       gated by the valid of the data entering it.
     - ``test=cadence`` checks ``out_valid`` low in idle gaps between symbols.
   * - DR-5
     - Register-port inputs straight into ``core_clk`` flops had -0.55 ns of
       slack, and ``reg_rdata`` from a core flop had none.
     - high
     - The port is registered in ``cfg_clk`` flops on both sides and every
       crossing runs flop to flop.
     - Sign-off timing of ``func`` at both corners, with the port budgets and
       the 8.0 ns crossing bound.
   * - DR-6
     - A reset of one domain alone completed or tore a register transfer.
     - high
     - Both bridge halves are reset by either reset, the request payload is
       held in ``cfg_clk`` flops, and a cut transfer is not acknowledged.
     - ``test=resets``: each reset alone and both together at the minimum
       length, in each cycle of a read and a write, with an access in the
       first cycle after each reset.
   * - DR-7
     - ``reg_ack`` could rise on the edge that loads the read data, so the
       requester read the previous value.
     - medium
     - ``reg_ack`` rises from a ``cfg_clk`` flop one cycle after the capture.
     - ``test=registers``: back-to-back reads of registers with different
       values.
   * - DR-8
     - Rewriting the notch mask took about 320 core cycles and tore across a
       running symbol.
     - medium
     - Writes go to a shadow set, and a commit copies it to the active set at
       the next beat 0.
     - ``test=commit``: a commit during a running symbol applies from the
       next symbol exactly.
   * - DR-9
     - An asynchronous clear emptied the output bank at an arbitrary phase of
       the equalizer's capture window.
     - medium
     - The output bank has no asynchronous reset and ``out_valid`` is cleared
       synchronously.
     - ``test=resets`` asserts the core reset at several phases and checks
       that ``out_*`` change only at ``core_clk`` edges.
   * - DR-10
     - A stock clock tree reached about 2.9 ns of insertion delay, over 2.7 ns.
     - medium
     - A designed trunk of large buffers 400 to 500 um apart, gates at the
       leaves, the register file beside the aligner.
     - The clock-tree run and the project's insertion-delay report at the slow
       corner.
   * - DR-11
     - A macro clock 0.5 ns early left port-A hold failing by about 0.3 ns on
       328 pins.
     - medium
     - The macro clock pins hang on an ungated branch about 1.0 ns ahead of
       the registers.
     - Hold and setup on every macro pin after the clock tree at both corners.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With back-to-back symbols a commit at beat 0 changed the step
       exponents of the last subbands of the previous symbol, still in the
       pipeline.
     - medium
     - Every subband uses the control set selected at its own symbol's
       beat 0.
     - ``test=commit`` commits before a back-to-back symbol boundary.
   * - R2-2
     - A late or missing beat k+1 let subband k complete with a wrong
       lookahead decision, and a lost beat 511 cost the next good symbol.
     - high
     - The symbol is aborted in the second cycle without beat k+1. Beat 511
       needs no lookahead and always completes. An abort squashes only the
       aborted symbol's subbands, so a complete symbol before it loses
       none, and a beat 0 in place of a lost beat 511 starts the next symbol
       in the same cycle.
     - ``test=restart`` drops beats inside a symbol and drops beat 511. The
       directed bench's ``test=squash_tail`` and ``test=restart_symbol``, in
       both grades, abort a symbol within nine cycles of the previous
       symbol's beat 511 and put a beat 0 in place of a beat 511, each at both
       spacings. They fail on the RTL before the mend and pass in the
       release 1.6 run (``runs/release_1.6.rst``).
   * - R2-3
     - ``cfg_rst_n`` alone cleared the core half of the bridge between
       ``core_clk`` edges while it wrote a notch word, and ``core_rst_n`` alone
       dropped ``reg_ack`` between ``cfg_clk`` edges.
     - high
     - Each reset reaches the other domain's half only through a synchronizer
       of that domain, for assertion as well as release. Payload flops have no
       reset.
     - ``test=resets``; the crossing check of sign-off.
   * - R2-4
     - A core reset during a register access left the requester waiting for
       an acknowledge that never came.
     - medium
     - After either reset, a ``reg_req`` that is still high is taken as a new
       request and acknowledged.
     - ``test=resets`` holds a request across each reset.
   * - R2-5
     - An asynchronous core reset could change the valid and the gate enables
       of the output bank inside their setup window, sending a mixed set with
       ``out_valid`` high.
     - medium
     - The core reset is synchronized to ``core_clk``. It blocks the output
       bank's gates one cycle before the pipeline reset, and ``out_valid``
       clears with that reset.
     - ``test=resets`` with the core reset at several phases.

Cases found in design
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - A breaking beat 0 used at once as a new symbol needs the history of
       subband 0, which was not read while the symbol ran, and the aborted
       symbol's write in stage 9 can hit the word that the new symbol reads.
     - high
     - The abort is judged at the ports, so that no aborted subband reaches
       the write stage after the abort cycle. The breaking beat 0 starts the
       new symbol in the same cycle. Every subband 0 takes its history from a
       copy of word 0 of the decision store, loaded with each write of that
       word, so the new subband 0 sees a write of word 0 in the abort cycle
       and the macro is not read at word 0 in that cycle.
     - ``test=restart`` at spacings 1 and 2, with the wrapper assertion. The
       directed bench's ``test=restart_write``, in both grades, with a
       breaking beat 0 after 10 to 14 beats of the aborted symbol and the
       port assertions on. It fails on the RTL before the mend and passes in
       the release 1.6 run (``runs/release_1.6.rst``), and a copy of the RTL
       without the copy of word 0 fails it.
   * - D-2
     - A decision-store write at the read stage could not be squashed by an
       abort.
     - medium
     - The shifted history is written together with the coefficients in
       cycle 10.
     - ``test=restart`` checks the history of later symbols after each abort.
   * - D-3
     - The read of address 0 while waiting for beat 0 met the initializer's
       write of address 0.
     - low
     - The decision store is not read while the initializer runs.
     - Every run passes the initialization sweep with the wrapper assertion
       active.

Findings of the release review of 1.0
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The abstract blocked every layer over the whole block, over the
       TopMetal1 supply straps and the signal pins too. Nothing showed that a
       chip tool could drop its feed vias onto the straps or reach the pins,
       and a tool that honours the obstruction reaches none.
     - high
     - The obstructions are cut back from each pin shape by the spacing of its
       layer. The read-back builds the chip's side of the connections around
       the abstract.
     - ``make views-readback``: pdngen's TopMetal2 straps at the feed
       positions must give a via clear of the block's obstructions on every
       feed point of each net, and a routed net must reach every signal pin
       with no pin under an obstruction. ``make views-access-selftest`` shows
       six faulty inputs failing (straps shifted and sparse, a buried pin,
       TopMetal1 blocked whole, a walled pin, an unrouted pin).
   * - RR-2
     - Clock insertion was measured only on the flow's nominal extraction,
       so a tree that passes on nominal wire and misses with the sign-off
       run's scaled capacitance would be reported as met.
     - medium
     - Insertion is measured on the sign-off folder's final database with
       the sign-off run's slow and fast SPEF, and fails on a missing SPEF or
       an unannotated clock net. The flow's figure stays as the stage
       estimate.
     - ``make insertion-signoff`` and ``make insertion-signoff-selftest``,
       both in ``make signoff``.
   * - RR-3
     - Placement gave every constant load its own tie cell, 5,522 cells and
       40,076 um2 in release 1.0.
     - medium
     - A placement step shares each tie cell among up to eight loads (the
       Liberty fanout limit) within 40 um, and macro pins in runs along their
       edge.
     - The ``Ties:`` lines of the placement log, the cell-class table of
       ``make signoff`` and the sign-off run's fanout check.
   * - RR-4
     - The testbench build left assertions to the Verilator default, which
       5.032 turns off, so the port assertion could be silently absent.
     - medium
     - Every Verilator build of the project passes ``--assert``.
     - ``make start-state`` builds the case without the squash through
       ``tb/run.sh`` and needs the assertion to fire (99 messages with 5.046
       and with 5.032), and the design to stay silent.
   * - RR-5
     - Known weaknesses stood in no project document.
     - low
     - They are listed with reason and remedy in ``doc/weaknesses.rst``,
       which the README links.
     - ``doc/weaknesses.rst``.
   * - RR-6
     - Bank 0's read registers sat 385 um from its pins behind 54 repeaters,
       and three of its write inputs broke the slew limit, because the global
       placer places the pins of a quarter-turned macro 232 um off.
     - medium
     - Flops that share a two-pin net with a quarter-turned macro are held
       beside their pins during global placement.
     - The ``Global placement:`` line of the placement log, and the ECO's
       count of macro inputs buffered for slew (0).

Findings of the speed grade review
----------------------------------

The 7.2 ns grade's plan and, later, its RTL plan (``runs/speed_grade_7p2.rst``)
were reviewed in the same way. SG-1 to SG-4 concern the plan, SG-5 to SG-7
the RTL plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - A filter bank that paced its beats in time would send one every 2.22
       cycles at 7.2 ns, so every symbol would abort on a three-cycle gap.
     - high
     - The grade keeps the port protocol in cycles: beats of a symbol one or
       two cycles apart, symbols spaced freely, about 1,138 cycles a symbol
       at 7.2 ns of which at most 1,023 carry beats.
     - The locked testbench, unchanged, on the grade (``test=cadence`` runs
       both spacings, ``test=restart`` and ``test=random`` the aborts), and
       the specification's speed grade section.
   * - SG-2
     - Every single-cycle path loses 0.8 ns at 7.2 ns, so a change list that
       names one path per group misses endpoints, and macro enables and
       write data had no entry.
     - medium
     - Release 1.1's routed database was timed with its sign-off parasitics
       at 7.2 ns and every endpoint below +1.0 ns counted by group before
       any RTL change. The stages were chosen from that count.
     - The trial table of ``runs/speed_grade_7p2.rst``, made by
       ``scripts/grade_trial.tcl``.
   * - SG-3
     - Grade sources shared with the 125 MHz grade could change its netlist,
       and a miss in the grade could report the whole repository as not
       signed off.
     - medium
     - The 125 MHz grade's files are untouched. The grade replaces the top
       and the update with files of its own and adds the input stage, listed
       only in ``design_7p2.json``. Each configuration has its own verdict.
     - ``make compare-release-selftest`` (the 125 MHz netlist against
       c98013d's, synthesized with c98013d's own flow files, byte for byte),
       which runs at commit ff36c6e outside ``make signoff`` and CI, because
       release 1.6 changes the function, and the 125 MHz sign-off run's
       record check.
   * - SG-4
     - With one latency constant shared by RTL, model and bench, an added
       stage would pass while the documents still gave the old latency.
     - medium
     - Each grade's latency is stated once, in the specification's table.
       The model takes it from its own constants, selected by the grade's
       bench define. The 125 MHz grade's limit is exactly 10 cycles.
     - The goal on ``bench_latency_cycles`` of each configuration, and
       ``make latency-table-selftest`` (a table entry one cycle off must
       fail) in ``make signoff`` and the latency check in CI.
   * - SG-5
     - Judged one cycle after the ports, a beat 0 in the last cycle of the
       initialization sweep met ``init_busy`` low and was accepted, where
       the 125 MHz grade drops it.
     - medium
     - The input stage drops a beat that arrives while ``init_busy`` is high,
       in its own cycle.
     - The directed testbench ``tb/condor_ce_directed_tb.sv``, run
       ``test=init_sweep`` in both configurations: beat 0 in the last cycle
       of the sweep and in each of the 24 cycles after it, each against the
       reference model. It fails on a copy of either grade's RTL without the
       ``init_busy`` term (``runs/clock_power.rst``).
   * - SG-6
     - The specification and the interface described only the 10-cycle
       grade, so a bench written from them would fail on every beat of the
       grade.
     - medium
     - The specification gained a speed grade section with one latency table
       for both grades, the grade's pipeline and its squash rule, and the
       interface gives each grade's latency and cadence.
     - ``make latency-table`` reads the table for each grade.
   * - SG-7
     - After an abort, a subband that completed in the abort cycle can be
       read by the next symbol's beat 0 two cycles after its write, so the
       argument "read at least 512 cycles after the write" does not hold.
     - low
     - The specification states the no-bypass argument through the abort
       rule: the completing write lands before the next symbol's read.
     - The directed testbench, run ``test=abort_write`` in both
       configurations: a subband completes in the abort cycle and the next
       symbol's beat 0 reads it, in 12 variants. It fails on a copy whose
       coefficient write lands two cycles late, or whose decision write lands
       one cycle late. After an abort by a beat other than 0, the decision
       store's margin is one cycle, because it reads address 0 in the cycle
       after the abort. A breaking beat 0 is case D-1.

Findings of the clock power review
----------------------------------

The plan of release 1.3, which rebuilds the register clock tree of both
grades for power, was reviewed in the same way (``runs/clock_power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CP-1
     - The macro lead has an upper side too. The port-B address, launched by
       an aligner register on the west edge, loses what the lead gains, and
       a slower register tree with the macro branch unchanged raises the
       lead by the tree's growth.
     - high
     - The macro branch leaves the trunk one stop later than in release 1.2,
       and in the 125 MHz grade one ``sg13g2_buf_16`` at the branch root
       (``macro_root_delay``) takes off the 0.08 ns that the tap move left.
       Read capture, port-B address and port-A inputs each keep at least
       +0.2 ns of setup at the slow corner, and port-A hold is checked at
       both corners.
     - The macro lead per macro in the tree stage's log and in
       ``make insertion-signoff``, and the worst setup and hold by macro
       group before and after, in ``runs/clock_power.rst``.
   * - CP-2
     - With small cells at every level the worst flop's insertion grows by
       0.5 to 0.6 ns and reaches the 2.7 ns cap.
     - high
     - ``sg13g2_buf_4`` only at the leaves, and only where the leaf's slew
       stays within 0.15 ns at the slow corner. The roots under the gates and
       the upper levels are ``sg13g2_buf_8``, the trunk ``sg13g2_buf_16``, and
       the levels are as many as before. A tree above 2.55 ns at the clock
       tree stage is not routed.
     - The insertion line of each trial at the clock tree stage
       (``runs/clock_power.rst``), and ``make insertion-signoff`` on the
       sign-off extraction at both corners.
   * - CP-3
     - A tree setting that only one grade needs, shared through common
       settings, moves the other grade's clocks, worst paths and views.
     - medium
     - Both grades use the same tree cells. Two settings differ where a
       path gave the reason, in ``flow/grade_7p2_layout.tcl``: the 7.2 ns
       grade takes no delay at the macro branch root, since its lead was
       within 0.03 ns and its read capture is its worst setup path, and its
       ECO repairs hold to 0.10 ns for its input stage. Both grades are
       closed again, and their views and the integration notes carry the new
       clock latency.
     - Both grades' sign-off and ``--release`` runs, the views read back,
       and the integration tables from the release run.
   * - CP-4
     - The expected buffer count and the power model did not reproduce
       release 1.2's figures, so the targets could not be judged from the
       plan alone.
     - low
     - Release 1.2's tree was measured first, by level, with the split of
       its clock power between internal and switching from the sign-off
       workload, and the budget in ``doc/floorplan.rst`` was derived from
       those figures.
     - ``make clock-tree-report`` on release 1.2's and release 1.3's final
       databases, in ``runs/clock_power.rst``.

Findings of the hand-off review
-------------------------------

The plan of release 1.4, which merges the grades' sources, synthesizes both
grades with one Liberty, balances the register tree again and adds the capture
mode, was reviewed in the same way (``runs/clock_balance.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HO-1
     - In ``capture`` both clocks come from the tester at 40 ns. With both
       pulsed in one cycle, a ``cfg_clk`` register launched at about 0.73 ns
       reaches the first ``core_clk`` register of the register port crossing
       before that register's edge at about 2.26 ns, a hold failure of about
       1 ns on some 50 endpoints.
     - high
     - A capture cycle pulses exactly one clock. That rule is the reason
       beside the crossing exceptions of the capture SDC, and it is stated in
       the specification's test section and the integration notes.
     - The comments of ``constraints/condor_ce_capture.sdc``, sign-off's
       timing of ``capture`` at both corners in both grades, and the test
       section of the specification and of ``doc/integration.rst``.
   * - HO-2
     - A tree at 2.50 ns at the clock tree stage grew to 2.608 ns at sign-off
       in trial t8, over the 2.60 ns target, and delay added to the fastest
       subtrees cannot lower the worst flop.
     - medium
     - Stage limits of 2.45 ns (125 MHz) and 2.50 ns (7.2 ns grade). The
       builder's delay buffers above late flops are removed before any delay
       is added, and every candidate is judged on its routed extraction. The
       routed extraction also drives the clock trim ahead of the ECO.
     - The insertion at the clock tree stage and on sign-off's extraction of
       each trial and of the release, per grade, in
       ``runs/clock_balance.rst``.
   * - HO-3
     - The 7.2 ns grade's leads run 0.97 to 1.21 ns with its read capture at
       +0.461 ns. The flow's trim steps were about 0.1 ns (one
       ``sg13g2_buf_16``) or 0.24 ns (one trunk stop), and an
       ``sg13g2_buf_16`` last level raises every lead first.
     - medium
     - Each grade's window comes from its own paths: read capture, port-A
       inputs and port-B address at least +0.40 ns of setup at the slow
       corner, port-A hold at least +0.05 ns at both corners. The branch
       root's own cell (``macro_root_cell``) trims the lead in steps of
       about 0.03 ns.
     - ``make macro-paths`` on each grade's sign-off layout and the macro
       lead per macro in ``make insertion-signoff``.
   * - HO-4
     - With targets of 11.0 and 12.3 mW the room for a balance was 0.71 and
       0.77 mW, while release 1.3's 56 delay buffers alone cost 0.93 mW and
       the macro branch, larger cells and slew upsizing were not counted.
     - medium
     - Each gate subtree's latency was listed on release 1.3's sign-off
       databases and the balance priced per grade before the first trial.
       The targets are 11.5 and 12.9 mW.
     - The subtree list and price in ``runs/clock_balance.rst``
       (``make clock-tree-report``), and the clock power of each grade's
       sign-off run.
   * - HO-5
     - Every gate's test enable is ``scan_en``, which is 0 in capture, so
       the gates follow their functional enables. Holding their test
       enables at 1 times a circuit that the tester never runs, and tying
       them to ``test_mode`` changes the RTL and hides the enables' faults.
     - medium
     - In capture the gates follow their functional enables. The capture
       SDC sets ``scan_en`` to 0 and times the gating checks as ``func``
       does. No RTL change is made for the mode.
     - ``constraints/condor_ce_capture.sdc`` and sign-off's gating checks in
       ``capture``.

Findings of the spare-cell review
---------------------------------

The plan of release 1.5, which puts spare cells into the base layers of both
grades and adds a scripted metal-only ECO stage, was reviewed in the same way.
Where the covering run has not been made at the commit that adds a case, the
last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - ``layers`` in sign-off's ``[frozen]`` lists the layers whose wires,
       vias and fill must stay unchanged. With Metal1 to Metal5 and Via1 to
       Via4 listed, one spare buffer cut into a net, which makes two new
       routes on Metal1 to Metal3, fails the comparison, and so would every
       functional ECO.
     - high
     - keep = base layers, pins and outline; layers = TopMetal1 and TopVia1
       (the grid), and Metal5 and Via4, since the patch routes on Metal1 to
       Metal4 alone.
     - Sign-off's ``frozen`` check on the trial ECO
       (``signoff/condor_ce_eco_trial.toml``, run by ``make eco-trial`` in
       the release 1.5 run): base layers, pins, outline, TopMetal1, TopVia1,
       Metal5 and Via4 with 0 changes each, while the patch's nets were
       rerouted on Metal1 to Metal4 and Via1 to Via3
       (``runs/eco_trial.rst``).
   * - SP-2
     - The router moves neighbouring wires and clock trunks whatever their
       wire type: new cells routed on a routed database left Metal2 spacing
       faults beside the double-spaced clock root nets. The flow repairs
       antennas with diodes, and a new diode is a new base-layer cell.
     - high
     - The changed nets are routed in a session of their own, read from the
       edit session's database, with every other routed net held as fixed
       special wiring (widened by the non-default rule's extra spacing for
       the clock nets) and its own wire put back unchanged after; antennas
       are repaired by jumpers to a higher layer only
       (``flow/eco_metal.tcl``, ``doc/eco.rst``). The trial puts a spare
       inverter pair on ``_12002_``, which ran 77 um beside the clock root
       net ``clknet_0_core_clk_macro``.
     - The trial ECO's sign-off in the release 1.5 run (frozen, routing,
       DRC, antenna all passed) and its record of the nets rerouted and
       cells added (``runs/eco_trial.rst``); ``make eco-metal-selftest``,
       in which a spare pin under another net's wire ended in routing
       violations and a changed held wire was caught.
   * - SP-3
     - Spares of the registers' type have a scan data pin. Stitching takes
       every such cell, and a spare with a tied clock has no traceable clock;
       86 spare flip-flops per grade would make the chain and scan-shift
       checks count 4,789 scan flops against 4,703 on the chains.
     - medium
     - Every spare's name starts with ``spare_``. Stitching
       (``flow/stitch.tcl``), the chain check (``scripts/check_floorplan.tcl``),
       the scan-shift netlist count (``tests/scan/write_netlist.tcl``) and
       the cell-class table (``scripts/cell_classes.tcl``) leave the prefix
       out of the design's counts and count the spares on their own; the
       spare report checks the plan's number of clusters and their mix.
     - The chain check on each grade's placement with spares: 4,703 and
       4,760 scan flops of the design on the chains, 86 spare flip-flops on
       no chain in each (``scripts/check_floorplan.tcl`` on the placements
       of the commit that adds the spares); the spare report; the chain and
       scan-shift checks of the release 1.5 run.
   * - SP-4
     - An ECO stage and its ``[frozen]`` start that read the base which make
       rebuilds from the current checkout pass a later ECO against a base
       that a later flow change has altered, while the wafers hold release
       1.5's base.
     - medium
     - A later ECO's base is built from release 1.5's commit, read from git,
       and held to the SHA-256 of each grade's final DEF, GDS and netlist
       given in release 1.5's record.
     - The checksums in ``runs/release_1.5.rst``; ``make eco-trial
       ECO_BASE_SHA256=FILE`` stops on a base that differs from them. The GDS
       is written without time stamps, so that a rebuild of the same layout
       gives the same checksum.
   * - SP-5
     - The spares were priced too low (a cluster is about 265 um2; about 43
       clusters come to about 11,500 um2 of cells besides their ties), and a
       congestion rule keyed on global-route overflow, which was zero in
       every run, would never move a cluster away from a routing-limited
       tile.
     - medium
     - The spares are priced from their masters; the central band is judged
       by the global router's usage per tile on release 1.4's layouts of
       both grades (``scripts/route_usage.py``), and a grid point in a tile
       at or above 0.70 of the adjusted Metal2 or Metal3 capacity moves to
       the nearest point below it; both grades are closed again against
       every release 1.4 bar.
     - The usage and the points moved in ``runs/spares.rst``, the spare
       report, and each grade's layout against release 1.4's bars in the
       release 1.5 run (``runs/release_1.5.rst``).

Findings of the gain hold review
--------------------------------

The plan that adds the gain hold to both grades as a metal-only ECO on each
grade's release 1.5 base was reviewed in the same way. That ECO form runs at
commit ff36c6e, outside the build and CI. In release 1.6 the gain hold is in
the RTL of the new layout of both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GH-1
     - With the revised RTL, model and benches in the working tree, ``make``
       no longer rebuilds release 1.5's base that the ECO starts from, and
       CI and ``make signoff`` break with it.
     - high
     - The ECO form keeps release 1.5's sources in the working tree of
       commit ff36c6e. The change lives as patches in ``eco/`` that ``make
       gain-hold-sources`` applies to a copy under ``build/gain_hold``, and
       each grade's ECO has a sign-off configuration of its own.
     - ``make base-checksums`` against ``runs/release_1.5_125mhz.sha256``
       and ``runs/release_1.5_7p2.sha256`` before each ECO stage, and the
       ECO sign-off of both grades, covered on the ECO layouts of release
       1.5's base (SIGNOFF PASS in the pre-release runs at ef1fdf4,
       ``runs/gain_hold.rst``). In release 1.6 the gain hold is in the RTL
       of the new layout.
   * - GH-2
     - The ECO stage took no clock net, so a spare flip-flop could not be
       clocked, and nothing budgeted the load that it adds to its clock
       leaf.
     - high
     - ``connect`` accepts a clock net only for the clock pin of a spare
       flip-flop that the patch has taken, and that pin only on a clock
       net. Each leaf that takes a spare flip-flop is measured in the
       ``edit`` session.
     - ``make eco-metal-selftest`` with its three clock cases, and the
       insertion and clock-pin slew figures of both ECO layouts. These were
       covered on the ECO layouts of release 1.5's base (pre-release runs at
       ef1fdf4). In release 1.6 the gain hold is in the RTL of the new
       layout.
   * - GH-3
     - Clearing the gain's delta under the hold, as the freeze does, puts
       the hold on more loads than one buffer can drive.
     - medium
     - The hold clears the gain lane's five decision bits that enter stage
       5. The ECO does it with one ``nand2_1`` and one ``inv_1`` per bit,
       each net within a fanout of 8.
     - Sign-off's electrical, ``equiv`` and ``frozen`` checks of both ECO
       layouts, and the pin counts in ``runs/gain_hold.rst``. These were
       covered on the ECO layouts of release 1.5's base (pre-release runs at
       ef1fdf4). In release 1.6 the gain hold is in the RTL of the new
       layout.
   * - GH-4
     - The chain check fails on used spare flip-flops that are left off the
       chains, since it knows only design flops and free spares.
     - medium
     - The reports take the used spares as a third class, read from the
       stage's ``used_spares.txt`` through ``USED_SPARES``. A spare that is
       connected but not named in the list fails.
     - The chain, scan-shift and spare reports of both ECO layouts, and the
       short list case of ``make spare-report-selftest``. The reports were
       covered on the ECO layouts of release 1.5's base (pre-release runs at
       ef1fdf4). In release 1.6 the gain hold is in the RTL of the new
       layout.
   * - GH-5
     - A hold register beside stage 0 samples the active set before the
       commit of a boundary beat 0 has copied it, so subband 0 of the new
       symbol runs with the previous symbol's bit.
     - medium
     - The bit is taken from the active set at the launch into stage 1,
       with the freeze, and carried beside it to stage 4.
     - The directed testbench's commit-boundary case (``test=hold_boundary``,
       two seeds) on the patched RTL of both grades, in sign-off's coverage
       and mutant runs; the revised random bench, whose tests take bit 2 at
       random across commits, on both ECO netlists (``gatesim``). These were
       covered on the ECO layouts of release 1.5's base (pre-release runs at
       ef1fdf4). The directed case has not been run on the ECO netlists
       (``runs/gain_hold.rst``). In release 1.6 the gain hold is in the RTL
       of the new layout.
