.. ---------------------------------------------------------------------------
.. eco-3.rst
.. The timing ECO with estimates on its changed nets, and routing of the
.. changed nets alone
.. ---------------------------------------------------------------------------

=========================================================================
Runs eco-3, eco-4 and b0-5: the ECO's repair with estimates on its nets
=========================================================================

The ECO's and B0's repair with estimates on the nets that they change, and
routing of the changed nets alone.

Runs eco-3 and eco-4 take the routed database of run signoff-1
(``route.odb``, the database of run signoff-2a before its finish) and its
extraction (``eco_before.spef``), in build folders of their own, and run the
ECO stage's scripts by hand. Run b0-5 is B0's repair on run signoff-2a's
final database with the sign-off run's SPEF. None of them was routed to a
final database, and none was signed: the figures below are the repair
sessions' own estimates and the routers' counts.

Run eco-3 ran the ECO's repair as commit 9a26a1f has it, less the repair
after legalisation, and the routing tries with copies of
``flow/eco_route_held.py`` in their stages of change. Run eco-4 ran
``flow/eco.tcl`` of commit 9a26a1f. Run b0-5 ran ``eco/b0.tcl`` of commit
9a26a1f, whose copy at the time also opened an incremental global route
after the repair (taken out since, as B0's routing session routes every net
afresh); its repair is the same.

Run signoff-3, ``make signoff`` at commit d0d8170 in run signoff-1's build
folder (the ECO with its full new routing, then the whole sign-off), was
started after these runs and stopped in the ECO's full routing, to give the
machine to routing try f; its repair stage and stamp stay in the build
folder. Its repair figures are at the end of this record; it has no
routing or sign-off figures.

Why the ECO did not converge
============================

Run signoff-2's ECO met setup (+5.5 ps) in its session and missed it by
15.4 ps at sign-off. Two causes were found in its log and scripts:

* The session timed the nets that repair made or changed with no wire at
  all: with the SPEF read and no estimate made, the resizer warns
  ``EST-0027 no estimated parasitics. Using wire load models``, and ASAP7 has
  none. Every new buffer's nets were therefore timed as ideal.
* The extraction ran in the repair's own session, and it reorders every
  routed wire of the database in place (junctions and pin references appear
  in the wires; the flow's router writes none). That database went to the
  router, which read 2,977 nets as broken and stopped (run signoff-2).

The ECO at this commit extracts in a session of its own
(``flow/eco_extract.tcl``), so the database that the repair writes keeps the
router's own wires. The repair session makes placement estimates for every
net first and then reads the SPEF over them: the SPEF stands for every net
that the ECO does not touch, and the resizer estimates the nets that it
changes. A check in run eco-3 showed this: the routed database read -25.73 ps
of setup on placement estimates alone and -12.81 ps with the SPEF over them,
sign-off's figure to the picosecond, and an unchanged path kept its slack
through ``repair_design``. Edits made outside the resizer (the clock edits,
the pass for hold leftovers) get estimates on their own nets only
(``tso_estimate_changed`` in ``flow/eco_utils.tcl``), so the rest keep their
extraction.

In the ECO, the resizer stopped with ``EST-0104 inconsistent parasitics
state`` while the estimates came before the clock edits (which take a
buffer out of cfg_clk's chain), with or without the fillers taken out
first; made after the clock edits, they served. B0's first try stopped the
same way with the fillers taken out after the estimates and an incremental
global route open under the repair; with the fillers out first and no
incremental global route it ran. Which of those two did it was not
separated, and neither is done now.

A threshold-voltage swap keeps a cell's layout (the _L, _R and _SL cells of
one function have the same size and pins), so such a cell keeps its place
and its nets count as unchanged. Legalisation moved one new cell 34.5 um in
run eco-3, so the ECO now legalises, estimates the changed nets at their
legal places and repairs once more before writing its database (run eco-4).

Run eco-3: the repair
=====================

On run signoff-1's routed database, at 8 threads::

   before:                setup -12.81 ps, TNS -102.88 ps; hold -10.02 ps
   cfg_clk:               50.1 ps late at SS, 3.1 ps at FF; one delay buffer out
   clock slew repair:     8 buffers
   repair_design:         332 slew misses, 368 buffers, 35 resized
   repair_timing -setup:  39 endpoints, 15 buffers, 16 resized (15 of them
                          threshold-voltage swaps)
   repair_timing -hold:   48 endpoints, 2 buffers, RSZ-0064
   hold leftovers:        one BUFx2 before u_host_rx.port_count[3]
                          (-0.0 to +11.2 ps, setup there 72.3 to 42.4 ps)
   second round:          6 slew misses, no setup or hold miss
   after repair:          setup +8.07 ps, hold +4.02 ps, both modes
   legalisation:          max displacement 34.5 um
   changed nets:          938

The estimate after repair put eleven clock pins over 150 ps, all on nets
that the clock-slew repair split behind ``u_hdr_store.read_clk`` (worst
``clkslew_buf_19/A``, 192.3 ps, and ``clkbuf_leaf_34_u_hdr_store.read_clk/A``,
186.1 ps). Those nets are placement estimates, which read the whole routed
database 12.9 ps worse than its extraction; whether they hold after routing
was not seen.

Run eco-4: repair after legalisation
====================================

Run eco-4 is run eco-3's repair with the script of commit 9a26a1f, which
legalises, estimates the changed nets at their legal places and repairs
once more. On the same database it came to the same figures: after the
first legalisation setup +8.07 ps and hold +4.02 ps in both modes, as
before it (the cell moved 34.5 um is on no critical path); the repair after
it found 6 slew misses and no setup or hold miss; the second legalisation
moved nothing; 938 nets changed. The eleven clock pins over 150 ps stayed
(``clkslew_buf_19/A`` 193.5 ps). They are the nets that the clock-slew split
of the tree stage, run again here at its 75 ps aim, split behind
``u_hdr_store.read_clk``, and the same buffer had read 157.7 ps at FF in run
signoff-2's sign-off, so commit d0d8170 leaves that split out of the ECO.
The run's session wrote its database and then stopped on an edit made to
its script while it ran (OpenROAD reads a script as it goes); its figures
are those printed before.

Run eco-3: routing the changed nets alone
=========================================

Six ways of routing only the changed nets among the unchanged wires were
tried, a to e on run eco-3's database (938 changed nets) and f on run
signoff-3's (``flow/eco_route_held.py`` and copies of
it in a scratch folder). Pin access took 7 to 8 minutes, and the router's
first pass 15 to 20 minutes over the whole block however few nets it had.

=== ====================================== ============= =====================================
Try Unchanged wires, guides                 First pass    Then
=== ====================================== ============= =====================================
a   special (fixed), global router's        2,578         390, 107, 94, 86, 83, 83; the first
    guides                                                pass beyond the guides grew to 47 GB
                                                          and was stopped
b   special, held wires also set as         not routed    the global router's capacity fell
    obstructions for the global router                    by 1.5% (838,045 blockages); stopped
c   special, each net's pin box on every    9,681         about 2,900 at 80% of the second
    layer                                                 pass; stopped
d   special, pin box on M2 to M7, M1 at     10,062        stopped
    the pins only
e   regular (the router's own), pin box     12,725        stopped
f   special, but the 4,122 nets with a      9,842         1,752, 1,232, 118, 45, 40, 40, then
    shape on M1, V1 or M2 within 0.2 um of                32 through passes 7 to 11; stopped
    the 476 new, moved or resized cells                   there, at 30 GB
    released and routed again; global
    router's guides
=== ====================================== ============= =====================================

Try f ran on run signoff-3's repaired database (859 changed nets, 4,981
nets routed in all) on 14 threads, alone on the machine; its first pass
took about 15 minutes and each later pass 1 to 8. It is the script at the
present commit (``flow/eco_route_held.py IN OUT BEFORE``, where BEFORE is
the database before the ECO). The 32 violations that stayed were not read:
the router writes its report when it ends.

In try e, on wires that the extraction had not reordered, the router read
no net as broken and found no pin outside its guides, unlike the router in
run signoff-2. Its first pass still met 12,725 violations and took 35
minutes. The global router does not count special wires against its
capacity (its blockages stayed at the flow's 55,849 in try a), so its
guides run through tracks that the held wires fill. With held wires fixed,
a conflict between a held wire and the pins of a new cell is one between
two fixed shapes, which the router neither reports nor mends: the nets that
run over new cells would have to be released as well. None of the tries
converged (try f came closest), and the ECO's routing stage still routes
every net afresh
(``flow/eco_route.tcl``). The script's own checks were seen to stop it on
bad inputs in these tries: 1,636 nets to route without guides (B0's
database before the script made any), and 3,133 nets left without a wire
when the router had stopped on the stale guides of the held nets
(DRT-0218, since cleared for held nets); a Tcl error inside the router's
call did not stop the first version, which now checks every call's status. The script stays in ``flow/eco_route_held.py``, as try f
ran it, outside make's path.

Run b0-5: B0's repair with estimates
====================================

B0's repair (``eco/b0.tcl``, with the estimates as above) on run
signoff-2a's final database and its sign-off SPEF, at 6 threads::

   before (B0 constraints):  setup -12.81 ps (20 endpoints), hold -15.02 ps
                             (32 endpoints), TNS -0.103 ns / -0.128 ns
   repair_design:            1,127 slew misses, 1,534 buffers, 213 resized
   repair_timing -setup:     18 endpoints, 8 buffers, 11 resized (10 swaps)
   repair_timing -hold:      69 endpoints, 2 buffers, RSZ-0064
   hold leftovers:           4 BUFx2 before u_host_rx.port_count[1, 3, 4, 5]
   second round:             10 slew misses, no hold miss
   after repair:             setup +0.35 ps, hold +2.00 ps
   changed cells:            1,636 added, 223 resized, 84 moved: 1,943, 2.39%
                             of A0's 81,464 logic cells; largest move 1.728 um
   changed nets:             3,133

Its routing (try a above, on 6 threads beside run eco-3's) met 7,175
violations in its first pass and was stopped when the two routers filled
the machine. B0's hold-buffer share was not measured in this run.

Run signoff-3's repair
======================

The ECO of commit d0d8170, without the clock-slew split, on the same
routed database at 10 threads (``build/tso/logs/eco.log`` of run
signoff-3)::

   before:                setup -12.81 ps, hold -10.02 ps
   cfg_clk:               one delay buffer out, as in run eco-3
   repair_design:         332 slew misses, 368 buffers, 35 resized
   repair_timing -setup:  40 endpoints, 15 buffers, 17 resized (16 swaps)
   repair_timing -hold:   27 endpoints, 9 buffers, RSZ-0064
   hold leftovers:        a BUFx2 before u_host_rx.port_count[3], [4] and [5]
   second round:          6 slew misses, no setup or hold miss
   after both legalisations: setup +8.06 ps, hold +4.02 ps in both modes;
                          max displacement 34.5 um, then none
   changed nets:          859
   pins over 150 ps:      4, all on nets that repair does not touch: the
                          clock pins clkslew_buf_1/A (180.3 ps), _3/A and
                          _4/A, and wire33047/A (157.7 ps), whose net comes
                          49 um from the BUFx4f repeater wire33048

