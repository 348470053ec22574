.. ---------------------------------------------------------------------------
.. signoff-6.rst
.. A whole make signoff at the transition pass of the swap stage, and the
.. swap stage on the routed database before the timing ECO (run swap-1)
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-6: ``make signoff`` with the swap stage's transition pass
==========================================================================

Run signoff-6 is a ``make signoff`` in a fresh clone at commit 997cdee,
with ``build/`` a link to an empty folder under /var/cache::

   make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j 12"

It started at 19:19. At 21:37, while detailed routing ran, the checkout was
brought to commit b67e1b2, which adds a transition pass to the swap stage
and gives B0 a swap stage of its own (below). No stage up to the ECO's
routing has an input that differs between the two commits (``git diff``
of flow/eco.tcl, eco_utils.tcl, eco_route.tcl, eco_report.tcl,
eco_extract.tcl, drt.tcl and flow.mk is empty), so every stage that the
first make ran is the same at both. The make that make parsed at 997cdee
holds B0's old rules, so it is stopped when it starts A0's ``signoff``
run and ``make signoff`` is started again in the same folder; the content
stamps then take it up at that point.

That stop came early: the script that watched for A0's ``signoff`` run
matched a ``signoff run signoff/tso.toml --only lock`` run at
00:01 to read the edited pending list, and stopped the first make in the
ECO's routing of every net, after two of its passes (30,052 and 5,081
violations). ``make signoff`` at commit b67e1b2 started again in the same
folder at 00:02; the stamps found every stage up to the ECO's repair
(``eco_placed.odb``) up to date, and it routed every net of the ECO again
from the start. The hour of routing was lost, and from the ECO's routing on
the run is one make at commit b67e1b2.

The run had not ended when this record was written: it was in the ECO's
routing of every net. The session ended while it ran, and its build
folder was not kept, so it gave no sign-off figure; the README and
signoff/pending keep run signoff-4's and signoff-5's.

Timeline
========

This machine took about twice as long as run signoff-4's for the same
stages at the same thread count (placement 28 min against 13, detailed
routing 93 min against 42).

========================== ======== =======================================
Stage                      Ended    Notes
========================== ======== =======================================
start                      19:19
synthesis, floorplan, grid 19:25
placement                  19:53
clock tree and clock fixes 20:36
global route               21:03
detailed route             22:36    93 min on 12 threads; violations
                                    29,785, 5,092, 3,839, 86, 3, 3, 0
ECO extraction and repair  22:57
ECO routing (every net)    stopped  00:01, after two passes (above)
ECO routing, again         running  from 00:02, make at b67e1b2
========================== ======== =======================================

The routed database is the same as runs signoff-1's and signoff-4's: the
ECO's extraction reads setup -12.81 ps and hold -10.02 ps, and its repair
session setup +8.06 ps and hold +4.02 ps in both modes in its own estimate,
with the same two clock repeaters, data repeater and stronger driver as
run signoff-4 (``build/tso/logs/eco.log``).

The transition pass
===================

Commit b67e1b2 adds to the swap stage (flow/eco_swap.tcl) a pass that
speeds up, one flavour a round (R to L to SL), the driver of every pin
over its aim:

* every pin at every corner over the constraints' limit less 3 ps (150 ps
  for A0, 110 ps for B0);
* every clock-net pin at SS over 107 ps, under the specification's 110 ps
  for clock nets, which B0, whose tree is A0's, must meet as well (the
  timer applies no clock-path limit to the tree's buffers, so the stage
  sets the aim on the design in its session and sorts the pins by net);
* every clock sink (the clock pin of a register, clock gate or macro) at
  TT over 58.5 ps, under the command's 60 ps for ASAP7 in its clocks class.

TT is now loaded beside SS and FF. The pass runs before the setup pass
and again after the hold pass; the hold pass slows no cell that the
transition pass sped up, and no cell that drives a pin within 20% of the
limit at SS. With ``ECO_SWAP_FROZEN = 1`` the stage swaps no register,
clock gate or clock-net driver.

B0's ECO now ends the same way: its routing (eco/b0_wires.tcl) writes
``routed.odb``, the flow's extraction (flow/eco_extract.tcl) writes
``routed.spef``, the swap stage runs with B0's constraints, 110 ps and
``ECO_SWAP_FROZEN = 1``, and flow/finish.tcl writes B0's final database,
netlist and DEF from ``swap.odb``. A swap counts as a resized instance in
B0's change count.

Two faults of the first version were found by running it on this run's
``cts_tree.odb`` and ``grt.odb`` with placement estimates, a try of the
script's working only, with no figure kept: ``with_output_to_variable``
runs its body in a scope of its own, where the corner's name was unknown,
and hid the error, so every report read empty; and the report prints
instance names with brackets that the database escapes. Both were mended
before commit b67e1b2.

Run swap-1: the swap stage on the routed database before the ECO
===================================================================

Run swap-1 is flow/eco_swap.tcl at commit b67e1b2 on this run's
``route.odb``, the routed database before the timing ECO, with its
extraction ``eco_before.spef``, in a scratch folder on 3 threads (about
70 minutes, beside the ECO)::

   TSO_BUILD=<scratch> ECO_SWAP_INPUT=route.odb ECO_SWAP_SPEF=eco_before.spef \
     ECO_SWAP_OUTPUT=route_swap.odb openroad -exit -no_init -threads 3 flow/eco_swap.tcl

Figures of the stage's own reading (the same extraction that read run
signoff-4's routed database as sign-off did, to the hundredth of a
picosecond), before and after its swaps:

=============================================== ================ =============
Item                                            Before           After
=============================================== ================ =============
Setup at SS, func                               -12.81 ps        +0.08 ps
Hold, func, SS, TT and FF                       -10.02 ps        -2.10 ps,
                                                                 3 endpoints,
                                                                 TNS -5.25 ps
Hold, shift                                     -1.58 ps         +0.18 ps
Pins over 150 ps at SS, TT, FF                  39, 4, 9         8, 2, 6
Clock-net pins over 110 ps at SS                14               11
Clock sinks over 60 ps at TT                    0                0
Swaps                                                            29 drivers for
                                                                 transition,
                                                                 153 cells for
                                                                 setup, 39 for
                                                                 hold
=============================================== ================ =============

The ECO's repair and its new routing of every net gave -7.56 ps and -6.22
ps with 35 pins over 150 ps at SS on the same database (run signoff-4),
and the swaps after it +0.50 ps and +0.12 ps (run signoff-5). Swaps alone,
with every wire of the routed database kept, come as close on setup and
hold and leave a quarter of the pins over the limit.

The pins left have SLVT drivers already. Some are wire-bound: the swap
took ``clkslew_buf_1/A`` only from 180.3 to 176.8 ps and
``clkbuf_0_core_clk/A`` (the wire from the ``core_clk`` port buffer to
the root) from 148.7 to 146.8 ps at SS, 148.7 ps at FF, under the 150 ps
that it missed by 0.1 ps in run signoff-4, but not under 110 ps. Others
need a stronger driver or a repeater (``place17800/A`` 187.9 to 172.9 ps,
behind a BUFx3; ``place18213/A`` 155.7 ps and ``place21309/A`` 155.4 ps,
behind BUFx2 cells; ``wire33047/A`` 150.3 ps). Both change pins and so need
routing of those nets. The three hold endpoints left have no swappable
cell on their paths.

The stage's reading is not a sign-off figure, and ``route_swap.odb`` is
not a database that make builds; the run is kept as a trial that points
to a smaller ECO: swaps first, then only the few cells that swaps cannot
mend, with only their nets routed again.

Left open
=========

* Run signoff-6's A0 sign-off with the transition pass after the ECO, its
  own checks, and B0 with its swap stage, had not run when this was
  written.
* The transition pass speeds up drivers whose net's slew is set by its
  wire, where the gain is a few picoseconds (above); it does not size a
  driver up or add a repeater.
* Speeding up a clock buffer moves the arrival at its sinks; the setup and
  hold passes after it read the new arrivals, but the clocks class's
  port-register spread is not read by the stage.
