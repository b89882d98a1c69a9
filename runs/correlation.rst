Stage-to-stage timing correlation
=================================

The frozen netlist was laid out four times and compared stage by stage on the
worst setup slack of ``func`` at the slow corner. Before this work the flow
estimated wires with the technology LEF's RC until the clock tree, timed every
stage with the cell Liberty of ``libs.ref`` (revision 0.1.4), and extracted
with nominal capacitance. Sign-off reads the flow platform's copy of the
Liberty (revision 0.1.3) and scales wire capacitance by 1.12 at the slow
corner and 0.88 at the fast corner.

* Before: the flow of commit 66332f5, layout of the clean ``make signoff``
  run of commit 43671ea. The placement rows come from
  ``scripts/stage_timing.tcl`` on that build's databases, and the clock tree
  and global route rows from a rerun of those stages on its databases with
  ``PLACEMENT_RC=lef``, which gave the logged figures to the last digit.
* Run A (commit 4320766): the platform's per-layer RC from global placement
  on. Sign-off row from ``signoff run --only slack,placement,parasitics``.
* Run B (commit 5023b09): run A and sign-off's Liberty in every layout stage.
  Whole sign-off on it (with the post-route repair of commit b686b77): FAIL on
  three A_DIN slew pins, everything else passed, DRC with the extra rules
  clean in 30 minutes.
* Final (commits 05a6ca7 to c65d7cb): run B, extraction scaled as sign-off
  scales it, a global-route hold margin of 0.08 ns, and the post-route repair
  described below. Sign-off rows from ``signoff run --only ... --record`` on
  the layout of c65d7cb (``runs/signoff.csv``).

Clock tree rows are after the stage's repair, global route rows before repair
and after antenna repair, routed and ECO rows on the flow's own extraction.
Placement rows use ideal clocks.

.. list-table:: ``func``, slow corner, setup WNS / TNS (ns) and worst endpoint
   :header-rows: 1

   * - Stage
     - Before
     - Run A
     - Run B
     - Final
   * - global placement
     - +0.391 / 0, ``g_bank[0].read_s2[15]``
     - +0.269 / 0, ``g_bank[0].read_s2[15]``
     - +0.261 / 0, ``g_bank[0].read_s2[15]``
     - as run B
   * - detailed placement
     - +0.343 / 0, ``g_bank[0].read_s2[13]``
     - +0.148 / 0, ``g_bank[0].read_s2[13]``
     - +0.150 / 0, ``g_bank[0].read_s2[13]``
     - as run B
   * - clock tree, before repair
     - -1.737 / -106.1, ``g_bank[0].write_enable_s9``
     - -0.461 / -5.19, ``g_active_notch[11]`` gate enable
     - -0.687 / -9.08, ``g_active_notch[10]`` gate enable
     - as run B
   * - clock tree, after repair
     - +0.103 / 0, ``g_term[8].g_part[0].delta_s7[6]``
     - +0.174 / 0, ``g_active_notch[4]`` gate enable
     - +0.090 / 0, ``g_bank[6].write_enable_s9``
     - as run B
   * - global route, before repair
     - -0.332 / -17.39, ``g_term[5].g_part[1].delta_s7[5]``
     - -0.103 / -0.21, ``g_term[1].g_part[0].delta_s7[3]``
     - -0.131 / -0.99, ``g_active_notch[11]`` gate enable
     - -0.131 / -0.99, ``g_active_notch[11]`` gate enable
   * - global route, after antenna repair
     - +0.104 / 0, ``g_term[5].g_part[1].delta_s7[5]``
     - +0.081 / 0, ``g_active_notch[11]`` gate enable
     - -0.162 / -0.43, ``g_bank[6].write_enable_s9``
     - -0.162 / -0.43, ``g_bank[6].write_enable_s9``
   * - routed, extracted
     - +0.502 / 0, ``g_bank[0].read_s2[13]``
     - +0.475 / 0, ``g_bank[0].read_s2[13]``
     - +0.603 / 0, ``g_active_notch[11]`` gate enable
     - +0.476 / 0, ``g_active_notch[11]`` gate enable (scaled)
   * - ECO, extracted
     - +0.506 / 0, ``g_bank[0].read_s2[13]``
     - +0.460 / 0, ``g_bank[0].read_s2[13]``
     - +0.559 / 0, ``u_aligner.expected_index[6]``
     - +0.505 / 0, ``g_active_notch[13]`` gate enable (scaled)
   * - sign-off, setup
     - +0.497, ``g_bank[0].read_s2[13]``
     - +0.448
     - +0.421
     - +0.503
   * - sign-off, hold (fast)
     - +0.059
     - +0.073
     - +0.033
     - +0.068
   * - placed cell area
     - 690,376 um2 (48.96%)
     - 690,337 um2 (48.95%)
     - 686,772 um2
     - 688,592 um2

Steps of more than 0.15 ns
--------------------------

**Placement, LEF against platform RC.** On the before build's placement the
platform's RC reads -1.134 ns at global placement where the LEF's reads
+0.391 (``scripts/stage_timing.tcl`` with ``RC=platform``), on the write
enable that runs from ``g_bank[0].write_enable_s9`` across the die to its
macro. The LEF gives Metal2 a fifth of the platform's resistance, so the
placer saw no reason to shorten that net, and the clock tree stage started at
-1.737 ns and TNS -106 ns. With the platform's RC the clock tree starts at
-0.46 to -0.69 ns and TNS -5 to -9 ns, and the detailed placement figure
drops by 0.19 ns because it now carries the real wire.

**Detailed placement to clock tree.** Ideal clocks give way to the built
tree. The registers clock about 2.1 ns after the port, the macros about
1.0 ns and the clock gates about 0.7 ns earlier than their registers, so
paths into a macro input or a gate enable lose that lead, and the port
budgets move with the mean register arrival. Repair closes these by 0.8 to
1.8 ns.

**Clock tree to global route.** The placement estimate is a Steiner tree on
the average of Metal2 and Metal3; global routes detour and take other layers.
Setup reads 0.22 to 0.44 ns worse in every build.

**Global route to extraction.** The global-route estimate reads 0.4 to
0.76 ns worse than the extraction of the routed block in every build, and
still 0.64 ns worse against the scaled extraction of the final build. The
estimate applies the platform's per-layer averages to every route segment,
which overstates the coupling on the uncrowded upper layers.

**Antenna repair at global route.** In runs B and final the diodes added
after timing repair loaded the long write enable of ``g_bank[6]`` and took
0.27 ns from it. The extraction gives it back (the routed worst endpoint is
another path).

**Extraction to sign-off, Liberty.** With ``libs.ref`` the sign-off inputs of
the before build read +0.228 ns on ``g_term[8].g_part[0].delta_s7[6]``,
where sign-off reads +0.505 on that endpoint and +0.497 overall. Read with
the platform's copy, the same session gives +0.497 and hold +0.261, exactly
sign-off's figures. Before run B every stage repaired register paths against
delays up to 0.28 ns longer than sign-off's, and fast-corner hold looked
0.027 ns worse than sign-off's. Synthesis keeps ``libs.ref``, and the netlist
is unchanged.

**Extraction scaling.** The flow's nominal extraction read the final layout
0.14 ns better than sign-off at the slow corner. Scaled as sign-off scales
it (``extract_corners`` in ``flow/layout_settings.tcl``), the ECO figure is
+0.505 against sign-off's +0.503, and fast hold +0.068 against +0.068.

Post-route repair
-----------------

Each try below is a rerun of the ECO stage alone on the routed database of
run B, then of the final build, judged on the flow's extraction and, where
named, by a partial sign-off run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup after ECO (ns)
     - Finding
   * - 5023b09
     - repair on the route SPEF, whole-block legalization
     - -0.242
     - a buf_1 put on a 205 fF net of eight loads, which antenna diodes had
       pushed over the fanout limit, cost 0.85 ns
   * - e061011
     - lock unchanged cells
     - -0.242
     - displacement was not the cause
   * - 76349b4
     - placement estimates for the repair
     - +0.301
     - the split buffer was still a buf_1, on 93 fF
   * - a32d2bc
     - buf_1 and buf_2 barred
     - -0.247
     - the repair took a delay cell (dlygate4sd3_1, 1.06 ns)
   * - b686b77
     - delay cells barred too
     - +0.559; sign-off +0.421, FAIL
     - placement estimates missed three A_DIN slew pins of bank 0 (0.61 ns
       against 0.595)
   * - dc7e165
     - route SPEF again, weak cells barred
     - sign-off +0.415, hold +0.032
     - slew fixed, but a buf_4 split a diode-loaded net on the worst input
       path
   * - 2cbb43e
     - final build: sizing toward 0.5 ns, hold repair to 0.07 ns, diodes
       held off
     - sign-off +0.503, hold +0.050, FAIL
     - A_DIN slew again, one antenna net left, scan-input hold low in shift
   * - 1777e51, 67df5e5
     - diodes on, scan-input hold with the shift budget, antenna rounds
     - +0.344
     - the fanout split returned on the worst input path
   * - b493de1
     - diodes off with the SPEF read again
     - +0.505
     - two A_DIN pins still at 0.61 ns
   * - c65d7cb
     - buf_8 at every macro input above 0.54 ns
     - +0.505; sign-off +0.503, hold +0.068
     - electrical, antenna, slack, clocks and power pass

Sign-off counts an antenna diode as load capacitance and not as fanout, so the
repair now holds the diodes off their nets. The timer drops the parasitics of a
net whose pins change, so the SPEF is read again with the diodes off and
again after.

Margins
-------

The stage margins are set from these rows:

* Setup, 0.1 ns after the clock tree and at global route. Global route reads
  at least 0.4 ns worse than extraction, so the margin there costs nothing
  that extraction would not give back; it stays to cover the antenna diodes
  (0.27 ns at global route in the final build) that are added after it.
* Hold, 0.1 ns after the clock tree. Fast hold drops 0.10 to 0.13 ns from the
  clock tree to global route in every build, so this margin is spent by the
  time global route repairs.
* Hold, 0.08 ns at global route (was 0.05). With sign-off's Liberty in the
  flow the 0.05 ns margin arrived at sign-off as +0.032 ns. The clock routes
  move fast hold by a further 0.045 ns after global route, which no global
  margin covers evenly, so the post-route repair restores 0.07 ns on the
  scaled extraction, and sign-off then reads +0.068.
* Setup after routing, 0.5 ns by sizing alone: the slack of the last passing
  sign-off, which the scaled extraction reads within 0.02 ns.

Decision
--------

Every change is kept. Against the before build the final layout has setup
+0.503 ns (was +0.497), fast hold +0.068 ns (was +0.059), cell area
688,592 um2 (was 690,376) and 89.67 mW on the workload (was 90.04). Run A
alone, the RC change without the Liberty and the repairs, lowered setup to
+0.448 ns while hold and area held, so the placement RC change is kept only
together with the later fixes, which the final row judges.
