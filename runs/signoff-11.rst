.. ---------------------------------------------------------------------------
.. signoff-11.rst
.. make signoff from an empty folder with clock nets within 110 ps
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-11: ``make signoff`` with clock nets within 110 ps
==========================================================================

Run signoff-11 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone at commit f43e74b, with ``build/`` a link to an
empty folder in /var/cache, on a new machine whose earlier build folders
were gone. Its timing ECO repeats clock nets down to the specification's
110 ps at SS (commits 6da55de to 7b1fae2, run signoff-10). Before the swap
stage began, the clone was pulled to commit df576fa, which changes only
that stage's script (below). The hold stage then stopped on an error of the
timer; commit 3d25628 changes only that stage's script, and the same make
was started again in the same folder, where the content stamps kept every
stage before it.

Stage times
===========

======================================= ========= ===========================
Stage                                   Ended     Notes
======================================= ========= ===========================
start                                   01:18
synthesis, floorplan, scan, grid        01:21
placement                               01:36
clock tree and its repair               01:51
global routing with repair              02:06
detailed routing                        02:57     51 min on 12 threads;
                                                  29,785, 5,092, 3,839, 86,
                                                  3, 3 and 0 violations;
                                                  peak 38.8 GB
extraction                              02:58
swap stage                              03:26     28 min
ECO                                     03:38
ECO's routing and report                04:02     643, 25, 12, 0 violations
swaps after the ECO                     04:20     18 min
hold stage, first start                 04:28     stopped, STA-2300
hold stage, again at commit 3d25628     05:17     six delay cells, 12 nets
its routing and report                  05:44     80 and 0 violations;
                                                  23 min to route
its swaps                               06:03
final database and GDS                  06:05
``signoff`` run                         06:22     996 s on 12 jobs
own checks                              06:25
gate simulations                        06:28     the make stopped here,
                                                  before B0
======================================= ========= ===========================

The routed database came 1 h 38 min after the start (2 h 14 min in run
signoff-10, on another machine). Detailed routing repeated runs signoff-8
and signoff-10 pass for pass.

Swap stage
==========

Commit df576fa stops the swap stage from reading the constraints and the
SPEF at three corners again after every round. A swap between two
flavours of one cell that the timer holds equivalent keeps the extracted
parasitics of the nets on it (on a routed test block, three such swaps gave
the same worst slack before and after the SPEF was read again, and all 534
flavour pairs of the libraries are equivalent to the timer). The first
round with swaps is timed both ways, and every later round reads again if
the two differ, or if a swap was not between equivalent cells, or if a
driver lost its parasitics.

On this run's routed database the first round was the transition pass's,
which sped up 29 drivers, five of them clock buffers, and the two ways
differed on hold::

   swap: worst slack after the first swaps, incremental -13.2773 / -8.6545 ps, SPEF read again -13.2773 / -9.9031 ps: they differ, every round reads the SPEF again

so the stage read again after every round, as before, and gave run
signoff-10's figures to the digit (29, 153 and 39 swaps; setup +0.08 ps
and hold -2.10 ps after them). A probe of the stage on the same database
with one more rule (a round that swaps a clock-net driver reads again, and
the comparison waits for a round with no such swap) gave the same swaps
and the same figures, timed incrementally after the transition pass, in
27 minutes on 3 threads against the stage's 28 on 12. That rule is not
committed yet: it changes the stage's script, and the content stamps would
run this run's swap stage and every later stage again. In the probe the
comparison fell on a transition round that swapped nothing, so it did not
test the incremental timing; the probe's matching final figures did. In
the stage after the ECO (04:02 to 04:20) the first round with swaps was
timed both ways and they agreed (+5.5990 / -1.0797 ps), so its later rounds
were timed incrementally.

ECO
===

The ECO repeated run signoff-10's try at commit 7b1fae2 line for line::

   cfg_clk balance: cfg_clk later than core_clk by   55.6 ps at SS    4.6 ps at FF, mean   30.1 ps
   cfg_clk balance: 1 buffers removed at 23.8 ps each
   ECO: 4 clock nets given a repeater or a stronger driver
   ECO: 8 data nets given a repeater or a stronger driver
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack max 5.98
   worst slack min 2.02
   ECO: 37 nets changed

Its routing took the 37 nets alone among the others' wires and ended clean
after 643, 25, 12 and 0 violations, with no antenna violation and 165,918
fillers. The ECO's own extraction of the routed result read::

   clock latency core_clk ss  mean  400.4 ps, min  314.6, max  470.1, spread 155.5
   clock latency core_clk ff  mean  257.1 ps, min  208.5, max  318.2, spread 109.7
   clock latency cfg_clk  ss  mean  424.0 ps, min  419.3, max  427.1, spread   7.8
   clock latency cfg_clk  ff  mean  244.4 ps, min  241.5, max  246.9, spread   5.4
   worst slack max 5.60
   worst slack min -1.08
   tns min -2.09

and in shift mode hold +3.20 ps. cfg_clk ends 23.6 ps later than core_clk
at SS and 12.7 ps earlier at FF by these means, within the 30 ps. The
ECO's estimate before routing had put the gap at +7.7 and -28.7 ps: routed,
cfg_clk arrived 15.1 ps later at SS and 16.6 ps later at FF than estimated,
while core_clk moved by under 1 ps. The one cfg_clk net that the ECO
changed is the trimmed chain's, so that net's estimate is the reasoned
cause; it was not read net by net.
The swaps after it found no pin over any aim: no pin over 150 ps at any
corner, no clock sink over 60 ps at TT and no clock-net pin over 110 ps at
SS. They slowed two cells for hold, which left the worst hold at -1.08 ps.

Hold stage
==========

The hold stage's first start stopped inside the timer, after it had put
four delay cells in front of host inputs' registers::

   [ERROR STA-2300] vertex hold_left_1/A level 161 != bfs level 162

The stage tries each delay cell in place and takes the trial cell out
again, and the timer's incremental update had left a vertex queued at a
level that had since changed. Run signoff-9 had made the same kind of edits
without it. Commit 3d25628 invalidates every delay after each of the
stage's edits, so each query times the block from scratch with the
extracted parasitics kept; the wrapper is the stage's own, so no earlier
stage's script changed. Started again, the stage placed six delay cells::

   hold left: u_host_rx.port_payload_len[15]$_DFF_P_/D BUFx2_ASAP7_75t_R before u_host_rx.port_payload_len[15]$_DFF_P_/D, hold -1.1 -> 29.1 ps, setup there 295.1 -> 240.7 ps
   hold left: u_host_rx.port_count[3]$_SDFF_PP1_/D ..., hold 2.0 -> 13.4 ps, setup there 67.4 -> 40.4 ps
   hold left: u_host_rx.port_payload_len[14]$_DFF_P_/D ..., hold 2.1 -> 22.7 ps
   hold left: u_host_rx.port_payload_len[5]$_DFF_P_/D ..., hold 2.2 -> 27.9 ps
   hold left: u_host_rx.port_count[4]$_SDFF_PP1_/D BUFx2_ASAP7_75t_R before _106136_/A, hold 2.6 -> 4.5 ps, setup there 186.5 -> 156.4 ps
   hold left: u_host_rx.port_payload_len[12]$_DFF_P_/D ..., hold 2.8 -> 25.1 ps
   eco_hold: 0 delay cells on scan inputs, 6 in functional mode
   worst slack max 5.60
   worst slack min 3.20
   eco_hold: 12 nets changed

The first four are the cells of the stopped start, with the same figures.

The router took the 12 nets alone among the others' wires and ended clean
after 80 and 0 violations. But the stage's extraction of the routed result
read::

   ECO after, func:
   worst slack max 5.60
   worst slack min -8.53
   tns min -8.53
   ECO after, shift:
   worst slack min -0.40

The one miss in functional mode is the input ``host_tuser_payload_len[10]``
into ``u_host_rx.port_payload_len[10]``, through ``hold31263`` and
``wire4193``, whose register the stage had not touched: before the stage
its hold was 3 ps or more, since the stage lists every endpoint under 3 ps,
so routing the 12 nets next to it took about 11.6 ps of its hold, as the
ECO's routing had taken up to 6.6 ps from the same inputs in run
signoff-8. The last swap stage slowed ``hold31263`` from SL to L to R and
``wire4193`` from L to R, which brought it to -2.32 ps (shift mode
+3.20 ps), and could do no more with swaps.

A0's sign-off
=============

The final database was written at 06:05, and the whole ``signoff`` run on
it took 996 seconds on 12 jobs::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        40 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL tso (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
           fail hold/func/FF: -0.001343 ns (at least 0), host_tuser_payload_len[10] to u_host_rx.port_payload_len[10]$_DFF_P_/D; 1 of 30177 endpoints miss, by 0.001343 ns in all
           fail hold/shift/FF: -0.001343 ns (at least 0), host_tuser_payload_len[10] to u_host_rx.port_payload_len[10]$_DFF_P_/D; 1 of 30177 endpoints miss, by 0.001343 ns in all

The ``lock`` class is not applicable in the build clone, which has no
locked limits beside it to compare; the limits that the run reads are the
committed copy in ``signoff/``. The table sets the command's figures
against run signoff-9, whose database has the tree of run signoff-8.

================================ ================ ================
Figure                           signoff-9        signoff-11
================================ ================ ================
Setup at SS                      +0.019 ps        +5.599 ps
Hold at FF, both modes           +3.221 ps        -1.343 ps, one
                                                  endpoint
Worst pin transition, SS/TT/FF   not read/148.8   146.7/140.1/142.9
                                 ps at FF         ps
IR drop, VDD/VSS                 1.483/0.727%     1.48/0.73%
Power                            102.66 mW        102.665 mW
Cell area                        11,949 um2       11,949 um2
================================ ================ ================

Every own check passed on the final database::

   utilisation: PASS utilisation 52.69%, aspect 1.3001
   slvt: PASS SLVT 5.82% of 81481 cells, limit 28.0%
   clocks: PASS cfg_clk mean 21.6 ps from core_clk at ss, -14.8 ps at ff, SRAM leads within bounds (core_clk 411.2 ps, cfg_clk 432.8 ps mean at ss, extracted)
   slew: PASS 722 signal nets between 110 and 150 ps, worst 146.7 ps, extracted, clock nets worst 107.4 ps
   hold_area: PASS hold buffers 2.36% of cell area (2787, 281.9 um2), limit 8.0%
   port_gates: PASS 1448 port-path registers, none behind a clock gate

and both gate simulations passed on its netlist::

   scan-shift: PASS 8 chains in 4 runs, 2234 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset

So A0 now meets the specification's clock-net limit (worst clock net
107.4 ps at SS, extracted) and gains 5.6 ps of setup, with cfg_clk within
the 30 ps of core_clk at both corners, and misses hold by 1.343 ps on one
input.

Second round of the hold stage
==============================

Commit e228464 adds a second round of the hold stage (``build/tso/hold2``)
between the first round's swaps and the final database, with the same
scripts. It puts a delay cell in front of every endpoint still under 3 ps,
here the one above, routes only its nets and swaps once more. Routing its
nets can again take hold from a neighbour, so it is not shown to converge;
with nothing under the margin it places and routes nothing. The same build
folder took it up at 06:19 (a second clone at commit e228464 beside the
first, with the content stamps keeping every stage before it), while the
first make ran A0's sign-off and own checks. The first make was stopped
after A0's own checks and gate simulations, before B0, since B0 is built
on A0's final database and that database misses hold.

The second round put one delay cell in front of the missing register and
changed two nets::

   hold left: u_host_rx.port_payload_len[10]$_DFF_P_/D BUFx2_ASAP7_75t_R before u_host_rx.port_payload_len[10]$_DFF_P_/D, hold -2.3 -> 35.0 ps, setup there 297.0 -> 232.1 ps
   eco_hold: 0 delay cells on scan inputs, 1 in functional mode
   eco_hold: 2 nets changed

Its router ended clean after 11, 1, 1 and 0 violations, and its extraction
of the routed result read, in the flow's own figures::

   ECO after, func:
   worst slack max 5.60
   worst slack min 3.20
   ECO after, shift:
   worst slack min 3.20

so this time the routing took no hold from a neighbour below the margin.
The round's routed database was written at 06:52; its swap stage was
running when this was recorded, and the session's end stops it. The
final database, A0's sign-off on it and B0 are still to run. If the build
folder survives, the same make at commit 0c134a4 or later goes on from the
round's swap stage.

Left open
=========

* A0 misses hold at FF by 1.343 ps on one input, so A0 is not signed off
  with the clock-net limit met. The second round of the hold stage read
  +3.20 ps of hold in both modes once routed, in the flow's extraction, but
  has not run through its swaps, the final database or sign-off. Whether a
  round's routing leaves its neighbours' hold intact is not shown in
  general: the first round's did not, the second's did here.
* B0 was not built in this run, and the views were not made.
* The run is not one ``make signoff`` at a single commit: the stages up to
  the ECO's swaps ran at commit df576fa (the routed database and the stages
  before it at f43e74b, whose inputs df576fa does not change) and the hold
  stage at commit 3d25628.
* The swap stage's rule for rounds that swap clock-net drivers (above) is
  not committed, and the stage's own comparison in run signoff-11's first
  swap stage fell back to reading after every round.
* The hold stage's wrapper times the block from scratch after each edit;
  its first round took 12 minutes, where the start that stopped had
  placed four of its six cells in 8, and the
  timer's error itself was not traced further than the message.
