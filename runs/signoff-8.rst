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

Left open
=========

* A0's ECO routing with the fix, the second swap stage, A0's sign-off and
  B0 had not run when this record was written, so run signoff-8 gives no
  sign-off figure. The figures that stand are still runs signoff-4's and
  signoff-5's.
* On this machine the whole ``make signoff`` takes longer than the six
  hours of a working session: about 3.6 hours to the routed database and
  about 2 more to A0's swap stage after the ECO.
