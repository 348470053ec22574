.. ---------------------------------------------------------------------------
.. signoff-4.rst
.. A whole make signoff from a clean checkout: A0 and B0 signed, and run
.. signoff-3, which was lost with its machine
.. ---------------------------------------------------------------------------

===================================================================
Run signoff-4: ``make signoff`` from a clean checkout, A0 and B0
===================================================================

Run signoff-4 is a ``make signoff`` in a fresh clone at commit 0b3ebf5, with
``build/`` a link to an empty folder under /var/cache and nothing done by
hand::

   make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j 12"

It is the first ``make signoff`` that went end to end in one session:
synthesis to A0's GDS, the timing ECO, the whole ``signoff`` run on A0, the
own checks and gate simulations on A0, B0's ECO from A0's final database,
the whole ``signoff`` run on B0, B0's own checks and gate simulations, and
the hand-off views. Neither revision is signed off: A0 ends SIGNOFF FAIL
with slack and electrical open and clocks failing; B0 ends SIGNOFF FAIL with
slack and clocks failing and electrical open.

Timeline (the machine did nothing else while it ran)
=====================================================

========================== ======== =======================================
Stage                      Ended    Notes
========================== ======== =======================================
start                      10:19
synthesis, floorplan, grid 10:21
placement                  10:34
clock tree and clock fixes 10:48
global route               11:02
detailed route             11:48    41 min 58 s on 12 threads, peak
                                    40.2 GB, 0 violations, 0 antenna
ECO extraction and repair  11:59
ECO routing (every net)    12:41    38 min on 12 threads, peak 37.4 GB,
                                    0 violations, 0 antenna
ECO report, final, GDS     12:45
A0 ``signoff`` run         12:58    748 s on 12 jobs
A0 own checks, gate sims   13:03
B0 ECO, routing, GDS       13:51
B0 ``signoff`` run         14:03    762 s
B0 own checks, gate, views after 14:05
========================== ======== =======================================

Detailed routing took 42 minutes here against 2 h 3 min in run signoff-1
with the same inputs and thread count; that run shared the machine with
other work. The routed database is the same as signoff-1's: the ECO's
extraction of it reads setup -12.81 ps and hold -10.02 ps, the same figures
as signoff-1's (runs/signoff-1.rst).

A0
==

The ECO at commit 0b3ebf5 (slew pass of runs/eco-3.rst and the repeater
pass below) changed 879 nets. Its repair session read, in its own estimate
with the extracted wires of the unchanged nets::

   worst slack max 8.06
   worst slack min 4.02
   tns max 0.00
   tns min 0.00

It put two clock repeaters where the extracted slew stayed over 150 ps
(``clkrep_0``, a BUFx16f at (89.5, 118.8) on the leaf net of
``clkbuf_6_30__f_core_clk_regs``; ``clkrep_1``, a BUFx12f at (105.7, 61.8)
under ``u_rebuild.header_clk``), one data repeater (``slewrep_0`` on
``net14594``) and one stronger driver (``wire33048``, BUFx4f to BUFx6f).
After every net was routed again, its report (``eco_report.tcl``, its own
extraction) read the same slacks as sign-off::

   clock latency core_clk ss  mean  407.9 ps, min  322.4, max  508.6, spread 186.2
   clock latency core_clk ff  mean  263.8 ps, min  216.3, max  343.3, spread 127.0
   clock latency cfg_clk  ss  mean  437.0 ps, min  431.9, max  439.7, spread   7.7
   worst slack max -7.56
   worst slack min -6.22
   tns max -24.40
   tns min -21.14

So the full new routing took 15.6 ps of setup and 10.2 ps of hold from
the repair's estimate, as in run signoff-3 (below) and run signoff-2.

The whole ``signoff`` run on A0's final database (excerpt of
``build/signoff.log``)::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 35 pins over; worst _073391_/B 0.2125 ns (at most 0.15)
         fail slew/func/TT: 1 pins over; worst fanout28687/A 0.15 ns (at most 0.15)
         fail slew/func/FF: 2 pins over; worst clkbuf_0_core_clk/A 0.1501 ns (at most 0.15)
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.007564 ns (at least 0), u_host_rx.count[1]$_SDFF_PN0_/QN
               to u_ingest.template_high[348]$_DFF_P_/D; 6 of 30177 endpoints miss, by 0.0244 ns in all
         fail hold/func/TT: -8.8e-05 ns, u_realign.accumulator[427] to u_stage.bank0_data[440]/SI
         fail hold/func/FF: -0.006215 ns (at least 0), u_realign.line_data[427]$_DFF_P_/QN
               to u_stage.bank0_data[471]$_DFF_P_/SI; 6 of 30177 endpoints miss, by 0.01985 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 70.469 ps (at most 60), u_stage.write_data_q[433]$_DFF_P_/CLK; 1 of 13948 pins over
   SIGNOFF FAIL tso (not signed off): 25 passed; failed: clocks; open: slack, electrical

(the shift-mode lines are the same as the functional ones and are left
out). Every other class passes: lock, size, placement, structure, bench,
design, coverage, grid, crossings, equiv, parasitics, corners, macros,
gatesim, mutants, lvs, power, ir, routing, rtl, drc, exceptions,
constrained, sdc and goals. Static IR drop reads 1.509% on VDD (10.6 mV)
and 0.755% on VSS against 2%, clock skew 186.2 ps and insertion 437.0 ps
in the command's figures. Its figures (runs/signoff.csv): die 55,334
um2, cell area 11,999.5 um2, power 102.81 mW, wire 1.0252e+06 um.

The own checks on A0's final database with its extracted parasitics
(``build/checks.log``, ``build/gate.log``)::

   utilisation: PASS utilisation 52.69%, aspect 1.3001
   slvt: PASS SLVT 5.82% of 81896 cells, limit 28.0%
   clocks: PASS cfg_clk mean 26.8 ps from core_clk at ss, -11.7 ps at ff, SRAM leads
           within bounds (core_clk 419.0 ps, cfg_clk 445.9 ps mean at ss, extracted)
   slew: FAIL 25 nets above 150 ps, worst _028634_ (491 signal nets between 110 and
         150 ps, worst 212.5 ps, extracted)
   hold_area: PASS hold buffers 2.38% of cell area (2823, 285.3 um2), limit 8.0%
   port_gates: PASS 1448 port-path registers, none behind a clock gate
   scan-shift: PASS 8 chains in 4 runs, 2234 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset

This is the best A0 so far: setup -7.6 ps against -12.8 ps (run
signoff-2a), hold -6.2 ps against -7.9 ps (run signoff-2), 35 pins over
150 ps at SS against 39, and the ``cfg_clk`` balance met at both corners on
the database that signs the rest.

What limits A0
--------------

* Setup and slew: the ECO's repair is timed with the extracted wires of the
  unchanged nets and placement estimates of the changed ones, and then every
  net is routed again. The new routing changes nets that the repair did not
  touch: the worst slew pin, ``_073391_/B`` on the net of ``_073390_/Y``,
  read 184.5 ps in run signoff-3 and 212.5 ps here from the same repair.
  Routing only the changed nets among the unchanged wires, which would keep
  the repair's figures, did not converge (runs/eco-3.rst).
* Clocks: one register clock pin behind ``u_stage.u_write_gate``
  (``u_stage.write_data_q[433]``, on the 12-sink net of
  ``clkbuf_3_1_0_u_stage.u_write_gate.gated_clk``, a BUFx12f) reads
  70.5 ps at TT against the command's 60 ps, as one pin did in run
  signoff-2 (72.7 ps); the routed database before the ECO passed (run
  signoff-2a). The ECO does not touch this net, so the new routing of it is
  the likely cause; its wire was not read.
* Hold at FF: six scan-input endpoints in ``u_stage.bank0_data`` from
  ``u_realign``, by 6.2 ps at worst, which the repair read at +4.0 ps.

B0
==

B0's ECO (``make b0``, eco/b0.tcl) read A0's final database and its
sign-off SPEF, repaired hold at 10 ps of uncertainty and transition at
110 ps, and in its own estimate read setup +0.57 ps and hold +2.10 ps. It
added 1,261 cells, resized 157 and moved 71; its routing then routed every
net again on that placement (eco/b0_wires.tcl). B0's own checks
(``build/checks_b0.log``)::

   slew: FAIL 215 nets above 110 ps, worst net18085 (worst 216.4 ps, extracted)
   hold_area: PASS hold buffers 2.41% of cell area (2896, 292.0 um2), limit 8.0%
   slvt: PASS SLVT 5.88% of 83157 cells, limit 28.0%
   eco: PASS 1261 added, 157 resized, 71 moved, 1.73% of 81896, largest move 1.674 um

The whole ``signoff`` run on B0 (``build/signoff_b0.log``)::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 447 pins over; worst place18083/A 0.2164 ns (at most 0.11)
         fail slew/func/TT: 76 pins over
         fail slew/func/FF: 51 pins over
   FAIL  slack        37 of 42 items passed
         fail setup/func/SS: -0.02805 ns (at least 0), u_realign.line_data[60]$_DFF_P_/QN
               to u_csum.vector[0][5]$_DFFE_PP_/D; 59 of 30177 endpoints miss, by 0.5591 ns in all
         fail hold/func/TT: -0.001194 ns, u_merge.cipher_tdata[201] to u_stage.bank1_data[248]/SI
         fail hold/func/FF: -0.003102 ns (at least 0), u_realign.line_data[395]$_DFF_P_/QN
               to u_stage.bank0_data[114]$_DFF_P_/SI; 10 of 30177 endpoints miss, by 0.01397 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 75.897 ps (at most 60), u_stage.write_data_q[433]$_DFF_P_/CLK; 1 of 13948 pins over
   SIGNOFF FAIL tso_b0 (not signed off): 26 passed; failed: slack, clocks; open: electrical

``frozen``, ``equiv`` and the rest pass. B0 misses for the cause that A0
does, and more: its repair aims at 105 ps on every net with estimates, and
the full new routing puts 447 pins over 110 ps at SS and takes 28.6 ps of
setup from the repair's estimate. The clock pin is A0's, which B0 freezes.

Run signoff-3, lost with its machine
====================================

Run signoff-3 was the same ``make signoff`` at commit 37653fb, one commit
before this run, without the ECO's repeater pass. Its ECO routing ended
clean (29,799 violations after the first pass, then 4,804, 115, 4, 1, 1
and 0), and its A0 ``signoff`` run had printed these classes when the
machine was shut down, before its drc and timing audits ended; its build
folder and reports were lost with the machine, so nothing of it can be
read again. Read from its log while it ran: PASS for lock, size, placement,
structure, bench, design, coverage, grid, crossings, equiv, parasitics,
corners, macros, gatesim, mutants, lvs and power; electrical open with 42
pins over 150 ps at SS (worst ``_073391_/B`` at 184.5 ps), 7 at TT and 6
at FF; slack open with setup -22.1 ps at SS (6 endpoints, TNS -0.0345 ns,
worst ``u_host_rx.count[1]`` into ``u_realign.s1_data[98]``) and hold
-4.97 ps at FF (8 endpoints). Its repair session had read setup +8.06 ps
and hold +4.02 ps.

Run eco-5 was that repair session again, at commit 0b3ebf5, on run
signoff-3's routed database, to try the repeater pass before this run (27
min 46 s on 3 threads, 9.8 GB): it placed the same two clock repeaters,
the same data repeater and the same stronger driver as this run, and read
setup +8.06 ps and hold +4.02 ps, with no pin over 150 ps in its estimate.
With the repeaters' aim at 100 ps on clock nets instead of 150, it also
repeated the root nets of ``core_clk_regs`` (148.7 and 146.3 ps, 166 and
168 um long) and added 44.8 ps to the mean ``core_clk`` insertion, so the
aim stays at 150 ps.

Run eco-6: threshold-voltage swaps on the routed database
=========================================================

The flavours of one ASAP7 cell (_R, _L, _SL) have the same outline and pin
shapes in the kit's LEFs (all 212 cells compared), so a swap among them
keeps every wire, and the extraction of the routed database stands. Run
eco-6 is flow/eco_swap.tcl (commit 5aa4da1, before the change that lets its
hold pass slow a launching register) on run signoff-4's ``eco.odb`` with
its extraction ``eco_after.spef``, on 3 threads in a scratch folder. Its
setup pass speeds up every swappable cell on the worst path to each failing
endpoint (R to L, L to SL) where the cell's hold slack keeps 10 ps; its hold
pass slows cells on failing hold paths (SL to L, L to R) where setup keeps
25 ps::

   swap max round 0: 6 failing endpoints, 61 cells swapped
   swap min round 0: 6 failing endpoints, 3 cells swapped
   swap min round 1: 5 failing endpoints, 0 cells swapped
   eco_swap: 61 cells sped up, 3 cells slowed
   (constraints and SPEF read again)
   worst slack max 0.50
   worst slack min -6.22
   tns max 0.00
   tns min -19.65

Setup went from -7.56 ps to +0.50 ps in one round, with the same reader
that matched sign-off to the hundredth of a picosecond on this database.
Hold did not move: the failing hold paths run from a register's output
straight into a scan input, with no cell between to slow. The stage's hold
pass therefore may now slow the launching register itself (where its
setup keeps 25 ps). Commit 5aa4da1 puts the stage between the ECO's
routing and the final database, and run signoff-5 is ``make signoff``
again in the same build folder from that stage on.

Run signoff-5: the swap stage in ``make signoff``
=================================================

Commit 02d9873 reads the SPEF again after each round of swaps (a swap
drops its nets' parasitics from the session's timing: the first try of the
stage at commit 5aa4da1 chose its hold swaps on that timing, and left
setup at -3.50 ps) and runs a last setup pass after the hold pass. Run
signoff-5 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j
12"`` in run signoff-4's checkout brought to that commit: the content
stamps found every stage up to the ECO's routing up to date, so it ran the
swap stage, the final database, the GDS and the whole ``signoff`` run on
A0. The swap stage (``build/tso/logs/eco_swap.log``)::

   swap max round 0: 6 failing endpoints, 61 cells swapped
   worst slack max 0.50
   swap min round 0: 6 failing endpoints, 8 cells swapped
   worst slack max -3.50
   worst slack min 0.12
   swap max round 0: 1 failing endpoints, 14 cells swapped
   worst slack max 0.50
   worst slack min 0.12
   eco_swap: 75 cells sped up, 8 cells slowed
   (shift mode) worst slack min 0.12

In the whole ``signoff`` run on the final database, the slack class has
no miss left: setup and hold pass in both modes at every corner, and its
only failing item is the pending row, which the command asks to remove::

   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row tso:slack: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 35 pins over; worst _073391_/B 0.2125 ns (at most 0.15)

The command's figures give setup +0.499 ps and hold +0.120 ps (cell area
12,000 um2, power 102.82 mW). The row is removed at the commit that
records this run. Electrical is as in run signoff-4 (the swaps leave the
slews as they were), and clocks fails on the same register clock pin::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 70.469 ps (at most 60), u_stage.write_data_q[433]$_DFF_P_/CLK; 1 of 13948 pins over
   SIGNOFF FAIL tso (not signed off): 25 passed; failed: slack, clocks; open: electrical

The own checks and B0 from this database had not ended when this record
was written, so they are not recorded here; ``runs/signoff.csv`` stays
run signoff-4's.

Left open or unchecked
======================

* A0: setup and hold are met at sign-off in run signoff-5; open are 35
  pins over 150 ps at SS and (in run signoff-4) one register clock pin at
  70.5 ps against 60 ps at TT.
* B0: setup -28.1 ps (59 endpoints), hold -3.1 ps at FF, 447 pins over
  110 ps at SS, the same clock pin.
* The swap stage has no slew pass: a faster flavour on the drivers of the
  35 pins over 150 ps was not tried. B0 has not been run on run
  signoff-5's database, and B0's routing has no swap stage.

B0's gate simulations and the views ended after the excerpts above
(``build/gate_b0.log``, ``build/views.log``)::

   scan-shift: PASS 8 chains in 4 runs, 2234 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset
   views: PASS a0, 11 views read back (93 s)
   views: PASS b0, 11 views read back (100 s)
   views-selftest: PASS 6 of 6 bad views failed
