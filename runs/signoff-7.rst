.. ---------------------------------------------------------------------------
.. signoff-7.rst
.. A whole make signoff with the swaps-first timing ECO, which routes only
.. the nets that it changes
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-7: ``make signoff`` with the swaps-first timing ECO
==========================================================================

Run signoff-7 is a make in a fresh clone with ``build/`` a link to an empty
folder under /var/cache, on 12 threads, alone on the machine but for two CI
runs of 9 and 11 minutes on 3 threads. It was started as two makes by a driver
script: ``make route FLOW_THREADS=12`` at commit cb44ce1, then, once the
routed database was written, ``make signoff FLOW_THREADS=12
SIGNOFF_ARGS="--record -j 12"`` in the same folder at the commit then
checked out. No stage up to routing has an input that the later commits
change, and the content stamps took every stage up to ``route.odb`` as
built. Each stop of the ECO below ended the make; it was started again in
the same folder at the commit that mended the stop, and the stamps took it
up at the stage that had stopped. Its last start was at commit eea75cd;
the commits after it change comments and records only.

The timing ECO
==============

Commits e24693b to 6614ea1 give A0's ECO a new order, to which run swap-1
(runs/signoff-6.rst) pointed. Up to run signoff-6 the ECO repaired the
whole block (``repair_design``, ``repair_timing``), changed about 900 nets,
and then routed every net again, which cost 15.6 ps of setup and 10.2 ps
of hold against its own estimate and laid some untouched nets longer
(run signoff-4). Now:

1. ``route_swap.odb``: the swap stage (flow/eco_swap.tcl) on the routed
   database with its extraction. A swap among the _R, _L and _SL flavours
   keeps outline and pins, so every wire stays.
2. ``eco_placed.odb``: the ECO (flow/eco.tcl) mends only what the swaps
   left: ``cfg_clk``'s trim with the extracted wires, a repeater on each
   clock branch over 150 ps, a repeater or a stronger driver on each data
   net over 147 ps, delay cells on the scan inputs within 2 ps of hold in
   shift mode, and the resizer's hold repair in functional mode with a
   margin of 2 ps (then the project's pass for endpoints that it leaves).
   Only the new and resized cells move in legalisation; every net whose
   pins changed loses its wires.
3. ``eco.odb``: the routing session (flow/eco_route.tcl) takes up the
   routed database's global-route guides, makes each changed net anew
   under the incremental global route (flow/eco_wires.tcl), so that the
   global router routes those nets alone, and the detailed router routes
   them among the others' wires. Only if that leaves violations is every
   net routed again, as before.
4. ``eco_swap.odb``: the swap stage once more, on the ECO's own extraction
   of the routed result.

Stops on the way
----------------

Each stop below ended the make, was mended by the commit named, and the
make was started again; the figures of the stage that stopped come from
its log before the stop.

============================== ================================================ =========
Stop                           Cause                                            Mended by
============================== ================================================ =========
ECO, project's hold pass,      A timer level mismatch (STA-2300) after the pass 37e73d4
after nine delay cells         had put in nine delay cells, each tried in place
                               and taken out again.
ECO, the resizer's hold repair EST-0104, inconsistent parasitics. The first     5aa4499,
(twice)                        time it was put down to the incremental global   9d3ff29
                               route that the first version opened under the
                               repair, which moved to the routing session; it
                               came again without it. The estimates and the
                               SPEF are now read again over the whole block
                               before the repair.
Before routing (found on a     A new net marked under the incremental global    fffe5fa
small block, not on this run)  route by taking a pin off and back got no guide
                               and no wire. Each changed net is now made anew
                               under the open router.
ECO routing, third pass (three DRT-1231, a pin without an access point on an    b3aa6e4,
times)                         untouched net (u_merge.coarse[404]/SI). The      6614ea1,
                               script takes such a net's wires off and routes   eea75cd
                               again, but did not find the pin, because the
                               router's error result is the code alone and its
                               log file is written only when the session ends.
                               The router's output is now copied into a string
                               while it runs, and the pin is read there.
============================== ================================================ =========

Figures
=======

The routed database is the same as runs signoff-1's, -4's and -6's: the
ECO's extraction reads setup -12.81 ps and hold -10.02 ps in functional
mode, -1.58 ps hold in shift mode, 39 pins over 150 ps at SS.

Swap stage on the routed database (``build/tso/logs/route_swap.log``),
the same figures as run swap-1: 29 drivers sped up for transition, 153
cells sped up for setup, 39 slowed for hold; setup +0.08 ps, hold -2.10 ps
(3 endpoints, TNS -5.25 ps) in functional mode and +0.18 ps in shift mode;
pins over 150 ps at SS, TT and FF 8, 2 and 6; no clock sink over 60 ps at
TT; 11 clock-net pins over 110 ps at SS. It took 33 minutes.

The ECO (``build/tso/logs/eco.log``), in its own estimate (extracted wires
for the unchanged nets, placement estimates for the 53 changed ones):

* ``cfg_clk``'s chain trimmed: its mean arrival at SS from 458.5 ps to
  408.9 ps against ``core_clk``'s 402.8 ps (50 ps apart before, 6.1 ps
  after; at FF 227.8 ps against 262.4 ps);
* two clock repeaters, as in run signoff-4 (``clkrep_0``, a BUFx16f on the
  leaf net of ``clkbuf_6_30__f_core_clk_regs``; ``clkrep_1``, a BUFx12f
  under ``u_rebuild.header_clk``);
* eight data nets: repeaters on ``net17801`` and ``net18214`` (``place17800/A``
  172.9 ps, ``place18213/A`` 155.7 ps) and stronger drivers on six nets whose
  way to their far pins lies over macros or is short (``place21310``,
  ``place18196``, ``place15526``, ``wire33048``, ``place18202``,
  ``place19168``);
* four delay cells on scan inputs in shift mode, and nine hold buffers
  from the resizer on eleven functional endpoints (``u_host_rx.port_payload_len``
  and ``port_mss`` bits, ``u_merge.credit_count[4]``, ``u_host_rx.port_count[3]``);
* after legalisation (26 cells moved, at most 2.1 um): setup +0.08 ps, hold
  +2.15 ps in functional mode, +2.43 ps in shift mode; 53 nets changed.

Routing the 53 changed nets among the others' wires: the global router
gave each of them a route; the detailed router's first pass over the block
(about 20 minutes, pin access included) left 631 violations and its second
162, and it stopped in its third on DRT-1231 (above), the same way each
time. With that net's wires taken off as well, it routed again from pin
access: 787, then 156 violations, where it stayed, and it ended there::

   eco_route: 156 violations after routing the changed nets alone
   eco_route: wires of 83998 nets removed, every net routed again

The 156 violations (``build/tso/logs/eco_drc.rpt``) are 140 metal spacing,
7 cut spacing, 6 end-of-line keep-out, 2 shorts and 1 end-of-line spacing,
113 of them on M2 and 35 on M1. They involve 87 signal nets, of which only
7 are among the 53 that the ECO changed (the two clock repeaters' nets,
``clknet_6_30__leaf_core_clk_regs``, ``net14427``, ``net15526``,
``net33041`` and ``_001229_``); the other 80, most of them gated clock nets
such as ``u_ingest.template_high_clk`` and ``clknet_0_u_ingest.g_entry[0].entry_clk``,
kept the wires of the routed database, which the flow's routing had left
with no violation, and the router reads them as too close to the VDD and
VSS rails and does not mend them. Why it reads unchanged wires so was not
found. The two shorts are new wires: ``clkrep_net_0`` against VDD on M4,
and ``net15526`` against ``net15700`` on M2.

The stage then did what it does in that case: it took the wires off every
net and routed the block again from a new global route, on the ECO's
placement (the 53 changed nets' cells among the unchanged ones). That is
the ECO of runs signoff-4 to -6 with a far smaller repair, and it had not
ended when this record was written (06:25), so the ECO's routed figures,
the second swap stage, A0's sign-off run, the own checks and B0 are not
here.

Left open
=========

* Routing only the changed nets does not converge on this block: the
  router leaves violations on untouched wires next to the rails (above).
  Releasing those nets too, as run eco-3's try f released the nets near
  the changed cells, is the next step to try.
* Every stop above costs a rerun of the stage that stopped, and the ECO's
  routing one of about 25 minutes a time.
* The project's own hold pass stopped the timer once (STA-2300); it now
  only takes the endpoints that the resizer's repair leaves, which was none
  here.
