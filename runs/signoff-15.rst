.. ---------------------------------------------------------------------------
.. signoff-15.rst
.. make signoff on the mended RTL, A0 signed off
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-15: ``make signoff`` on the mended RTL
==========================================================================

Run signoff-15 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` from an empty folder in a fresh clone at commit 3a9e8bd, the RTL
mended for the faults P9 and P10 of the design review, section 3, with the
two fixes of run signoff-14 (signoff-14.rst). It started at 03:53 and ran
through the timing ECO and its swaps. There the ECO's report showed a data
net over the transition limit that the ECO had skipped, so the make was
stopped at 07:39 and started again in the same folder at commit cce46c2,
which mends that rule. By their content stamps every stage up to detailed
routing kept its result, and the make went on from the extraction of the
routed database. A session's end stopped that make during the swap stage.
The next session took it up in the same folder at commit f61e310, whose
changes after cce46c2 are records only, so the make went on from the
extraction again. It built the final database, and its ``signoff`` run
ended SIGNOFF PASS with 27 classes passed. Every own check and both gate
simulations passed on that database.

Stage times
===========

Times are of the session that finished the run. Stages up to detailed
routing are of the first session (03:53 to 06:14, see below).

======================================= ========= ===========================
Stage                                   Ended     Notes
======================================= ========= ===========================
make taken up at commit f61e310         08:03     from the extraction
extraction and the swap stage           08:35     65 drivers sped up for
                                                  transition, 427 cells for
                                                  setup, 46 slowed for hold
ECO, placed                             08:48     5 clock nets and 25 data
                                                  nets, 75 nets changed
ECO's routing and report                09:14     1,068, 51, 20 and 0
                                                  violations
swaps after the ECO                     09:37     no swap
hold stage, first round                 10:53     3 clock sinks mended, one
                                                  cfg_clk chain buffer
                                                  swapped, one delay cell,
                                                  4 nets; 25 and 0
                                                  violations; no swap
hold stage, second round                11:46     no change
final database and GDS                  11:46
``signoff`` run                         12:08     SIGNOFF PASS, 27 classes
own checks and gate simulations         12:16     all passed
======================================= ========= ===========================

Figures
=======

The figures are the flow's own at each stage: placement parasitics up to
global routing, then the extraction of the routed database that the timing
ECO reads, with SS and FF loaded. Cell area is OpenROAD's design area less
the ten macros (18,801 um2).

=================================== ============ ========= ========= ==========
Stage (finished at)                 Setup at SS  TNS       Hold      Cell area
=================================== ============ ========= ========= ==========
synthesis (03:55)                   70,445 cells none      none      none
placement, after repair (04:12)     +6.43 ps     0.00 ns   +14.66 ps 12,038 um2
tree, after repair (04:30)          +1.88 ps     0.00 ns   -8.05 ps  12,877 um2
global route, after repair (05:08)  -45.05 ps    -0.25 ns  +2.57 ps  13,095 um2
detailed route, extracted (06:14)   -60.40 ps    -0.77 ns  -9.60 ps  not read
threshold-voltage swaps (08:35)     +1.88 ps     0.00 ns   -3.71 ps  not read
ECO, after legalisation, estimate   +3.66 ps     0.00 ns   +2.27 ps  not read
ECO, routed and extracted (09:14)   +3.78 ps     0.00 ns   +2.32 ps  not read
swaps after the ECO (09:37)         +3.78 ps     0.00 ns   +2.32 ps  not read
hold round 1, routed (10:53)        +3.78 ps     0.00 ns   +3.14 ps  not read
hold round 2 (11:46)                +3.78 ps     0.00 ns   +3.14 ps  not read
sign-off, the command (12:08)       +3.784 ps    none      +3.126 ps 12,913 um2
=================================== ============ ========= ========= ==========

The stages from the swaps on are of commit f61e310, whose flow is that of
commit cce46c2. In the first session, at commit 3a9e8bd, the swaps, the
ECO and its swaps gave the same slacks (+1.88 ps and -3.71 ps; +3.78 ps
and +2.32 ps). The flow's hold is the worse of the two modes' at SS and
FF; the command's is at FF in both modes. The command's cell area is its
own figure (``cell_area_um2``).

Detailed routing took 61 minutes on 12 threads and ended with 0
violations. Run signoff-13 read -14.19 ps of setup and -5.44 ps of hold at
the same extraction, on the RTL before the mend.

Routed setup
============

Every setup miss of the routed database ended in the checksum unit's first
adder stage, from the realigner's line register. The worst path::

  Startpoint: u_realign.line_data[51]$_DFF_P_
  Endpoint: u_csum.vector[0][12]$_DFFE_PP_
                        449.5  449.5   clock network delay (propagated)
       0.7   33.9  110.6  624.6 v hold40746/Y (HB4xp67_ASAP7_75t_R)
       28.4  96.6   48.8  673.4 v place27836/Y (BUFx3_ASAP7_75t_L)
                        395.1 1338.1   clock network delay (propagated)
                              -60.4   slack (VIOLATED)

The line register's clock arrives 54 ps after the checksum register's, and
a hold repair had put a 110 ps delay cell on the register's output, ahead
of the buffer that drives its loads. Which hold path asked for it was not
read. The swap stage mended every setup miss by threshold-voltage swaps on
the routed database (+1.88 ps), with no new wire.

Transition and the ECO's repeater rule
======================================

At commit 3a9e8bd the ECO routed its 73 changed nets with 0 violations,
but its report after the swaps still read three pins over the limit of
150 ps at SS::

  place28415/A                          150.00  212.35  -62.35 (VIOLATED)

The three pins are one net, driven by the scan flop
``u_hdr_store.hs_rd_data[534]`` with its loads 18.3 um away. The ECO's
repeater rule skipped it as too near its loads, and the stronger-driver rule
as no buffer, since the flow keeps the scan flops' other sizes out. Commit
cce46c2 gives such a net a repeater beside its driver. At that commit the
ECO put one there::

  slew left: net _004123_, BUFx4f_ASAP7_75t_R slewrep_2 at (125.7, 48.9) before 2 pins
    18.3 um from u_hdr_store.hs_rd_data\[534\]$_DFF_P_ (SDFHx1_ASAP7_75t_SL)

with 20 other repeaters, three stronger drivers on nets whose way runs
over macros, and five clock nets, 75 nets in all. Its estimate after
legalisation still read the staging macros' ``addr_in[2]`` pins at 187
and 182 ps at SS. After routing, the swap stage's report on the ECO's own
extraction read no pin over 150 ps at SS, TT or FF and no clock-net pin
over 110 ps at SS, and the command's electrical class later agreed
(below).

Clock sinks and cfg_clk in the hold stage
=========================================

The swaps after the ECO listed three clock pins over the command's 60 ps
at TT, on one leaf net of the staging buffer's bank 0::

  slew left: u_stage.bank0_data[374]$_DFF_P_/CLK 73.2 ps at tt (limit 60):
    driver clkbuf_leaf_31_u_stage.bank0_clk (BUFx8_ASAP7_75t_SL) has no faster flavour

The hold stage's first round mended them as it did in run signoff-13::

  clock sink: u_stage.bank0_data\[374\]$_DFF_P_/CLK 73.2 ps at TT on clknet_leaf_31_u_stage.bank0_clk, 1 repeater placed
  clock sink: u_stage.bank0_data\[329\]$_DFF_P_/CLK 67.6 ps at TT on clknet_leaf_31_u_stage.bank0_clk, moved behind clkrep_5 (44.0 um away)
  clock sink: u_stage.bank0_data\[342\]$_DFF_P_/CLK 66.9 ps at TT on clknet_leaf_31_u_stage.bank0_clk, moved behind clkrep_5 (38.9 um away)

It swapped one buffer of ``cfg_clk``'s delay chain and put one delay cell
on the one endpoint left within 3 ps of hold::

  cfg_clk flavours: cfg_clk later than core_clk by   19.4 ps at SS    0.7 ps at TT  -13.3 ps at FF
  cfg_clk flavours: cfg_clk_delay_15 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL:   13.2 ps at SS   -3.5 ps at TT  -15.7 ps at FF
  hold left: round 0, 1 delay cells placed, 0 endpoints still within 3 ps

Its four nets routed clean (25 and 0 violations), and its extraction read
no clock sink over 60 ps at TT. The second round changed nothing: its one
chain swap was undone, and no endpoint was within 3 ps.

Sign-off
========

``signoff`` on the final database (``make signoff``'s own run, 12 jobs)
ended::

  SIGNOFF PASS tso: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures, from the command's report:

* setup at SS +3.784 ps (``u_ingest.partial[33]`` to ``u_ingest.desc[39]``),
  hold at FF +3.126 ps (``host_tkeep[61]`` to ``u_host_rx.port_count[3]``),
  the same in the functional and shift modes; hold at SS +18.1 ps and at TT
  +10.3 ps;
* no pin over 150 ps at SS, TT or FF, worst 146.7 ps at SS
  (``_080951_/B``);
* worst register clock pin 42.9 ps at TT against 60 ps
  (``u_realign.accumulator[223]``), port-register skew of ``core_clk``
  27.8 ps at SS against 47.2 ps, clock skew 135.9 ps;
* IR drop 1.30% on VDD and 0.64% on VSS against 2%;
* power 105.5 mW on the workload at TT;
* 70,435 cells after synthesis by the command's count (65,074 logic cells,
  14,525 registers), 89,659 placed cells, cell area 12,913 um2;
* mutants 29 of 30 and 18 of 20, the same three survivors as in
  ``make function`` at commit 3a9e8bd; bench, coverage, equivalence,
  LVS, DRC and routing passed.

The run wrote A0's figures to ``runs/signoff.csv`` (``--record``).

Own checks and gate simulations
===============================

On the final database, with the command's extraction:

* utilisation 53.80%, aspect 1.3001;
* SLVT 6.29% of 89,659 cells (limit 28%);
* ``cfg_clk``'s mean arrival 11.1 ps after ``core_clk``'s at SS and 17.9 ps
  before it at FF (limit 30 ps); ``core_clk`` mean 432.7 ps at SS;
* 974 signal nets between 110 and 150 ps, worst 146.7 ps; clock nets worst
  106.8 ps at SS (limit 110 ps);
* hold buffers 2.35% of cell area (3,008 cells, 303.5 um2; limit 8%);
* 1,448 port-path registers, none behind a clock gate;
* scan shift: 8 chains in 4 runs, 2,317 bits checked, 0 mismatches;
* four-state reset simulation: 12 control outputs known in 73 samples from
  4 ``cfg_clk`` cycles into reset.

A0's views were made from the final database while B0 was being built,
in a folder of their own (``make views-a0 check-views views-selftest
VIEWS_REVISIONS=a0 VIEWS_DIR=... CHECK_OUT=...`` on 3 threads): the
check read back all 11 views (169 s), and each of the six faulty copies
failed.

The layout picture is signoff-15.png (``make picture
PICTURE_DB=build/tso/final.odb``).

B0
==

After the gate simulations the make went on to B0 (``make b0``, run b0-8) from A0's
final database and the ``signoff`` run's parasitics, at 12:16. The flow's
own figures, with B0's constraints (hold at 10 ps of uncertainty, a
transition limit of 110 ps, registers and clock tree frozen):

=================================== ============ ========= ================
Stage (finished at)                 Setup at SS  Hold      Pins over 110 ps
                                                           at SS
=================================== ============ ========= ================
A0's final database, before swaps   not read     not read  4,733
swaps on A0's database (12:37)      +3.78 ps     -1.77 ps  1,578
repair, after legalisation,         +4.05 ps     +2.24 ps  not read
estimate (12:43)
changed nets routed, extracted      +3.78 ps     -1.86 ps  61
(13:11)                                          TNS
                                                 -6.76 ps
swaps after routing (13:24)         +0.68 ps     +0.52 ps  34
=================================== ============ ========= ================

The swaps on A0's database sped up 934 drivers for transition and slowed
8 cells for hold. The repair added 1,322 cells and resized 34 (one resize
over 2 um was taken back to A0's cell), and legalisation moved 15 cells,
the largest by 1.080 um. Its 2,360 changed nets were routed among A0's
wires in 27 minutes (17,578, 980, 609, 7, 1, 1 and 0 violations). The
last swaps sped up 46 drivers for transition and 46 cells for setup. The
34 pins over 110 ps at SS in their last list of pins left (worst
``_080655_/A`` at 161.5 ps) have drivers with no faster flavour, or a
frozen register as driver. The counts of pins before that are the swap
stage's report of pins over 110 ps at SS. Run b0-6, on the RTL before the repairs, read -28.1 ps,
-3.1 ps and 447 pins (worst 216.4 ps) at sign-off.

B0's ``signoff`` run (``signoff run signoff/tso_b0.toml``, 12 jobs, ended
13:51) read setup at SS +0.684 ps and hold at FF +0.797 ps at 10 ps of
uncertainty in both modes, 34 pins over 110 ps at SS (20 at TT, 16 at FF,
worst ``_080655_/A`` at 161.5 ps), the worst clock pin 42.7 ps at TT, and
1,322 cells added, 958 resized and 15 moved on A0 (``frozen`` passed). It
ended SIGNOFF FAIL with 26 classes passed: ``slack`` failed only because
nothing failed under the pending row ``tso_b0:slack`` any more, and
``electrical`` stayed open under its pending row. The records' commit removes the slack row and gives the electrical row run b0-8's figure.
B0's own checks, gate simulations and views had not run when the
session's work was landed.
