.. ---------------------------------------------------------------------------
.. signoff-13.rst
.. make signoff on the repaired RTL, A0 signed off
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-13: ``make signoff`` on the repaired RTL
==========================================================================

Run signoff-13 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone at commit 4d22bf7, with ``build/`` a link to an
empty folder in /var/cache. Its RTL holds every repair of *sublette-tso
design review*, section 2, and its tree stage finds scan inputs by object
(run signoff-12). A session's end stopped the make in the swaps after the
timing ECO. It was taken up in the same folder: the swaps at the same
commit, then ``make signoff`` at commit ab026f1, which changes only the
hold stage's script (``flow/eco_hold.tcl``, below), so every earlier stage
kept its content stamp and was not run again. The ``signoff`` run of that
make failed on one item alone, the pending row of A0's slack, which nothing
failed under; commit 39d99f2 removes the row, and ``signoff run
signoff/tso.toml --record -j 6`` on the same final database ended
SIGNOFF PASS.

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
(session ended in the swaps; taken up)  21:27
swaps after the ECO                     21:48     4 cells sped up for setup,
                                                  4 slowed for hold
hold stage, first round, at ab026f1     22:37     one clock sink moved, six
                                                  cfg_clk chain buffers
                                                  swapped, 9 delay cells,
                                                  20 nets
its routing, report and swaps           23:21     126, 1, 1, 0 violations;
                                                  no swap
hold stage, second round                23:41     3 delay cells, 6 nets
its routing, report and swaps           00:22     65, 9, 6, 0 violations;
                                                  no swap
final database and GDS                  00:24
``signoff`` run                         00:41     SIGNOFF FAIL on the
                                                  pending row alone
own checks and gate simulations         00:47     all passed
B0                                      00:54     stopped, see below
views of A0                             01:06     passed
``signoff`` again at 39d99f2            01:26     SIGNOFF PASS, on 6 jobs
======================================= ========= ===========================

The final database came at 00:24, 6 h 46 min after the start, across the
pause between two sessions and a first start of the hold stage at commit
84031b7 that was stopped after 20 minutes to add the clock-sink repair.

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
after the swaps                     +0.98 ps, TNS 0           +1.49 ps
hold round 1, routed and extracted  +1.07 ps, TNS 0           +2.80 ps
hold round 2, routed and extracted  +1.07 ps, TNS 0           +3.14 ps
sign-off (the command)              +1.073 ps                 +3.138 ps, FF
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

cfg_clk's balance after the ECO
===============================

The ECO trims ``cfg_clk``'s delay chain with the extracted wires before
it places the clock repeaters. It took one chain buffer out, which its
estimate valued at 51 ps at SS; routed, the chain's merged head net and
the repeaters left ``cfg_clk`` 32.7 ps after ``core_clk`` at SS and 7.5 ps
before it at FF, and a buffer more or less (about 24 ps, with a routing
of its own) is too coarse to centre a gap whose two corners lie 40 ps
apart. A probe on the routed ECO database found that a flavour swap of a
chain buffer, which keeps every wire and so is timed exactly on the
extracted wires, moves ``cfg_clk`` by 6.2 ps at SS and 2.4 ps at FF at
the chain's head and by 2.9 and 0.9 ps further down. The hold stage now
swaps the chain's buffers one at a time from the port while each swap
lowers the largest of the corners' gaps (commit 84031b7). In the first
round::

  cfg_clk flavours: cfg_clk later than core_clk by   32.7 ps at SS    9.3 ps at TT   -7.5 ps at FF
  cfg_clk flavours: cfg_clk_delay_15 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL:   26.5 ps at SS    5.1 ps at TT   -9.9 ps at FF
  ...
  cfg_clk flavours: cfg_clk_delay_10 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL:   11.7 ps at SS   -3.8 ps at TT  -14.6 ps at FF
  cfg_clk flavours: cfg_clk_delay_9 to BUFx2_ASAP7_75t_SL undone:    8.7 ps at SS   -5.5 ps at TT  -15.5 ps at FF
  cfg_clk flavours: 6 chain buffers swapped, larger gap 14.6 ps (aim 10.0)

The second round tried one swap back to L and undid it. On the final
database the own check reads ``cfg_clk`` 9.3 ps after ``core_clk`` at SS
and 17.0 ps before it at FF, and the command's clock figures read mean
arrivals of 402.1 and 413.8 ps at SS and 259.7 and 245.0 ps at FF.

A clock sink on a third-level net
=================================

The swaps after the ECO reported one clock sink over the command's
clock-pin limit of 60 ps at TT that no swap could mend::

  slew left: u_hdr_store.hs_rd_data[402]$_DFF_P_/CLK 67.8 ps at tt (limit 60): driver
    clkbuf_3_1_0_u_hdr_store.read_clk (BUFx12f_ASAP7_75t_SL) has no faster flavour

The tree had put this register on the net of a third-level buffer, which
also drives six leaf buffers and a split buffer up to 66 um away, where
every other register of that tree hangs from a leaf buffer. Commit ab026f1
makes the hold stage load TT as well and move a sink over 55 ps at TT
behind the nearest clock buffer on its net, or give it a repeater where
its net drives sinks alone; both nets are routed again with the stage's
other changes::

  clock sink: u_hdr_store.hs_rd_data\[402\]$_DFF_P_/CLK 67.8 ps at TT on
    clknet_3_1_0_u_hdr_store.read_clk, moved behind clkbuf_leaf_27_u_hdr_store.read_clk (23.6 um away)

After the first round's routing the swaps found no sink over 60 ps at TT.
The command's clocks class then read the worst clock pin at 42.9 ps at TT
(``u_stage.forward_data[383]``), with its own extraction. The command was
not run on a database without the move, so whether its extraction would
have put that sink over 60 ps is not known.

Hold stage
==========

The first round put delay cells before two scan inputs and seven
endpoints within 3 ps of hold (``u_host_rx.port_count[1]`` and ``[5]``,
four write-data pins of ``u_stage.u_bank0_low``'s macro and
``u_rebuild.header_front[140]``), and its 20 nets (with the moved sink's
two) routed clean. Its extraction read setup +1.07 ps and hold +2.80 ps,
so the second round put three delay cells on write-data pins of the same
macro and read +1.07 and +3.14 ps after its routing. Neither round's swaps
changed a cell.

A0's sign-off
=============

The make's ``signoff`` run on the final database failed one item::

  FAIL  slack        42 of 43 items passed, 253 s
          fail pending/*: nothing fails under the pending row tso:slack: remove the row

With the row removed, the same database::

  PASS  slack        42 of 42 items passed, 445 s
  PASS  clocks       16 of 16 items passed, 1315 s
  PASS  electrical   13 of 13 items passed, 442 s
  PASS  drc          3 of 3 items passed, 1898 s
  SIGNOFF PASS tso: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================== ==========================================
Figure                              Run signoff-13, the command on A0
=================================== ==========================================
Setup at SS                         +1.073 ps, ``u_ingest.send_hdr_len[5]``
                                    into ``u_ingest.partial[6]``
Hold at FF, both modes              +3.138 ps, ``u_hdr_store.hs_rd_data[10]``
                                    into ``u_rebuild.header_front[10]``
Worst pin transition, SS/TT/FF      146.7/138.5/140.1 ps, none over 150 ps
Clock pins at TT                    worst 42.9 ps against 60 ps
Port registers against their mean   30.7 ps at SS for ``core_clk`` (limit
                                    47.2 ps)
Clock skew (the command's figure)   127.6 ps
IR drop, VDD/VSS                    1.51/0.73%
Power                               104.36 mW (workload, TT)
Cell area                           12,392 um2
Cells after synthesis               67,745
Router and DRC                      0 violations, no judged DRC marker
=================================== ==========================================

The lock class is not applicable in the build clone, which has no locked
limits beside it; the limits read are the committed copy in ``signoff/``.
The mutants class reports the same three survivors as ``make function``.

Own checks and gate simulations
===============================

All passed on the final database (``build/checks.log``, ``build/gate.log``)::

  utilisation: PASS utilisation 53.16%, aspect 1.3001
  slvt: PASS SLVT 6.89% of 85235 cells, limit 28.0%
  clocks: PASS cfg_clk mean 9.3 ps from core_clk at ss, -17.0 ps at ff, SRAM leads within bounds (core_clk 413.1 ps, cfg_clk 422.4 ps mean at ss, extracted)
  slew: PASS 718 signal nets between 110 and 150 ps, worst 146.7 ps, extracted, clock nets worst 104.2 ps
  hold_area: PASS hold buffers 2.59% of cell area (3168, 320.6 um2), limit 8.0%
  port_gates: PASS 1448 port-path registers, none behind a clock gate
  scan-shift: PASS 8 chains in 4 runs, 2242 bits checked, 0 mismatches
  four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset

The views of A0 were written and read back (``views: PASS a0, 11 views
read back``), and the views' self-test failed all six bad views, as it
must.

B0 not built
============

B0's first stage reads A0's sign-off extraction from the command's output
folder. The second ``signoff`` run on A0 was started in that same folder
while the make was in B0's first stage, and a run empties its folder, so
B0's swap stage stopped::

  Error: eco_swap.tcl, 178 cannot read file .../build/signoff/tso/parasitics/SS.spef.

B0's ``signoff`` run, own checks and gate simulations then failed for
want of its database, and its views were not written. B0 was started
again in the same folder once A0's second run had ended; its result is
not part of this record.

The layout picture is runs/signoff-13.png (``make picture
PICTURE_DB=build/tso/final.odb``).
