Runs
====

One row for each run of the flow that decided something. Slack is in ns at
the slow corner in ``func`` unless noted, overflow is the global router's
total, DRC counts the detailed router's markers, and area is the placed
standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial placement
     - 60ffd1f
     - detailed placement, ideal clocks
     - +0.39
     - 0
     - -0.70
     -
     -
     - 587,887
     - :doc:`placement_trial`
   * - first sign-off
     - d4afb6b
     - final, signoff FAIL
     - +0.318
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 685,524
     - :doc:`signoff_first`
   * - ECO on the first routing
     - bc59c85
     - ECO, flow extraction
     - +0.569
     - 0
     - +0.042 (fast)
     - 0
     - 0
     -
     - :doc:`signoff_first`
   * - second sign-off
     - bc59c85
     - final, SIGNOFF PASS
     - +0.497
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 690,376
     - :doc:`signoff_second`
   * - make signoff from a clean checkout
     - 43671ea
     - views and own checks, SIGNOFF PASS
     - +0.497
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 690,376
     - :doc:`signoff_second`
   * - run A, platform RC in placement
     - 4320766
     - final, signoff --only slack
     - +0.448
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - 690,337
     - :doc:`correlation`
   * - run B, sign-off Liberty in the layout stages
     - b686b77
     - final, whole signoff FAIL (A_DIN slew)
     - +0.421
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 686,772
     - :doc:`correlation`
   * - post-route repair on the route SPEF
     - dc7e165
     - ECO, signoff --only
     - +0.415
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - 686,867
     - :doc:`correlation`
   * - scaled extraction, sizing and hold after routing
     - 2cbb43e
     - ECO, signoff --only FAIL (electrical, antenna)
     - +0.503
     - 0
     - +0.050 (shift, fast)
     - 0
     - 0
     - 688,505
     - :doc:`correlation`
   * - closure layout
     - c65d7cb
     - ECO, signoff --only --record
     - +0.503
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 688,592
     - :doc:`correlation`
   * - closure layout, whole sign-off
     - c65d7cb
     - final, SIGNOFF PASS, full DRC deck
     - +0.503
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 688,592
     - :doc:`closure`
   * - release 1.0, make signoff and --release from a clean checkout
     - c7485b9
     - views, own checks, read-back, SIGNOFF PASS twice
     - +0.503
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 688,592
     - :doc:`release`
   * - shared ties, registers held at turned macros, ECO sizing to 0.5
     - a0904d4
     - final, flow extraction
     - +0.471
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 651,742
     - :doc:`release_1.1`
   * - the same with ECO sizing to 0.55
     - e012e4e
     - final, flow extraction
     - +0.515
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - not measured
     - :doc:`release_1.1`
   * - sink buffer sg13g2_buf_4 in the clock tree (not adopted)
     - e012e4e, cts.tcl changed
     - global route
     - +0.000
     - 0
     - +0.044 (fast)
     - 0
     -
     -
     - :doc:`release_1.1`
   * - release 1.1, make signoff and --release from a clean checkout
     - c98013d
     - views, own checks, read-back, SIGNOFF PASS twice
     - +0.515
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 651,751
     - :doc:`release_1.1`
   * - 7.2 ns trial: release 1.1's sign-off layout and parasitics timed at 7.2 ns
     - c98013d layout, 984c12c constraints
     - sign-off parasitics, no change
     - -0.285
     - -7.767 (61 endpoints)
     - +0.071 (fast)
     - -
     - -
     - 651,751
     - :doc:`speed_grade_7p2`
   * - 7.2 ns grade, first layout (stopped at detailed routing for the SG-5 fix)
     - grade RTL of 984c12c without the SG-5 fix, not committed
     - global route
     - +0.183
     - 0
     - +0.068 (fast)
     - 0
     - -
     - not measured
     - :doc:`speed_grade_7p2`
   * - 7.2 ns grade, input stage with the SG-5 fix
     - 984c12c
     - final, flow extraction
     - +0.497 (ECO sizing)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - see record
     - :doc:`speed_grade_7p2`
   * - 7.2 ns grade, signoff run with --record on the layout of 984c12c
     - 984c12c, 7e4c31f records
     - final, SIGNOFF PASS (29 passed)
     - +0.497
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 641,307
     - :doc:`speed_grade_7p2`
   * - release 1.2, first start of make signoff
     - 7e4c31f
     - stopped at once: under make -j2 the views stage found no rule for final.odb
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1.2`
   * - release 1.2, make signoff and --release of both grades from a clean checkout
     - 377d71a
     - 125 MHz: SIGNOFF PASS twice, records stopped at the integration tables (fixed in 489624f). 7.2 ns: SIGNOFF PASS twice
     - +0.515 / +0.497
     - 0
     - +0.071 / +0.071 (fast)
     - 0
     - 0
     - 651,751 / 641,307
     - :doc:`release_1.2`
   * - clock tree trials t1 to t6 on release 1.2's placed databases (both grades)
     - 377d71a with trial tree settings
     - clock tree stage; t4 global route and stopped in detailed routing. t1 and t6 over the 2.55 ns insertion bar, t5 not adopted
     - t4: -0.085 (global route)
     - t4: -0.98
     -
     - 0
     -
     -
     - :doc:`clock_power`
   * - clock tree trial t7, sg13g2_buf_8 upper levels, macro root delay
     - 377d71a with trial tree settings
     - global route
     - +0.098 / +0.072
     - 0
     -
     - 0
     -
     -
     - :doc:`clock_power`
   * - clock tree trial t8, t7 without the macro root delay
     - 377d71a with trial tree settings
     - final; sign-off timing, clocks and power. 7.2 ns grade's hold under the release's +0.05
     - +0.557 / +0.453
     - 0
     - +0.072 / +0.047 (fast)
     - 0
     -
     -
     - :doc:`clock_power`
   * - clock tree trial t9, t8 with the 7.2 ns grade's ECO hold margin 0.10
     - 377d71a with trial tree settings
     - stopped in the ECO's detailed routing, replaced by t10
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`clock_power`
   * - clock tree t10, the settings of 78f3299, signoff run with --record in a separate checkout
     - 78f3299, d018ade records
     - final, SIGNOFF PASS (28 passed, lock not applicable) in both grades
     - +0.601 / +0.461
     - 0
     - +0.071 / +0.090 (fast)
     - 0
     - 0
     - 615,421 / 604,057
     - :doc:`clock_power`
   * - release 1.3, make signoff and --release of both grades from a clean checkout
     - d018ade
     - make signoff exit 0; SIGNOFF PASS twice in each grade
     - +0.601 / +0.461
     - 0
     - +0.071 / +0.090 (fast)
     - 0
     - 0
     - 615,421 / 604,057
     - :doc:`release_1.3`
   * - balance trial a, ceiling 2.35 ns, flops of a net as one group
     - 24845fd (settings in a trial file)
     - routed, ECO, signoff --only timing,power
     - +0.468 / +0.581
     - 0
     - +0.067 / +0.089 (fast)
     - 0
     - 0
     - 613,808 / 600,906
     - :doc:`clock_balance`
   * - balance trial b, clock trim on trial a's routed databases
     - (trim stage not kept)
     - incremental route stopped with 6 faults
     - -
     - -
     - -
     - -
     - 6
     - -
     - :doc:`clock_balance`
   * - balance trial c, ceiling 2.30 ns, every ungated flop a group
     - 4289b6f
     - routed, ECO, signoff --only bench,size,placement,routing,timing,power --record
     - +0.469 / +0.447
     - 0
     - +0.070 / +0.078 (fast)
     - 0
     - 0
     - 615,573 / 602,375
     - :doc:`clock_balance`
   * - release 1.4, make signoff and --release of both grades from a clean checkout
     - 3ff6794
     - make signoff exit 0; SIGNOFF PASS twice in each grade
     - +0.469 / +0.447
     - 0
     - +0.070 / +0.078 (fast)
     - 0
     - 0
     - 615,573 / 602,375
     - :doc:`release_1.4`
   * - spares trial a, both grades
     - before af2064f
     - clock tree, stopped at its placement check
     -
     -
     -
     -
     -
     -
     - :doc:`spares`: the centre cluster sat on the clock tap
   * - spares trial b, 125 MHz
     - before af2064f
     - detailed placement; ``signoff --early``
     - +0.101 (ideal clocks)
     - 0
     - -0.667
     -
     -
     -
     - :doc:`spares`: ``constrained`` failed on 86 untied spare clock pins
   * - spares trial c, 125 MHz / 7.2 ns
     - af2064f
     - global route (both); the 125 MHz grade on to its final database
     - +0.166 / +0.167 (after repair, global route)
     - 0
     - +0.077 / +0.064 (fast, global route)
     - 0 / 0
     -
     -
     - :doc:`spares`
   * - spares trial c, 125 MHz, final database
     - af2064f
     - final database; sign-off of nine groups (partial)
     - +0.560 (sign-off)
     - 0
     - +0.078 (fast, sign-off)
     - 0
     - 0
     - 628,911
     - :doc:`spares`
   * - spares trial c, 7.2 ns, final database
     - 77f4aff (flow of af2064f)
     - final database
     - +0.459 (flow's ECO stage, extracted)
     - 0
     - +0.076 (fast, flow's ECO stage)
     - 0
     - 0
     - 615,314
     - :doc:`spares`
   * - spares trial c, whole sign-off of both grades
     - 313857d's tree before commit
     - ``make signoff-125mhz``, ``make signoff-7p2``
     - +0.560 / +0.459 (sign-off)
     - 0
     - +0.078 / +0.082 (fast, sign-off)
     - 0
     - 0
     - 628,911 / 615,314
     - :doc:`spares`: every check passed but ``record`` (cell area 2.2% over
       release 1.4's record); ``make insertion`` and
       ``insertion-signoff`` first failed on the spares' tied clock pins
   * - ECO trial, pre-release, first route session
     - 313857d's tree before commit
     - ECO route session
     -
     -
     -
     -
     - 2
     -
     - :doc:`eco_trial`: held nets made special; 2 Metal2 shorts at a
       spare's pin, then a router crash writing pin access
   * - ECO trial, pre-release
     - 313857d's tree before commit
     - ECO final; sign-off of the trial
     - +0.560 (sign-off)
     - 0
     - +0.078 (fast, sign-off)
     - 0
     - 0
     - 628,911
     - :doc:`eco_trial`: every check passed but ``record`` (no row yet);
       frozen 7 of 7, 8 nets rerouted
   * - release 1.5, make signoff and --release of both grades from a clean checkout
     - 313857d
     - final, views, sign-off of both grades and of the ECO trial
     - +0.560 / +0.459 (sign-off)
     - 0
     - +0.078 / +0.082 (fast, sign-off)
     - 0
     - 0
     - 628,911 / 615,314
     - :doc:`release_1.5`
   * - gain hold ECO, both grades, first route sessions (route on Metal2 to Metal4, held copy without patches)
     - 9484a85, edits of the working tree
     - ECO route, stopped
     -
     -
     -
     -
     - 7 (125 MHz) and 5 (7.2 ns) after 11 iterations, not converging: Metal2 spacing at tie nets of the spare clusters and at pins beside held wiring
     -
     - :doc:`gain_hold`
   * - gain hold ECO, route on Metal1 to Metal4
     - working tree after 9484a85
     - ECO route, stopped
     -
     -
     -
     -
     - 7 and 5, unchanged
     -
     - :doc:`gain_hold`
   * - gain hold ECO, cluster tie nets rerouted, room check with the clock rule's spacing
     - working tree after 9484a85
     - ECO route, 10 iterations
     -
     -
     -
     -
     - 1 and 1: a design flop's D pin beside net6563 (125 MHz), a tie output beside _03408_ (7.2 ns); the reroute edit followed
     -
     - :doc:`gain_hold`
   * - gain hold ECO, 125 MHz, hold_s4 in cluster 5
     - working tree after 9484a85
     - ECO route, failed
     -
     -
     -
     -
     - 0; antenna: gain_hold_s3 at hold_s4/D, Metal3 cumulative ratio 446 against 200
     -
     - :doc:`gain_hold`
   * - gain hold ECO, 7.2 ns, first complete sign-off
     - working tree after 9484a85
     - ECO sign-off, SIGNOFF FAIL
     -
     -
     -
     -
     - routing 10 Metal2 spacing and 1 Metal3 short against held patch rectangles, LVS short; the stage then held the patches
     -
     - :doc:`gain_hold`
   * - gain hold ECO, 7.2 ns, patches held, hold_s1 unbuffered
     - working tree after 9484a85
     - ECO route, failed
     -
     -
     -
     -
     - 0; antenna: gain_hold_active at hold_s1/D, ratio 222 against 200; a spare buffer followed
     -
     - :doc:`gain_hold`
   * - gain hold ECO, both grades, patches of escaped names lost
     - 63e0e1d
     - ECO sign-off: 125 MHz all but record PASS; 7.2 ns routing and DRC FAIL
     -
     -
     -
     -
     - 7.2 ns: 3 Metal2 spacing (M2.b) against patches of nets with escaped names, which the stage's list parsing had dropped
     -
     - :doc:`gain_hold`
   * - gain hold ECO, both grades, pre-release sign-off
     - ef1fdf4
     - ECO layouts, sign-off, reports and views
     - +0.559 / +0.459 (sign-off)
     - 0
     - +0.078 / +0.082 (fast, sign-off)
     - 0
     - 0
     - 628,911 / 615,314
     - :doc:`gain_hold`
   * - release 1.6 RTL, first layout: word-0 write forwarded into s1
     - e2f683f
     - detailed routing of both grades, stopped
     - +0.046 / +0.115 (global route)
     - 0
     - +0.080 / +0.050 (fast, global route)
     - 0
     -
     -
     - :doc:`release_1.6`: 7.2 ns placement worst endpoint ``history_s1`` behind the forward mux (-0.381, ideal clocks); 125 MHz worst endpoint the decision macro's ``B_MEN`` behind the restart's port path at the clock tree and global route stages
   * - release 1.6 RTL, forward moved to s2
     - 2f6e136
     - synthesis, stopped
     -
     -
     -
     -
     -
     -
     - :doc:`release_1.6`: the port path to ``B_MEN`` remained, so the restart's read was replaced by a copy of word 0
   * - release 1.6 RTL, copy of word 0, make signoff of both grades from an empty build
     - 8c81221 (layout), 822ec88 (model and benches)
     - sign-off of both grades, stopped in DRC
     - +0.554 / +0.572 (flow's ECO stage)
     - 0
     - +0.071 / +0.100 (fast, flow's ECO stage)
     - 0
     - 0
     -
     - :doc:`release_1.6`: 7.2 ns ``parasitics`` FAIL, ``tie_low_0283_net`` extracted in two parts (routing and LVS PASS); every other finished group PASS in both grades
   * - release 1.6 RTL, split tie net rerouted in the post-route ECO
     - 0d9ea9d
     - ECO stage of the 7.2 ns grade, failed
     -
     -
     -
     -
     -
     -
     - :doc:`release_1.6`: the reroute gave the same wires, and the stage stopped on ``tie_low_0283_net`` still split in its final extraction
   * - release 1.6, make signoff from the ECO stage on, --record and --release of both grades
     - f883685
     - final, views, sign-off of both grades
     - +0.503 / +0.572 (sign-off)
     - 0
     - +0.068 / +0.092 (fast, sign-off)
     - 0
     - 0
     - 625,984 / 619,959
     - :doc:`release_1.6`: 125 MHz ``record`` FAIL before ``--record`` (power and excepted endpoints moved); ``--release`` SIGNOFF PASS in both grades
   * - trial 0: balanced scan chains, release 1.6's clock balance
     - 04cfc7d
     - final of the 125 MHz grade
     -
     -
     -
     - 0
     - 0
     -
     - :doc:`clock_skew`: the same tree as release 1.6; routed flops 2.198 to 2.547 ns, skew 0.332 ns (flow extraction)
   * - attempt 1: fine trim to the latest flop, both grades
     - 86aa1f3
     - final; ``signoff --only clocks,power,slack`` of the 125 MHz grade
     - +0.417 (sign-off, 125 MHz)
     - 0
     - +0.072 (fast, sign-off, 125 MHz)
     - 0
     - 0
     -
     - :doc:`clock_skew`: skew 0.277 / 0.216 ns, but clock power 11.66 mW and worst flop 2.615 ns at 125 MHz, over their targets
   * - attempt 2: balance on routed offsets, both grades, then ``make signoff`` from an empty build
     - cc64719
     - sign-off of both grades
     - +0.413 / +0.613 (sign-off)
     - 0
     - +0.079 / +0.096 (fast, sign-off)
     - 0
     - 0
     - 625,939 / 618,992
     - :doc:`clock_skew`: SIGNOFF PASS in both grades, skew 0.223 / 0.216 ns; the clock tree report read 181.2 ps at four 125 MHz gates, over the 125 ps target
   * - release 1.7: gate drivers upsized above 0.14 ns, both lanes of make signoff from the clock tree stage, --release of both grades
     - 431ee76
     - final, views, sign-off of both grades
     - +0.415 / +0.597 (sign-off)
     - 0
     - +0.081 / +0.096 (fast, sign-off)
     - 0
     - 0
     - 625,734 / 618,765
     - :doc:`release_1.7`: ``--release`` SIGNOFF PASS in both grades with nothing open; clock skew 0.218 / 0.224 ns, port skew 0.084 / 0.071 ns, gate clock pins 105.6 / 101.7 ps
   * - macro diodes (global route and ECO stages), both grades, from the clock tree databases of fb7293e's flow
     - 732d02b
     - final; ``signoff --release`` of both grades; ``make antenna-strict`` by hand at 8db3e6c
     - +0.451 / +0.560 (sign-off)
     - 0
     - +0.082 / +0.097 (fast, sign-off)
     - 0
     - 0
     - 632,861 / 626,024
     - :doc:`release_1.8`: SIGNOFF PASS in both grades; antenna-strict 0 markers at 125 MHz, 12 at 7.2 ns on one net at 200.4 (``check_antennas`` 199.71)
   * - ECO stage repairs nets over 90% of the antenna limit, one round
     - 2cc0cd7
     - ECO stage; the 7.2 ns grade stopped
     -
     -
     -
     -
     -
     -
     - :doc:`release_1.8`: net6455 left at 214.62 on Metal3 after the round's reroutes
   * - release 1.8: margin repair in rounds, then at the technology's limits; record renewed at 62ee864; make signoff and --release of both grades; hand-off SPEF with the diodes' capacitance at 3b13bc5
     - 43dfab2 (layouts), 62ee864, 3b13bc5
     - final, views, sign-off of both grades
     - +0.457 / +0.550 (sign-off)
     - 0
     - +0.077 / +0.097 (fast, sign-off)
     - 0
     - 0
     - 633,030 / 626,247
     - :doc:`release_1.8`: ``--release`` SIGNOFF PASS in both grades with nothing open; antenna-strict 0 markers in both; clock skew 0.240 / 0.215 ns
