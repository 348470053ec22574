.. ---------------------------------------------------------------------------
.. signoff-10.rst
.. make signoff from an empty folder, and A0's clock nets
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-10: ``make signoff`` from an empty folder, and A0's clock nets
==========================================================================

Run signoff-10 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone at commit c232e82, with ``build/`` a link to an
empty folder in /var/cache, on a new machine whose earlier build folders
were gone. It was meant to be issue 8's one whole run from a clean
checkout. It found that A0 misses the specification's clock-net limit, so
it was stopped after the ECO's routing and started again in the same
folder at commit 6da55de, whose ECO repeats clock nets down to that limit,
and then at commits 87bae76 and 7b1fae2, which mend that ECO's cfg_clk
trim and its estimate of the new clock nets. The run had not reached
sign-off when this was written.

Stage times
===========

The make started at 19:11 (UTC). Synthesis, floorplan, scan swap and
power grid took 3 minutes, placement 19, the tree 4 and its repair 20,
global routing with repair 19, and detailed routing 69 (seven passes:
29,785, 5,092, 3,839, 86, 3, 3 and 0 violations), so the routed database
was written at 21:25, 2 h 14 min after the start (3 h 37 min on run
signoff-8's machine). The swap stage took 56 minutes, the ECO 16, and the
ECO's routing, which waited 8 minutes for memory beside the probes below,
19 minutes.

Repeat of run signoff-8
=======================

Every stage repeated run signoff-8 as far as the ECO's routing, as the
fixed thread count should give. The swap stage read, before and after its
swaps (flow/eco_swap.tcl, on ``route.odb`` with its extraction)::

   worst slack max -12.81
   worst slack min -10.02
   eco_swap: 29 drivers sped up for transition, 153 cells sped up for setup, 39 cells slowed for hold
   ECO routed, after swaps, func:
   worst slack max 0.08
   worst slack min -2.10
   tns min -5.25
     pins over 150.0 ps at ss: 8
     pins over 150.0 ps at tt: 2
     pins over 150.0 ps at ff: 6
     clock sinks over 60.0 ps at tt: 0
     clock-net pins over 110.0 ps at ss: 11

The ECO then changed the same 53 nets, two clock nets and eight data nets
given a repeater or a stronger driver, and read +0.08 ps of setup and
+2.15 ps of hold after legalisation. Its routing gave the 53 nets global
routes, took the rule off the 64 ruled nets that kept their wires, and
ended clean after 494, 23, 16 and 0 violations, with 165,921 fillers, as in
runs signoff-8 and signoff-9.

Clock nets against 110 ps
=========================

*sublette-tso specification* limits clock nets to 110 ps at SS in both
revisions (sections 8 and 11), as the requirements do. A0's sign-off
run judges every pin against 150 ps, and its clocks class reads register
clock pins at TT against 60 ps. No own check read the 110 ps: ``make
check-slew`` counted nets over 150 ps and signal nets between 110 and
150 ps. The ECO's own aim for clock pins was 150 ps, set so in commit
0b3ebf5, which left clock nets between 110 and 150 ps to the tree stage,
and the tree stage times with placement estimates. On run signoff-8's
final database, whose tree run signoff-9 keeps, the command's report had
the clock root's input ``clkbuf_0_core_clk/A`` at 146.9 ps at SS. So A0
as signed in run signoff-9 misses the limit on at least that net. How many
clock nets of that database are over it was not read: the database is
gone with the old machine.

Commit 136679f gives ``make check-slew`` the clock-net limit (110 ps at
SS by default, ``CHECK_SLEW_CLOCK_LIMIT``) and a self-test case that must
fail. On this run's routed database after the swaps (``route_swap.odb``,
with the extraction of ``route.odb``, whose wires the swaps keep) it
read::

   Clock nets over 110 ps: 4
      176.7 clknet_6_30__leaf_core_clk_regs    clkslew_buf_1/A          clkbuf_6_30__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
      155.7 clknet_3_2_0_u_rebuild.header_clk  clkslew_buf_3/A          clkbuf_3_2_0_u_rebuild.header_clk/Y (BUFx12f_ASAP7_75t_SL)
      146.8 net28951                           clkbuf_0_core_clk/A      core_clk_port/Y (BUFx16f_ASAP7_75t_SL)
      126.5 clknet_3_6_0_u_hdr_store.read_clk  clkslew_buf_9/A          clkbuf_3_6_0_u_hdr_store.read_clk/Y (BUFx12f_ASAP7_75t_SL)
   slew: FAIL 7 nets above 150 ps, worst clknet_6_30__leaf_core_clk_regs (730 signal nets between 110 and 150 ps, worst 176.7 ps, extracted, clock nets worst 176.7 ps)

The first two are the ones that the ECO mends to 150 ps. The other two
are left: the root net from the ``core_clk`` port buffer, 168 um long, and
a branch behind the header store's read gate. The self-test case, which
judges the untreed clock nets of the placed database as a tree, failed as
it must in CI's run of the self-test::

   failed as it must: slew: FAIL 25 clock nets above 110 ps, worst core_clk at 47327.8 ps (...)

Probes of the ECO at a lower clock aim
======================================

Three sessions ran the ECO's script on ``route_swap.odb`` with the clock
aim lowered and cfg_clk's trim moved after the clock repeaters, each
stopped before routing, with placement estimates on the changed nets and
the extraction on the rest. The first, at 105 ps, was stopped once its
figures after the clock edits were read; the other two end there.

====================================== ================ ================ ================
Figure                                 Before           Aim 105 ps       Aim 110 ps
====================================== ================ ================ ================
Clock nets given a repeater                             5                4
core_clk mean arrival, SS / FF         402.9 / 262.4 ps 439.6 / 294.5 ps 440.6 / 295.1 ps
cfg_clk later than core_clk, SS / FF   55.6 / 4.6 ps    18.8 / -27.5 ps  17.9 / -28.2 ps
Setup                                  +0.08 ps         -0.18 ps         +3.03 ps
Hold                                   -2.10 ps,        -25.98 ps,       -6.84 ps,
                                       TNS -5.25 ps     TNS -1.82 ns     TNS -0.050 ns
Clock pins over 110 ps                 11 pins on 4     sram_clkbuf_7/A  clkrep_2/A
                                       nets             159.7 ps,        118.9 ps
                                                        clkrep_2/A
                                                        118.9 ps
====================================== ================ ================ ================

The column before gives the session's reading before any edit, with
cfg_clk's gap before its trim. The aims' columns give it after the clock
repeaters and the trim, before the data repeaters and the hold repair;
their clock pins over 110 ps are the new nets' placement estimates.

At 105 ps the aim also took the branch from ``clkbuf_regs_0_core_clk`` to
``sram_clkbuf_7`` (107.8 ps), and the repeater made that SRAM's clock
later: the worst hold paths ran into the write data of
``u_stage.u_bank0_low.u_macro`` (-26.0 ps on ``wd_in[75]``). At 110 ps that
branch is left alone, setup gains 3 ps, and the hold misses are the host
inputs of ``u_host_rx`` (worst ``port_payload_len[15]``, -6.8 ps), which the
ECO's hold repair mends with delay cells. The root's repeater adds about
38 ps to core_clk's arrival; the trim after the clock edits leaves
cfg_clk within 30 ps of it at both corners, though by only 1.8 ps at FF.
Its input (``clkrep_2/A``) reads 118.9 ps in the estimate, which uses the
platform's clock wire resistance; the extracted figure comes with the
routed run.

Commit 6da55de makes the ECO's clock aim 110 ps and moves the trim after
the clock repeaters. The make was stopped at 23:06, pulled to that commit
in the same folder and started again. The content stamps kept every stage
up to ``route_swap.odb`` and began again at the ECO, which gave the probe's
figures and then::

   ECO: 4 clock nets given a repeater or a stronger driver
   ECO: 8 data nets given a repeater or a stronger driver
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 6 delay cells for hold in functional mode after the resizer's repair
   ECO after legalisation, func:
   worst slack max 3.03
   worst slack min 2.15
   ECO after legalisation, shift:
   worst slack min 0.73
   ECO: 108 nets changed

Its routing gave the 108 nets global routes and ended clean after 710,
33, 20 and 0 violations, with no antenna violation. The ECO's report on
its own extraction of the routed result (flow/eco_report.tcl) read::

   clock latency core_clk ss  mean  400.5 ps, min  314.6, max  470.1, spread 155.5
   clock latency core_clk ff  mean  257.1 ps, min  208.5, max  318.2, spread 109.7
   clock latency cfg_clk  ss  mean  458.4 ps, min  453.7, max  461.5, spread   7.8
   clock latency cfg_clk  ff  mean  267.0 ps, min  264.0, max  269.4, spread   5.4
   ECO after, func:
   worst slack max 5.60
   worst slack min -3.23
   tns min -6.06

and ``make check-slew`` on the routed database with that extraction::

   Clock nets over 110 ps: 0
   slew: PASS 720 signal nets between 110 and 150 ps, worst 146.7 ps, extracted, clock nets worst 107.4 ps

So the repeaters brought every clock net within 110 ps and left no net
over 150 ps, and setup gained 5.5 ps. But routed and extracted they took
2.4 ps off core_clk's mean arrival at SS and 5.3 ps at FF, where the
placement estimate of their nets, with the platform's clock wire, had
added 38 ps. The trim after them had therefore changed nothing, and
cfg_clk was left 57.9 ps later than core_clk at SS and 9.9 ps at FF,
against 30 ps. Commit 87bae76 puts the trim back before the clock
repeaters, where it was in commit c232e82 and brought cfg_clk to 20.6 ps
at SS and -20.0 ps at FF; with the repeaters' 2.4 and 5.3 ps that should
come to about 23 ps and -15 ps, which the run has to show. The make was
stopped in the swap stage after that routing, at 00:03, pulled to commit
87bae76 and started again in the same folder; the stamps began again at
the ECO.

At commit 87bae76 the trim removed one buffer of cfg_clk's chain (23.8 ps)
and the ECO took the same four clock nets, but its shift-mode pass then
left 141 endpoints within 2 ps to the functional repair (3 at commit
6da55de), the resizer found 158 hold endpoints (20 before), and the ECO
changed 412 nets, against 108. The trim had made cfg_clk 24 ps earlier
while the estimate put core_clk 38 ps later, which would take about 62 ps
of hold from paths launched by cfg_clk into core_clk's registers; the
158 endpoints were not listed, so that cause is reasoned, not shown. Setup after legalisation read +3.03 ps and
hold +2.07 ps. Commit 7b1fae2 estimates the new clock nets with M5's
resistance, as the tree stage and the own checks do, so that the
estimate of the repeaters comes nearer their routed delay; the make was
stopped before the ECO's routing, at 00:20, and started again at that
commit.

At commit 7b1fae2 the ECO read::

   cfg_clk balance: cfg_clk later than core_clk by   55.6 ps at SS    4.6 ps at FF, mean   30.1 ps
   cfg_clk balance: 1 buffers removed at 23.8 ps each
   ECO: 4 clock nets given a repeater or a stronger driver
   ECO: 8 data nets given a repeater or a stronger driver
   shift hold: 1 delay cells on scan inputs, 0 other endpoints within 2 ps left to the functional repair
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO after legalisation, func:
   clock latency core_clk ss  mean  401.2 ps, min  315.2, max  467.3, spread 152.0
   clock latency core_clk ff  mean  256.5 ps, min  207.9, max  314.7, spread 106.8
   clock latency cfg_clk  ss  mean  408.9 ps, min  404.1, max  412.0, spread   7.8
   clock latency cfg_clk  ff  mean  227.8 ps, min  224.9, max  230.3, spread   5.4
   worst slack max 5.98
   worst slack min 2.02
   ECO after legalisation, shift:
   worst slack min 3.16
   ECO: 37 nets changed

core_clk's estimated mean (401.2 and 256.5 ps) now lies within 0.7 ps of
the routed one of the try at commit 6da55de (400.5 and 257.1 ps). In this
estimate cfg_clk is 7.7 ps later than core_clk at SS and 28.7 ps earlier
at FF, within 30 ps but close at FF; the cfg_clk chain's changed net is
estimated too, and the routed figure comes from ``make check-clocks`` on
the final database.

State when recorded
===================

The ECO at commit 7b1fae2 had written ``eco_placed.odb`` with its stamp
and the ECO's routing of its 37 nets had begun when this was recorded, at
00:35. The session's end stops it; the build folder holds every stage up
to ``eco_placed.odb``, so ``make signoff`` with the same arguments in the
same folder at the same commit goes on from the ECO's routing.

Left open
=========

* A0 with the clock repeaters has no sign-off figure yet; its routing,
  swaps, hold stage and sign-off were still to run at commit 7b1fae2.
* Whether cfg_clk stays within 30 ps of core_clk at FF with extracted
  wires at commit 7b1fae2 (``make check-clocks``); the clock nets were all
  within 110 ps once routed in the try at commit 6da55de.
* The run is not one ``make signoff`` at a single commit: the stages up to
  ``route_swap.odb`` ran at commit c232e82 and the ECO at 7b1fae2, which
  changes none of the earlier stages' inputs.
* The ECO's earlier figure for the shift-mode pass (141 endpoints at
  commit 87bae76) and its cause were not read path by path.
* B0 builds on A0's final database, so its clock nets follow A0's.
