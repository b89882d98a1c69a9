Speed grade 7.2 ns
==================

The 7.2 ns grade runs ``core_clk`` at 7.2 ns (138.9 MHz) in the frozen
outline of the 125 MHz grade, with the same top module, pins, macros, macro
places and power grid. Its sources are listed in ``design_7p2.json``, and it
is signed off by ``signoff/condor_ce_7p2.toml`` from ``build/condor_ce_7p2``.
The 125 MHz grade's files are unchanged. The grade replaces two of them and
adds one.

.. list-table::
   :header-rows: 1

   * - Grade file
     - In place of
     - Change
   * - ``rtl/condor_ce_7p2.sv`` (module ``condor_ce``)
     - ``rtl/condor_ce.sv``
     - the input stage between the west ports and the aligner
   * - ``rtl/condor_ce_input_stage.sv``
     - none
     - the beat registered at the west edge
   * - ``rtl/condor_ce_update_7p2.sv`` (module ``condor_ce_update``)
     - ``rtl/condor_ce_update.sv``
     - the shift by the class exponent and the freeze moved from stage 6 to
       stage 7

Trial on the released layout
----------------------------

Before any RTL change, release 1.1's routed database was timed with its
sign-off parasitics at 7.2 ns by ``scripts/grade_trial.tcl`` (release 1.1
sign-off folder of the clean build of c98013d, constraints
``constraints/condor_ce_7p2_*.sdc``). Every endpoint below +1.0 ns was
counted by group, and below +2.5 ns in a second pass of ``func`` setup.

.. code-block:: text

   grade_trial: read .../layout/final.odb with constraints/condor_ce_7p2_func.sdc, setup paths
   grade_trial: worst setup slack -0.285 ns
   grade_trial: 788 endpoints below 1.000 ns
   grade_trial: registers in u_update                       23 failing   376 below window, worst  -0.181 ns, depth 24 (2 buffers)
   grade_trial: west inputs                                 38 failing    47 below window, worst  -0.285 ns, depth 14 (7 buffers)
   grade_trial: read .../layout/final.odb with constraints/condor_ce_7p2_shift.sdc, setup paths
   grade_trial: worst setup slack 1.320 ns
   grade_trial: read .../layout/final.odb with constraints/condor_ce_7p2_func.sdc, hold paths
   grade_trial: worst hold slack 0.071 ns

.. list-table:: Endpoints of release 1.1 at 7.2 ns, ``func``, slow corner
   :header-rows: 1

   * - Group
     - Failing
     - Below +1.0 ns
     - Worst (ns)
     - Depth of the worst path
   * - west inputs
     - 38
     - 47
     - -0.285
     - 14 (7 buffers)
   * - registers in the update
     - 23
     - 376
     - -0.181
     - 24 (2 buffers)
   * - registers in the prediction
     - 0
     - 112
     - +0.305
     - 19 (2 buffers)
   * - macro addresses
     - 0
     - 4
     - +0.462
     - 8 (8 buffers)
   * - macro read data to registers
     - 0
     - 244
     - +0.509
     - 1
   * - east outputs
     - 0
     - 4
     - +0.552
     - 2
   * - registers in the aligner
     - 0
     - 1
     - +0.698
     - 14 (5 buffers)
   * - resets (recovery)
     - 0
     - 0
     - +1.321
     - 12 (10 buffers)
   * - registers in the register file
     - 0
     - 0
     - +1.371
     - 11 (5 buffers)
   * - clock-gate enables of the register file and the output bank
     - 0
     - 0
     - +1.672
     - 8 (3 buffers)
   * - registers in the coefficient store
     - 0
     - 0
     - +2.078
     - 11 (9 buffers)
   * - macro enables, write data and bit masks, register port, crossings
     - 0
     - 0
     - above +2.5
     -

Hold at the fast corner does not depend on the period, and its worst
endpoint stayed at +0.071 ns in both modes. The shift mode's worst setup
(+1.320 ns) is a bounded path, 0.8 ns below its value at 8.0 ns.

Causes
------

All 38 west-input endpoints start at ``in_index[6]``. The aligner judges the
beat at the ports in cycle 0 (``in_index == expected_index``, then accept and
squash), and the judgement fans out across the die within the 3.35 ns that
the 3.6 ns input delay and the uncertainty leave: to the 16 notch-word clock
gates of the commit at beat 0 (-0.285 ns), the stage-9 write enables beside
the eight macros (-0.199 ns), ``expected_index`` (-0.198 ns), the stage
valid bits (-0.070 ns) and ``out_valid`` (-0.030 ns). The plan expected the
notch gate enables alone (+0.515 ns at 8.0 ns). The count shows the whole
judgement, so the fix is to judge a registered beat rather than to move the
notch lookup.

The 23 update endpoints are ``delta_s7`` of three terms. The path runs from
``error_q`` of the prediction through the Booth select, two carry-save levels,
the 21-bit prefix adder, the shift by the class exponent and the freeze. The
plan expected this (+0.619 ns at 8.0 ns). The next stage, from ``delta_s7``
through the 14-bit add and saturation to ``word_s8``, had +1.997 ns, which
leaves room for the shift.

The aligner index to the seven port-B addresses (+0.462 ns through eight
buffers) and the prediction (+0.305 ns) pass, as the plan expected for the
addresses. No copy of the index register beside the macro rows was added.

Changes
-------

The input stage registers the beat at the west edge. ``beat_valid`` is
reset by the pipeline reset and never gated, and it drops a beat that
arrives while the initializer runs, in the beat's own cycle (SG-5). The
index, samples, decision and pilot are 40 flops behind one clock gate
enabled by ``in_valid``. The unchanged aligner then judges the registered
beat, and its order check, commit and squash start at a flop's clock to
output. This adds one cycle, and the latency is 11 cycles.

The update registers the rounded product (``rounded_s7``) in place of the
shifted delta, and the shift and the freeze run in stage 7 ahead of the add.
The subband's own step set and freeze are carried into stage 7 by 17 flops
behind a gate enabled by ``stage_valid[6]``, because ``step_s6`` is loaded
again when subband 0 of the next symbol enters stage 6. This adds no cycle.

An abort squashes the subbands accepted in the nine cycles before the abort
cycle in both grades. The reference model states that window as
``SQUASH_CYCLES`` for both grades. It had been written as the latency less
one, which holds only at 10 cycles, and the first bench run of the grade
failed six runs on it (``out_valid 1 with index 0 when no subband is due``
in ``test=restart``).

The RTL plan was reviewed from the requirements, the specification and the
plan alone. The three faults it showed are SG-5 to SG-7 of
:doc:`../doc/design_review`.

Layout and sign-off
-------------------

The grade was laid out with the 125 MHz grade's floorplan, pins, macro
places, power grid and flow settings, at 7 threads (``make final GRADE=7p2
THREADS=7`` on 984c12c). No placement, clock-tree or repair setting was
changed for it, because the paths after the RTL change gave no reason to.
Before the tree the macro read captures read -0.29 ns with ideal clocks, as
in the 125 MHz grade, and the macro clock lead of the tree removes that.

.. code-block:: text

   Global placement: slow setup WNS  -0.286 TNS   -65.755, hold WNS  -0.731 TNS  -145.987 ns
   Clock tree after repair: slow setup WNS   0.195 TNS     0.000, hold WNS   0.319 TNS     0.000 ns
   Global route: total overflow 0
   Global route after repair: slow setup WNS   0.031 TNS     0.000, hold WNS   0.274 TNS     0.000 ns
   Route, extracted: slow setup WNS   0.370 TNS     0.000, hold WNS   0.178 TNS     0.000 ns, worst setup end u_aligner.freeze_s1$_DFF_P_/D
   ECO, sized: slow setup WNS   0.497 TNS     0.000, hold WNS   0.178 TNS     0.000 ns, worst setup end u_coef_store.g_bank[2].read_s2[14]$_DFF_P_/D
   ECO, extracted: slow setup WNS   0.497 TNS     0.000, hold WNS   0.279 TNS     0.000 ns
   SIGNOFF PASS condor_ce_7p2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

After the ECO the worst setup endpoint is the read capture of bank 2
(+0.497 ns, clock lead 0.789 ns), which is set by the SRAM's access time.
The sign-off run's worst paths by group (``scripts/closure_paths.sh`` on the
same run) were: macro read data +0.497 ns, registers to registers +0.597 ns,
registers to east outputs +0.785 ns, registers to macro inputs +1.085 ns,
west inputs +1.826 ns and the ``cfg_clk`` domain +5.915 ns.

.. list-table:: Before and after, ``func`` at the slow corner, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Release 1.1 at 7.2 ns (trial)
     - 7.2 ns grade
   * - worst setup slack
     - -0.285 ns, 61 endpoints failing, TNS -7.767 ns
     - +0.497 ns, TNS 0
   * - west inputs
     - -0.285 ns, 38 failing
     - +1.826 ns
   * - registers in the update
     - -0.181 ns, 23 failing
     - above +0.597 ns (registers to registers)
   * - macro read data
     - +0.509 ns
     - +0.497 ns
   * - east outputs
     - +0.552 ns
     - +0.785 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.071 ns
   * - latency
     - 10 cycles
     - 11 cycles
   * - flops, placed cells, cell area
     - 4,703, 37,466, 651,751 um2
     - 4,760, 35,449, 641,307 um2
   * - power on the workload (estimate), static drop
     - 89.1 mW at 8.0 ns, 0.07%
     - 99.4 mW, 0.09% (1.08 mV)

The grade's logic area is 11,569 um2 smaller than the 125 MHz grade's and
its timing-repair buffers 3,667 um2 smaller, although it has 57 more flops.
Its netlist is mapped with the platform's Liberty (0.1.3), which the layout
and sign-off time with, while the frozen 125 MHz netlist was mapped with the
kit's ``libs.ref`` copy (0.1.4), so the two mappings differ.

What was not run
----------------

The grade's first layout, from the RTL before the SG-5 fix, was stopped at
detailed routing and not signed off. No hand-placed index copy beside the
macro rows was tried, because the addresses passed in the trial and in the
grade (+1.085 ns for all macro inputs). The case of SG-7 (an abort at beat 10
and a beat 0 in the next cycle) is not checked by a run, because the
testbench is locked.
