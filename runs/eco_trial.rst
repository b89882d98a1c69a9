Metal-only ECO trial, 125 MHz
=============================

The trial applies ``tests/cases/eco_trial_125mhz.patch``, a patch that keeps
the function, to release 1.5's 125 MHz layout with the metal-only ECO stage
(``flow/eco_metal.tcl``, ``doc/eco.rst``), and signs the result off with
``signoff/condor_ce_eco_trial.toml``, whose ``[frozen]`` names the base's
``final.odb``: base layers, pins and outline kept, TopMetal1, TopVia1, Metal5
and Via4 unchanged. ``make eco-trial`` runs both, in ``make signoff`` after
the 125 MHz grade's own sign-off.

The figures below are those of the release 1.5 run on 313857d
(``runs/release_1.5.rst``), stage at 8 threads, unless marked as the
pre-release trial. The release's ECO DEF is byte-identical to the pre-release
trial's. The pre-release trial ran the same patch on the 125 MHz
layout of trial c (``runs/spares.rst``), whose final DEF equals the release's,
with the stage's route session at 4 threads; it found the two problems
described under "Stage development".

Edits
-----

1. A spare ``sg13g2_buf_4`` on ``net5842``, a net of the east output bus: 230
   um on Metal2 and Metal3 from ``_64989_`` (x 2153.8 um) to the output
   buffer ``output5842`` of ``out_coef[19]`` (x 2376.5 um). The buffer is
   taken nearest to the net's midpoint (2265, 272 um) and drives the output
   buffer on a new net, ``eco_bus_net``.
2. A pair of spare ``sg13g2_inv_1`` on ``_12002_``, which in the base runs 77
   um beside the clock root net ``clknet_0_core_clk_macro`` on Metal2 and
   Metal3 (edge gap under 1.5 um) in the centre of the core, from
   ``_47876_`` (xnor2) to ``_47882_/A2`` (o21ai). The pair is taken nearest
   to the load and sits between ``_12002_`` and the load, on the new nets
   ``eco_pair_inner`` and ``eco_pair_out``.

The stage's edit report:

.. code-block:: text

   take bus_buffer: spare_c07_15_buf_4 (sg13g2_buf_4) at 2252.16 347.76 um, 88.6 um from the reference (Manhattan)
   net eco_bus_net: created
   connect output5842/A: from net5842 to eco_bus_net
   connect bus_buffer/A: from tie_low_0211_net to net5842
   connect bus_buffer/X: from none to eco_bus_net
   take pair_first: spare_c20_09_inv_1 (sg13g2_inv_1) at 1460.16 790.02 um, 64.3 um from the reference (Manhattan)
   take pair_second: passed over spare_c20_08_inv_1, 86.6 um away: Y under u_update.g_term\[5\].g_part\[0\].code_s6\[7\]
   take pair_second: spare_c19_09_inv_1 (sg13g2_inv_1) at 1249.44 801.36 um, 165.4 um from the reference (Manhattan)
   net eco_pair_inner: created
   net eco_pair_out: created
   connect _47882_/A2: from _12002_ to eco_pair_out
   connect pair_first/A: from tie_low_0276_net to _12002_
   connect pair_first/Y: from none to eco_pair_inner
   connect pair_second/A: from tie_low_0275_net to eco_pair_inner
   connect pair_second/Y: from none to eco_pair_out

Nets rerouted and layers
------------------------

Eight nets, each with 2 pins but the three tie nets (8 pins each before the
patch, 7 after): ``net5842``, ``_12002_`` and the three tie nets, whose base
wiring was on Metal1 to Metal3 with Via1 and Via2, and the three new nets.
The rerouted wiring is on Metal1, Metal2, Metal3 and Metal4 with Via1, Via2
and Via3, so those seven layers changed and no other. The route session held
38,125 nets as fixed wiring and found each of them unchanged after.

The rerouted ``_12002_``, ``eco_pair_inner`` and ``eco_pair_out`` run at
least 4.42, 7.78 and 4.84 um from the three clock root nets where they run
beside them on the same layer (measured on the pre-release trial's ECO
database), so the new wiring kept well clear of the root net that
``_12002_`` ran beside, and the trial did not put a new wire at the root
net's double spacing itself.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS condor_ce_eco_trial: 31 passed; not applicable: rebuilt, levels, faults

``frozen``: base_layers, pins, outline, layer/TopMetal1, layer/TopVia1,
layer/Metal5 and layer/Via4, 0 changes each. Figures: cells added 0, removed
0, resized 0, moved 0; nets rerouted 8. The comparison lists no other
difference.

.. list-table:: Before (the base's sign-off) and after (the trial's sign-off)
   :header-rows: 1

   * - Figure
     - Base, 125 MHz release 1.5
     - ECO trial
   * - setup, ``func``, slow (ns)
     - +0.560 (0.560449)
     - +0.560 (0.560386)
   * - hold, fast, every mode (ns)
     - +0.078 (0.077554)
     - +0.078 (0.077554)
   * - wire length (um)
     - 2,401,734 (261,855 vias)
     - 2,402,357 (261,876 vias)
   * - DRC markers, full deck; LVS
     - 0; clean
     - 0; clean

The worst setup and hold paths of the block do not run through the patch,
so its own paths are given by the stage on its extraction (an estimate):

.. code-block:: text

   net                  setup slow  hold slow  setup fast  hold fast   (ns)
   net5842, base             2.439      0.738       2.973      0.279   (sign-off's SPEF)
   _12002_, base             4.424      1.107       6.481      0.397   (sign-off's SPEF)
   net5842, ECO              2.202      0.908       2.895      0.336   (flow's extraction, eco_bus_net the same path)
   _12002_, ECO              3.539      1.771       6.265      0.585   (flow's extraction, both pair nets the same path)

Run time
--------

The stage took 196 s at 8 threads in the release run: edit 52 s, route 79
s (the router's pin access of the whole block is most of it), final 64 s
(DEF, netlist, GDS and the flow's extraction). The trial's sign-off run took
about 31 minutes (19:40 to 20:11, DRC 1,812 s of it). The self-test (``make eco-metal-selftest``,
five bad inputs, two of them through the route session) ran before it in
the same ``make signoff``.

Stage development
-----------------

Two problems came up in the pre-release trial and shaped the stage.

- The first route session held every other net as special wiring and made
  the held nets special. The router routed the changed nets, left two
  Metal2 shorts at the output pin of ``spare_c20_08_inv_1``, where the held
  net ``u_update.g_term[5].g_part[0].code_s6[7]`` passes over the pin, and
  then crashed writing its pin access back (``dbITerm::setAccessPoint``, a
  segmentation fault). The stage now passes over a spare whose signal pins
  have another net's Metal1 or Metal2 wiring within 0.2 um (a survey of the
  125 MHz layout that counted Metal2 alone found 104 of its 129 spare
  ``buf_4`` and ``inv_1`` cells clear), and
  copies the held nets' shapes to one special net with their cell pins off
  them for the session (ports stay: with a port off its net the router
  crashed while reading the design). With ``-no_pin_access`` the router
  stopped on an assertion in its guide processing.
- Guides kept in the base database for the held nets named Metal5, outside
  the session's layers, and stopped the router (DRT-0155); the stage clears
  the held nets' guides.

``make eco-metal-selftest`` runs five bad inputs: a spare connected that the
patch did not take, a net with Metal5 wiring, an unknown edit, the trial
patch without the pin room check (the route session ends with 2 routing
violations, as the first route session did) and a held net whose wiring is
changed before the check (caught as "came back with other wiring"). Each
stops the stage with its own failure.
