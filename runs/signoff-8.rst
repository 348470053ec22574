.. ---------------------------------------------------------------------------
.. signoff-8.rst
.. make signoff again and the ECO's routing stall
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-8: ``make signoff`` and the ECO's routing stall
==========================================================================

Run signoff-8 is a make in a fresh clone with ``build/`` under an empty
folder in /var/cache, on 12 threads. A driver script ran ``make route
FLOW_THREADS=12`` at commit b6fee26 and, once the routed database was
written, ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j 12"`` in
the same folder. Commit d9be20a was pulled into the folder while the swap
stage ran, before the ECO's routing stage started. It changes only
flow/eco_wires.tcl, flow/eco_route.tcl and eco/b0_wires.tcl, which no
stage up to ``eco_placed.odb`` reads.

The machine of this session was slower than the last one. Placement took
26 minutes (10 before), the tree 26, and detailed routing 1 h 50 min
(45 before), so the routed database was written 3 h 37 min after the start
where run signoff-7 took 84 minutes.

Routed database and ECO
=======================

The routed database repeats runs signoff-4 and signoff-7, as the fixed
thread count should give. The router ended at 0 violations, and the swap
stage on it read what run swap-1 read::

   ECO before, func:
   worst slack max 0.08
   worst slack min -2.10
     pins over 150.0 ps at ss: 8
     pins over 150.0 ps at tt: 2
     pins over 150.0 ps at ff: 6
     clock-net pins over 110.0 ps at ss: 11

The ECO then changed the same 53 nets as in run signoff-7 (two clock
repeaters, eight data nets given a repeater or a stronger driver, four
delay cells on scan inputs, nine hold buffers from the resizer).

Why the changed nets did not route alone
========================================

In run signoff-7 the router, given the 53 changed nets, stopped at 156
violations on 87 nets, 80 of which it had not been given. Most of those 80
were gated clock roots such as ``u_ingest.template_high_clk`` and
``clknet_0_u_ingest.g_entry[0].entry_clk``. The tree builder gives every
root net a non-default rule of double spacing, and the block has 64 such
nets (rules ``CTS_NDR_0`` to ``CTS_NDR_25``), among them both of these.
The violations were metal spacing to VDD and VSS on M1 and M2, which
points to the rule: read back from the database, the wires that the
router had made for these nets near their pins are checked at the rule's
double spacing from the rails, and the router reports them on every pass
without mending them. The shapes were not measured one by one against the
rule.

Commit d9be20a takes the rule off every net that keeps its wires while
the changed nets are routed, and puts it back afterwards. The changed nets
keep theirs, so a clock root that the ECO changes is routed to its rule.

It was tried on this run's routed database in a session of its own, at
10 threads, beside the swap stage. The fillers were removed as the ECO
removes them; 52 nets lost their wires (``u_rebuild.header_clk``, a root
with a rule, which run signoff-7's ECO had also changed, and 51 signal nets
of two to eight pins taken at even steps in name order); each was made
anew under the incremental global route (flow/eco_wires.tcl), which gave
all 52 a route; the 63 other ruled nets lost their rule. The detailed
router then left 85, 4 and 0 violations in its first three passes and
ended clean, 43 minutes after the session started.

What was not run: the same test with the rules left on, as a control,
was started and then stopped in its pin-access step, so that the run's
own routing stage, which waits for 42 GB of free memory, could start.
A check of the routed database alone by the router's checker
(``drt::check_drc``) was stopped by the kernel for lack of memory. The
cause above therefore rests on run signoff-7's list of violating nets and
on this test, not on a side-by-side control.

The ECO's routing
=================

The run's routing stage started at commit d9be20a's scripts. It waited
for memory until the test above was stopped, then gave all 53 changed nets
a global route and took the rule off the 64 ruled nets, all of which kept
their wires::

   eco_wires: 53 changed nets given global routes, 0 without one
   eco_wires: 64 nets keep their wires without their non-default rule

Its detailed routing then ended clean in four passes, with no fall-back
to routing every net (run signoff-7 stalled at 156 on the same 53 nets)::

   violations by pass: 494, 23, 16, 0
   eco_route: 0 violations after routing the changed nets alone

The antenna check found no net and no pin violation, and 165,921 fillers
were placed again. The ECO's report on its own extraction of the routed
result (flow/eco_report.tcl) read::

   ECO after, func:
   worst slack max 0.02
   worst slack min -3.50
   tns min -8.76
   ECO after, shift:
   worst slack min -1.01

The worst hold path in the functional mode runs from the input
``host_tuser_payload_len[15]`` through two buffers into
``u_host_rx.port_payload_len[15]`` (-2.2 ps at FF); the second swap stage
(flow/eco_swap.tcl) is the stage that mends such misses by threshold-voltage
swaps without new routing.

The session ended during the second swap stage, and the machine was
restarted. The stages up to ``eco.odb`` were kept in the run folder with
their input stamps (flow/stamp.sh), so ``make signoff`` with the same
arguments, started again in the same folder at the same commit, went on
from the second swap stage without repeating any earlier stage.

The second swap stage slowed four cells for hold and found nothing left to
speed up: no pin over 150 ps at any corner and no clock sink over 60 ps at
TT in its own reading, and one hold endpoint left, the input
``host_tuser_payload_len[15]`` into ``u_host_rx.port_payload_len[15]``
(-2.25 ps at FF), whose two buffers are the slowest flavour already::

   eco_swap: 0 drivers sped up for transition, 0 cells sped up for setup, 4 cells slowed for hold
   ECO routed, after swaps, func:
   worst slack max 0.02
   worst slack min -2.25

A0's sign-off
=============

The whole ``signoff`` run on the final database ended with two failing
classes. Electrical fails only because its pending row has nothing left to
cover, and slack fails on the one input path above::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row tso:electrical: remove the row
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001126 ns (at least 0), host_tuser_payload_len[15] to u_host_rx.port_payload_len[15]$_DFF_P_/D; 1 of 30177 endpoints miss
         fail hold/shift/FF: -0.001126 ns (at least 0), (the same path)
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL tso (not signed off): 25 passed; failed: slack, electrical

The worst transition is ``clkbuf_0_core_clk/A``, the clock root's input,
at 146.9 ps at SS and 148.8 ps at FF. The clock-pin slew at TT is 57.8 ps
on ``u_stage.write_data_q[433]``, which failed at 70.5 ps in run
signoff-4. Every own check and both gate simulations passed::

   utilisation: PASS utilisation 52.69%, aspect 1.3001
   slvt: PASS SLVT 5.82% of 81483 cells, limit 28.0%
   clocks: PASS cfg_clk mean 20.6 ps from core_clk at ss, -20.0 ps at ff, SRAM leads within bounds
   slew: PASS 725 signal nets between 110 and 150 ps, worst 146.9 ps, extracted
   hold_area: PASS hold buffers 2.36% of cell area (2788, 282.2 um2), limit 8.0%
   port_gates: PASS 1448 port-path registers, none behind a clock gate
   scan-shift: PASS 8 chains in 4 runs, 2234 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset

The table sets the command's figures against runs signoff-4 and signoff-5.

================================ ============ ============ ============
Figure                           signoff-4    signoff-5    signoff-8
================================ ============ ============ ============
Setup at SS                      -7.6 ps      +0.499 ps    +0.019 ps
Hold at FF, both modes           -6.2 ps      +0.120 ps    -1.126 ps
Pins over 150 ps, SS/TT/FF       35/1/2       35/1/2       0/0/0
Clock-pin slew at TT             70.5 ps      70.5 ps      57.8 ps
Clock skew (command)             186.2 ps     not read     158.8 ps
IR drop, VDD/VSS                 1.509/0.755% not read     1.483/0.727%
Power                            102.81 mW    102.82 mW    102.66 mW
Cell area                        12,000 um2   12,000 um2   11,949 um2
================================ ============ ============ ============

So the swaps-first ECO, routed with the fix above, met the transition
limit on every pin and the clock-pin limit, which were the third attempt's
aims for ``tso:electrical``, and that row is removed.

The hold miss was not in the ECO's estimate, which read +2.15 ps at worst
after legalisation. Routed and extracted, the inputs
``host_tuser_payload_len[10]``, ``[14]`` and ``[15]`` read -3.5, -2.7 and
-2.2 ps, although none of their cells or nets was changed. A session of
its own on the ECO's placed database, with the extraction from before the
ECO, read +3.1, +2.1 and -2.2 ps on the same three paths. For the first
two the router is the cause: the net from ``wire4193`` to
``u_host_rx.port_payload_len[10]`` had 27.3 ps of wire delay before the
ECO and 21.3 ps after it, so the detailed router moved wires of nets that
it had not been given. For ``[15]`` that session and the routed database
agree, and why the ECO's own session read it above +2.15 ps was not found. A hold stage after the swaps (flow/eco_hold.tcl) places delay
cells on such endpoints and routes only their nets again, and run
signoff-9 is its first run.

B0 from this database
=====================

The same make went on to B0 (run b0-7), in the new order. The swap stage
on A0's final database with B0's constraints read 3,730 pins over 110 ps
at SS before its swaps and sped up 676 drivers, which left 1,860 pins over
its aims, and hold at -7.25 ps on 16 endpoints that it could not slow.
B0's repair (eco/b0.tcl) then gave this estimate before routing::

   ECO cells: 1116 added, 29 resized, 1 resizes given up
   ECO moves: 9 cells, largest 1.026 um
   After legalisation, changed nets estimated at their places:
   worst slack max 0.81
   worst slack min 2.04
   ECO nets rerouted: 1935

That is 1,154 changed instances of A0's 81,483 logic instances (1.42%,
against 4%). The run was stopped as B0's routing started, so that run
signoff-9 could route its hold stage, and B0 gives no sign-off figure
here.

Left open
=========

* A0's hold at FF, -1.126 ps on one input path, for which run signoff-9
  runs the hold stage.
* B0 (run b0-7) was stopped before its routing, with 1,935 nets to route
  again.
* The test of the rule fix had no control with the rules left on.
* On this machine the whole ``make signoff`` takes longer than a working
  session: about 3.6 hours to the routed database and 2.4 more to A0's
  final database.
