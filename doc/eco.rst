Metal-only ECO stage
====================

From release 1.5 on, the base layers of both grades are frozen: a later change
of the function is made in the metal and via layers alone, with the spare
cells that the base layers hold (``doc/floorplan.rst``, section Spare cells).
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
       the spare's tie included, and joins ``NET``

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

A later ECO starts from release 1.5's layout of its grade, built from release
1.5's commit, and not from a base rebuilt by a later working tree.
``make eco-trial ECO_BASE_SHA256=FILE`` stops on a base whose ``final.def``,
``final.gds`` and ``final.v`` differ from the checksums in ``FILE``; release
1.5's checksums are in ``runs/release_1.5.rst``. The result is judged by
sign-off with a configuration of its own whose ``[frozen]`` names the base
database (``signoff/condor_ce_eco_trial.toml``): base layers, pins and outline
kept, and TopMetal1, TopVia1, Metal5 and Via4 unchanged. A functional ECO
also needs its specification change, its RTL, and its own configuration whose
``files.synth`` holds the changed function.

A spare flip-flop used by an ECO must be connected to the nearest leaf net of
its subtree's clock gate; it is on no scan chain unless the patch stitches
it, and its faults are then untested (``doc/weaknesses.rst``).

Self-test
---------

``make eco-metal-selftest`` runs the ``edit`` session on three bad patches
in ``tests/cases/`` and expects each to stop with its own failure: a spare
connected that the patch did not take (``eco_bad_untaken.patch``), a net with
Metal5 wiring (``eco_bad_metal5.patch``) and an unknown edit
(``eco_bad_syntax.patch``). The ``route`` session's checks (routing
violations, antenna faults, held wiring changed) have no self-test of their
own; the first route session of the trial, before spares with blocked pins
were passed over, ended with two Metal2 shorts at a spare's output pin, which
is the failure that the violation check is for, but that session crashed
before the check ran.
