Release 1.0
===========

Release 1.0 was built from a clean clone of commit c7485b9 beside the locked
limits, with ``build/`` a link to an empty folder, by ``make signoff
THREADS=8``, and judged by ``signoff run signoff/condor_ce.toml --release``
(``--out build/signoff/release``, started once the layout was written, while
``make signoff`` ran its own whole run). The flow took 40 minutes from
synthesis to GDS. Both verdicts are SIGNOFF PASS with nothing open.

.. code-block:: text

   scan_shift: PASS, all 8 chains shift exactly their length (4703 flops)
   four_state: PASS on the synthesized netlist
   start_state: PASS silent from an all-ones start, fires on a restart without the squash
   Insertion: flops   4703 pins, insertion min 0.742 mean 2.108 max 2.257 ns
   Insertion: macros    16 pins, insertion min 0.931 mean 0.959 max 0.980 ns
   Insertion: INSERTION CHECK PASS
   make signoff:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1860 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   views_readback: PASS, 144 s
   make signoff: rc 0 after 4692 s
   --release:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 676 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Release against the closure run and the last release candidate
   :header-rows: 1

   * - Figure
     - make signoff, 43671ea
     - closure, c65d7cb
     - release, c7485b9
   * - setup slack, ``func`` slow
     - +0.497 ns
     - +0.503 ns
     - +0.503 ns
   * - hold slack, fast (both modes)
     - +0.059 ns
     - +0.068 ns
     - +0.068 ns
   * - ``shift`` setup, slow
     - +1.658 ns
     - +2.542 ns
     - +2.542 ns
   * - cell area, utilization
     - 690,376 um2, 49.0%
     - 688,592 um2, 48.9%
     - 688,592 um2, 48.9%
   * - placed cells
     - 41,873
     - 42,264
     - 42,264
   * - power on the workload
     - 90.0 mW
     - 89.7 mW
     - 89.7 mW
   * - static drop
     - 0.31% (3.75 mV)
     - 0.21% (2.55 mV)
     - 0.21% (2.55 mV)
   * - clock latency, skew, port skew
     - 2.07, 0.345, 0.119 ns
     - 2.08, 0.350, 0.129 ns
     - 2.08, 0.350, 0.129 ns
   * - coverage, lines and branches
     - 100%, 100%
     - 97.6%, 96.1%
     - 97.6%, 96.1%
   * - DRC
     - 0, main rules only
     - 0, full deck (1,717 s)
     - 0, full deck in ``make signoff``; main rules in ``--release``

The closure run is the whole ``signoff run`` on the layout of commit c65d7cb
in a work tree; the release rebuilt that layout from sources and every figure
is equal. Coverage fell from 100% to 97.6% of lines and 96.1% of branches
when the Booth helpers moved into the package: the package now holds code
that runs, so the coverage tool counts it, and its functions that are only
called with constants at elaboration (``coef_banks``, ``leak_class`` and
``booth_offset``, 8 lines and 4 branches) show as never reached. Both figures
stay above the specification's 90%.

Views read back
---------------

``make views-readback`` (``scripts/views_readback.sh``) read the release views
as integration will: the technology, cell and block LEF and one Liberty model
at a time into OpenROAD under a generated top that brings every port out and
constrains it with the block SDC's budgets, and the block netlist with its
SPEF and SDC into OpenSTA, one corner a session.

.. code-block:: text

   corner  mode   group     check  model   flat    model-flat  allowed        verdict  signoff  flat-signoff
   slow    func   west_in   setup  0.714   0.503   +0.210      -0.050/+0.470  ok       0.503    +0.007
   slow    func   west_in   hold   0.528   0.413   +0.126      -0.050/+0.292  ok       0.413    -0.006
   slow    func   east_out  setup  1.458   1.353   +0.105      -0.050/+0.468  ok       1.353    +0.000
   slow    func   east_out  hold   0.754   0.541   +0.214      -0.050/+0.330  ok       0.541    -0.000
   slow    func   reg_in    setup  10.292  10.239  +0.084      -0.050/+0.208  ok       10.239   +0.000
   slow    func   reg_out   setup  10.538  10.537  -0.028      -0.050/+0.195  ok       10.537   -0.000
   fast    func   west_in   hold   0.157   0.105   +0.063      -0.050/+0.177  ok       0.102    +0.003
   fast    func   east_out  hold   0.281   0.190   +0.091      -0.050/+0.170  ok       0.194    -0.003
   fast    shift  scan_in   hold   0.187   0.129   +0.065      -0.050/+0.182  ok       0.126    +0.003
   slow    func   resets    setup  7.547   6.820   +0.650      bound only
   views_readback: whole-block worst slack in ns: sign-off report, sign-off inputs read here, views flat
     setup_slack_func_slow_1p08V_125C_ns      0.5027   0.5027   0.5027
     hold_slack_func_fast_1p32V_m40C_ns       0.0677   0.0677   0.0677
     setup_slack_func_fast_1p32V_m40C_ns      2.6501   2.6501   2.6539
   views_readback: PASS, 144 s

The model may read better than the flat timing, by at most the derate spread
(10%) of the delay through the block plus 0.05 ns (the ``allowed`` column),
because
``write_timing_model`` keeps the clock insertion and the derates nominal, one
figure per arc. The flat views must agree with sign-off within 0.01 ns plus
the difference between the two corners' reference registers. The reset ports,
bounded by ``set_max_delay -ignore_clock_latency``, cannot be expressed in a
model and are shown as bounds only.

What was not run
----------------

``--release`` leaves the kit's extra DRC rules out at this size; the whole
run of ``make signoff`` ran them. The capture cycle of the scan test
(``scan_en`` low, ``test_mode`` high) is no mode of the SDC and was not
timed. No ATPG was run. The SRAM macros are black boxes to LVS.
