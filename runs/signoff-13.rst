.. ---------------------------------------------------------------------------
.. signoff-13.rst
.. make signoff on the repaired RTL, in progress at landing
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-13: ``make signoff`` on the repaired RTL
==========================================================================

Run signoff-13 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone at commit 4d22bf7, with ``build/`` a link to an
empty folder in /var/cache. Its RTL holds every repair of *sublette-tso
design review*, section 2, and its tree stage finds scan inputs by object
(run signoff-12). The make was still running when this record was written,
so no whole ``signoff`` run has judged it yet.

Stage times
===========

======================================= ========= ===========================
Stage                                   Ended     Notes
======================================= ========= ===========================
start                                   17:38
synthesis, floorplan, scan, grid        17:40     beside a CI run
placement                               17:57
clock tree and its repair               18:20
global routing with repair              18:42
detailed routing                        19:40     54 min on 12 threads;
                                                  32,293, 5,503, 4,174, 110,
                                                  5 and 0 violations;
                                                  peak 40.4 GB
extraction and the swap stage           20:02     20 min
ECO                                     20:18     5 clock nets, 2 data
                                                  nets, 59 nets changed
ECO's routing and report                20:45     448, 21, 24, 0 violations
======================================= ========= ===========================

Figures
=======

The flow's own figures, with placement parasitics up to global routing and
the ECO's extraction after detailed routing, are listed below. Setup is at
SS and hold the worse of SS and FF.

=================================== ========================= ======================
Stage                               Setup                     Hold
=================================== ========================= ======================
placement, after repair             +1.36 ps, TNS 0           +14.41 ps
tree, after repair                  -15.13 ps, TNS -0.02 ns   -4.63 ps
global routing, after repair        -21.19 ps, TNS -0.15 ns   +10.01 ps
routed, extracted, before the ECO   -14.19 ps, TNS -0.26 ns   -5.44 ps
after the swap stage                +0.18 ps, TNS 0           +0.09 ps
ECO, after legalisation, estimate   -3.62 ps, one endpoint    +2.16 ps
ECO, routed and extracted           -3.72 ps, one endpoint    -3.25 ps, TNS -5.7 ps
=================================== ========================= ======================

At global routing every failing setup path ran from ``u_realign.line_data``
into ``u_csum.vector``, the class that the timing ECO has mended in earlier
runs, and none ran through the repaired logic.

Clock net behind the staging write gate
=======================================

The routed database has one clock net far over every limit. The level-3
buffer ``clkbuf_3_5__f_u_stage.u_write_gate.gated_clk`` stands at
(98.8, 151.9) um, in the channel between the staging macros, and drives 14
leaf buffers and the tree stage's split buffer ``clkslew_buf_0`` about
60 um away in the band, at x = 128 to 162 um and y = 99 to 116 um. Their
inputs read 259 to 311 ps at SS and about the same at FF, so the wire, not
the corner, sets the slew::

  clkslew_buf_0/A                       150.00  311.25 -161.25 (VIOLATED)
  clkbuf_leaf_18_u_stage.u_write_gate.gated_clk/A  150.00  309.76 -159.76 (VIOLATED)

The tree stage's split judged the net in the placement estimate, in which it
was under its 75 ps aim. The slowest branch gives ``core_clk`` a spread of
182.3 ps at SS (mean 415.9 ps, max 536.5 ps) before the ECO, and
``cfg_clk`` is 50.6 ps later than ``core_clk`` at SS before its trim. The
timing ECO repeats clock nets over 110 ps at SS on the extracted wires.

The swap stage sped up 22 drivers for transition and 287 cells for setup
and slowed 41 for hold, with no new wire, and could not mend this net,
whose driver is already a ``BUFx16f``. The ECO then put a repeater on it::

  slew left: net clknet_3_5__leaf_u_stage.u_write_gate.gated_clk, BUFx16f_ASAP7_75t_SL
    clkrep_0 at (130.6, 116.4) before 14 pins 84.1 um from clkbuf_3_5__f_u_stage.u_write_gate.gated_clk

and four other clock nets (the ``core_clk`` port net, a delay net of the
root, and branches behind ``u_hdr_store.read_clk`` and
``u_rebuild.header_clk``) and two data nets. In its estimate the spread of
``core_clk`` fell to 129.2 ps at SS (mean 404.0 ps), and ``cfg_clk`` came to
11.5 ps after ``core_clk`` at SS and 28.4 ps before it at FF, before its
routing and the later stages.

The ECO's 59 nets routed clean among the others' wires (448, 21, 24 and 0
violations). Its report on the routed database, with the flow's
extraction, reads setup -3.72 ps at one endpoint and hold -3.25 ps (TNS
-5.70 ps, the functional and shift modes alike), a ``core_clk`` spread of
143.6 ps at SS (mean 402.1 ps), and ``cfg_clk`` 32.8 ps after ``core_clk``
at SS and 7.5 ps before it at FF. The ECO's trim of ``cfg_clk`` was made
before the repeaters' routing moved ``core_clk``'s mean arrival, and 32.8 ps
is over the specification's 30 ps.

What was not done
=================

The landing came while the make was in the swaps after the ECO. The hold
stage's two rounds, the final database, the whole ``signoff`` run, the own
checks, B0 and the views have not run on this RTL. The make can be taken
up in the same build folder at the same commit, since every finished stage
is kept by its content stamp. The ``cfg_clk`` gap at SS and the remaining
setup and hold misses are for the later stages and, if they remain, for a
second trim of ``cfg_clk`` after the ECO's routing.
