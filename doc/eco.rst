Metal-only ECO stage
====================

The base layers of a released layout are frozen: a later change of the
function is made in the metal and via layers alone, with the spare cells that
the base layers hold (``doc/floorplan.rst``, section Spare cells). Release 1.6
is a new layout of both grades, so a later ECO starts from release 1.6's
layout.
``flow/eco_metal.tcl`` is the stage that makes such a change. It adds, removes,
moves and resizes no cell.

Patch
-----

A patch is a text file of edits by name, one a line, applied in order; ``#``
starts a comment. Names are those of the grade's final database.

.. list-table::
   :header-rows: 1

   * - Edit
     - Meaning
   * - ``take ALIAS MASTER near INSTANCE``
     - the free spare of ``MASTER`` nearest to the centre of ``INSTANCE``
       (Manhattan distance), called ``ALIAS`` in later edits
   * - ``take ALIAS MASTER near X Y``
     - the same, nearest to a point in um
   * - ``net NAME``
     - a new net
   * - ``connect PIN NET``
     - ``PIN`` (``ALIAS/PIN``, ``INSTANCE/PIN`` or a port) leaves its net,
       the spare's tie included, and joins ``NET``. A clock net takes only
       the clock pin of a spare flip-flop that the patch has taken, and that
       pin joins only a clock net.
   * - ``reroute NET``
     - ``NET`` keeps its pins, but its wiring is removed and routed again with
       the changed nets, to free a pin that its held wiring leaves no via to

A spare is free when each of its inputs is on a tie net and its outputs
drive nothing. A free spare with another net's Metal1 or Metal2 wiring within
0.2 um of one of its signal pins is passed over, and the stage names it and
the net in its report: its pin has no room for a via, and only moving that
net's wires would free it. The tie nets do not count, since they are rerouted
with the spare. An input of a taken spare that the patch does not connect
stays tied.

Sessions
--------

``make eco-trial`` runs the stage in three OpenROAD sessions, chosen by
``ECO_STEP``:

``edit``
   Reads the base database (``BUILD``, its ``final.odb``) and sign-off's
   SPEF of both corners (``SIGNOFF_PARASITICS``), applies the patch, and
   checks the result: each taken spare drives a load from a signal input;
   each net whose pins changed has one driver and a load; every cell keeps
   its place, orientation and master, and the cell count is unchanged. It
   then removes the wiring of each changed net. A changed net whose base
   wiring reaches a layer above the patch's (Metal5, Via4 or higher) stops
   the stage, since rerouting it would change that layer. It prints the
   slack through the patch's nets on sign-off's parasitics before the edits.
``route``
   Reads what ``edit`` wrote. Every other routed net is held as fixed
   wiring: its wire is detached and kept, its shapes are copied to one
   special net, and its cell pins leave it for the session. A net with a
   non-default rule (the clock tree's double spacing) is copied with its
   shapes widened by the rule's extra spacing, so that a new wire keeps the
   rule's spacing from it. Only the changed nets are then routed, globally
   and in detail, with wires on Metal2 to Metal4 and Metal1 for pin access.
   Antennas are repaired by jumpers to a higher layer alone
   (``repair_antennas -jumper_only``), since a diode is a new base-layer
   cell. The session stops on any routing violation, any antenna fault,
   wiring of a changed net above Metal4, or an open net. The copy is then
   deleted, the pins join their nets again, each held wire is put back, and
   the session stops if any held net's shapes differ from before.
``final``
   Writes ``eco.odb``, ``eco.def``, ``eco.v`` (without fill) and
   ``eco.gds``, streamed with the kit's layouts as the final stage does, and
   times the result on the flow's own extraction (an estimate; sign-off's
   figures are those of its own extraction).

Held nets are not made special themselves: in this OpenROAD build the
detailed router then crashed when it wrote its pin access back
(``dbITerm::setAccessPoint``, seen on the trial's first route session), so
their shapes go to one special net and their pins leave them for the session.
Ports stay on their nets, since the router crashed on a port without a net.

Base and judgment
-----------------

A later ECO starts from release 1.6's layout of its grade, built from release
1.6's commit, and not from a base rebuilt by a later working tree.
``make eco-trial ECO_BASE_SHA256=FILE`` stops on a base whose ``final.def``,
``final.gds`` and ``final.v`` differ from the checksums in ``FILE``; release
1.6's checksums are in ``runs/release_1.6_125mhz.sha256`` and
``runs/release_1.6_7p2.sha256``. The trial's patch and the self-test's cases
name nets of release 1.5's layout, so ``make eco-trial`` and ``make
eco-metal-selftest`` run at commit ff36c6e, outside ``make signoff``. The result is judged by
sign-off with a configuration of its own whose ``[frozen]`` names the base
database (``signoff/condor_ce_eco_trial.toml``): base layers, pins and outline
kept, and TopMetal1, TopVia1, Metal5 and Via4 unchanged. A functional ECO
also needs its specification change, its RTL, and its own configuration whose
``files.synth`` holds the changed function.

A spare flip-flop used by an ECO must be clocked from a leaf net of the clock
gate of the register that it runs beside, the nearest leaf whose wiring stays
on Metal1 to Metal4. It is on no scan chain unless the patch stitches it, and
its faults are then untested (``doc/weaknesses.rst``).

Self-test
---------

``make eco-metal-selftest`` runs the ``edit`` session on six bad patches in
``tests/cases/`` and expects each to stop with its own failure:

* a spare connected that the patch did not take (``eco_bad_untaken.patch``)
* a net with Metal5 wiring (``eco_bad_metal5.patch``)
* an unknown edit (``eco_bad_syntax.patch``)
* a clock leaf connected to a taken spare gate's input
  (``eco_bad_clock_gate.patch``)
* a clock leaf connected to a design flip-flop's clock pin
  (``eco_bad_clock_design.patch``)
* a taken spare flip-flop's clock pin connected to a signal net
  (``eco_bad_clock_signal.patch``)

The ``route`` session's checks (routing violations, antenna faults, held
wiring changed) have no self-test of their own; the first route session of the
trial, before spares with blocked pins were passed over, ended with two Metal2
shorts at a spare's output pin, which is the failure that the violation check
is for, but that session crashed before the check ran.

Gain hold on release 1.5's base
-------------------------------

The gain hold, bit 2 of ``MODE`` (:doc:`interface`, :doc:`specification`), is
in the RTL of release 1.6 and in the base layers of its new layout. This
section describes its form as a metal-only ECO on each grade's release 1.5
base. It runs at commit ff36c6e, whose working tree is release 1.5's; its
patches, edits and configurations stay in ``eco/`` and ``signoff/``, outside
``make signoff`` and CI.

Sources and base
~~~~~~~~~~~~~~~~

At that commit, release 1.5's RTL, model and benches, and the flow stages that
build the base, are in the working tree unchanged, so ``make`` builds each grade's
release 1.5 base, and ``make base-checksums`` holds it to
``runs/release_1.5_125mhz.sha256`` or ``runs/release_1.5_7p2.sha256``
(``GRADE=7p2``). The change of function lives in three patches,
``eco/gain_hold_rtl.patch``, ``eco/gain_hold_model.patch`` and
``eco/gain_hold_bench.patch``. ``make gain-hold-sources`` applies them to a
copy under ``build/gain_hold``, and ``make gain-hold-synth`` synthesizes the
copy with the flow's settings. The edits by name are one file per grade,
``eco/gain_hold_edits_125mhz.patch`` and ``eco/gain_hold_edits_7p2.patch``,
with a comment above each group of edits.

``make gain-hold-signoff`` checks the base, runs the three sessions of the
stage with the grade's edits, and signs the result off with the grade's own
configuration (``signoff/condor_ce_gain_hold.toml`` or
``signoff/condor_ce_7p2_gain_hold.toml``). Each configuration takes the
grade's locked limits, the patched copy as the design and its synthesis as
the reference of ``equiv``. Its ``[frozen]`` compares the result with that
grade's release 1.5 ``final.odb``, keeping the base layers, the pins and the
outline, with TopMetal1, TopVia1, Metal5 and Via4 unchanged.

In the RTL, the register file holds bit 2 in its shadow and active sets. The
symbol's bit is taken from the active set at the subband's launch into stage
1, as the freeze is, and carried through ``hold_s1`` to ``hold_s4`` beside the
freeze under the aligner's stage clock gates. At the gain lane, the decision
that enters stage 5 is cleared to 0 while the hold is set. A zero decision
gives a delta of exactly 0 with either rounding offset, so the gain keeps its
value.

Derivation of the edits
~~~~~~~~~~~~~~~~~~~~~~~

The edits were derived by comparing the synthesis of the patched copy with
the base netlist of each grade. The difference is the six new registers
(shadow, active and ``hold_s1`` to ``hold_s4``) with their fan-in, the
read-back of bit 2 at ``MODE``, and the clear of the gain lane's decision.
Before an edit was written, the pins of each net that it touches were counted
and the net's wiring layers were read from the base database, because the
stage stops on a changed net with wiring on Metal5 or above. The following
nets have Metal5 wiring and were avoided:

* the stage-4 input nets of the gain lane, so the clear sits on the five
  decision bits that enter stage 5
* a reset buffer net, so each new flop with a reset takes another net of the
  same reset
* a leaf of the commit gate's clock net, so the active bit takes another
  leaf of that gate
* in the 7.2 ns grade, the ``MODE`` address decode net, so the read-back
  rebuilds it from the inputs of the gate that drives it

The clear point was chosen by its load. Clearing the gain's delta, as the
freeze does, puts the hold on 42 pins at 125 MHz, more than one buffer can
drive within the fanout limit of 8. Clearing the decision that enters stage 5
takes one ``nand2_1`` with the inverted hold and one ``inv_1`` per bit, so the
inverted hold drives five pins.

Each new flip-flop is clocked from a leaf of the gated clock net of the
register that it runs beside (the mode write gate for the shadow bit, the
commit gate for the active bit, the aligner's stage 1 to 4 gates for
``hold_s1`` to ``hold_s4``). The shadow and active bits are reset from the
core pipeline reset, as the registers of their sets are, and the stage flops
have no reset, as the freeze has none. Every new flop keeps its scan enable
and scan input on their low ties, so that it is on no chain.

The read-back differs by grade. At 125 MHz an ``a21oi_1`` and an ``inv_1``
add the shadow bit, gated by the ``MODE`` decode net, to the input of the
read data register's bit 2. At 7.2 ns, where part of that decode has Metal5
wiring, a ``nand2_1`` rebuilds that part from the inputs of its gate, a
``nor2_1`` completes the decode, and a ``mux2_1`` selects the shadow bit at
``MODE`` ahead of the buffer of the read data's bit 2.

Spare survey
~~~~~~~~~~~~

Each ``take`` names the place of a spare that has room at its pins. Spares
whose signal pins lie within 0.2 um of another net's Metal1 or Metal2 wiring
were passed over, which leaves out about half of the spare flip-flops and
muxes. The survey counts the router's patch rectangles of that wiring, and it
widens the wiring of a net with a non-default rule by the rule's extra
spacing, since a new via beside a clock wire must keep the clock's spacing.
The spare taken can then lie farther from its clock leaf or its loads than the
nearest one (``doc/weaknesses.rst``). The clear takes a ``nand2_1`` and an
``inv_1`` per bit rather than a ``mux2_1``, because only two muxes near the
gain lane had room at their pins.

Routing
~~~~~~~

The ``route`` session holds every other net as fixed wiring. The held copy
must include the router's patch rectangles, which the wire path iterator of
the database leaves out, so the stage reads them from the base's DEF
(``flow/def_patches.py``). Without them the first complete sign-off of the
7.2 ns ECO found ten Metal2 spacing violations and one Metal3 short between
new wires and held patches, which the route session had not seen.

A tie net that loses a spare's input is routed again, and alone it could not
reach its remaining pins past the held tie wiring of its neighbours in the
cluster. Every tie net of a cluster that gave a spare is therefore routed
again with the changed nets. Where the held wiring of one net leaves no via
to a changed pin, the patch names that net with ``reroute``: it keeps its pins
and is routed again with the changed nets. The 125 MHz edits reroute
``net6563`` beside the D pin of ``decision_q[4]`` at stage 5, and the 7.2 ns
edits reroute ``_03408_`` beside the output of the tie ``tie_low_0285``.

The antenna check of the route session failed twice during the derivation, on
the input of a spare flip-flop at the end of a long Metal3 run: at 125 MHz
``hold_s4`` at 750 um from ``hold_s3`` (cumulative ratio 446 against 200),
which then moved to cluster 12, and at 7.2 ns ``hold_s1`` at 490 um from the
active bit (222 against 200), where a spare ``buf_4`` in cluster 25 now splits
the net.

Clock connections
~~~~~~~~~~~~~~~~~

The stage lets a clock net take a taken spare flip-flop's clock pin and
nothing else, and it fails a taken spare flip-flop's clock pin that joins a
signal net. The three clock cases of the self-test show each failing. In the
``edit`` session the stage measures each clock leaf that takes a spare
flip-flop, before routing, with the leaf's wiring estimated from placement.
It prints the insertion and slew of the spare's clock pin and of the leaf's
other sinks at the slow corner, next to the leaf's figures on sign-off's
parasitics before the edit, and writes them to
``reports/eco_clock_leaves.rpt``. A spare with an estimated insertion over
2.60 ns stops the stage. These figures serve the choice of leaf. The
insertion and slew of the result are those of the reports on the ECO layout.

Reports of the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``edit`` session writes ``used_spares.txt`` in the ECO folder, one taken
spare a line (alias, instance, master). The insertion, macro path, scan chain,
scan-shift, cell class and spare reports read it through ``USED_SPARES`` and
take the used spares as a third class beside the design's cells and the free
spares. ``REPORT_ODB`` points the insertion, cell class and spare reports at
the ECO's database. A used spare
flip-flop must keep its scan pins on the low ties, and a spare that is
connected but not named in the list fails as a spare on a signal.

.. list-table:: Spares used
   :header-rows: 1

   * - Grade
     - Flip-flops
     - Gates
     - Clusters (cells)
   * - 125 MHz
     - 6 ``sdfrbpq_1``
     - 13: 5 ``nand2_1``, 7 ``inv_1``, ``a21oi_1``
     - 10 (2), 11 (1), 12 (4), 19 (4), 20 (2), 21 (2), 23 (1), 24 (1), 31 (2)
   * - 7.2 ns
     - 6 ``sdfrbpq_1``
     - 15: 6 ``nand2_1``, 6 ``inv_1``, ``nor2_1``, ``mux2_1``, ``buf_4``
     - 2 (2), 4 (2), 12 (2), 17 (1), 20 (4), 21 (4), 23 (3), 24 (1), 25 (1),
       41 (1)

The distances, clock-pin figures and timing of the result are in
``runs/gain_hold.rst``.
