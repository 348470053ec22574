.. ---------------------------------------------------------------------------
.. cts-5.rst
.. Select replicas, clock-tree trials and the first timing-ECO trials
.. ---------------------------------------------------------------------------

===========================================================
Runs synth-2, cts-5 and eco-1: trials on route-2's database
===========================================================

These trials answer the open classes of run route-2 one at a time, each on
route-2's databases or on a placement made from the changed RTL. They ran
in scratch build folders under /var/cache on a machine that was then shut
down, so their databases and logs are gone; the figures below are those
read from the logs while the trials ran. None of them went as far as a
sign-off run. The whole flow with every change below runs again in
``make signoff`` (record signoff-1).

Run synth-2: one select register per byte-lane group
=====================================================

Run route-2's 27 setup misses all start at ``u_stage.select_forward``: one
register drove the 512-bit merge shifter, because synthesis merged the
replicas in the RTL. The RTL of commit 55e08cd keeps eight copies of
``select_bank`` and ``select_forward`` in ``tso_stage``, one for each 64-bit
group of byte lanes, with a keep attribute; the commit names run route-2's
report as its reason. The bench passed on it (1,163 cycles, 10 cases).

================================= ============ ============
Figure                            place-7      synth-2
================================= ============ ============
Cells after synthesis             65,882       65,393
Worst setup after placement       +6.37 ps     +10.19 ps
================================= ============ ============

Synthesis gave 489 cells fewer with the copies kept; where they went was
not read. Coverage and mutants were not rerun on this RTL in these trials.

Run cts-5: clock-tree trials on route-2's placement
====================================================

Each trial builds ``core_clk``'s tree on run place-7's database and reads the
mean register insertion and its spread at SS with placement parasitics:

=========================================== ============ ============
Tree                                        Mean         Spread
=========================================== ============ ============
As in run cts-4 (default clustering)        459.6 ps     105.2 ps
Sink clusters of 30 and 80 um               461.4 ps     85.0 ps
BUFx12f and BUFx16f allowed in the tree     454.4 ps     95.9 ps
Default tree, one BUFx16f at the pin in     417.6 ps     87.1 ps
place of the builder's five repeaters
=========================================== ============ ============

The tree builder strings five ``wire*`` repeaters from the ``core_clk`` pin
to the tree's root; one BUFx16f beside the pin drives that wire in 44 ps
less. Run cts-4 read 462 ps and 124 ps after its repair. The flow now keeps
the default clustering and replaces the port repeaters
(``tso_replace_port_repeaters``).

The clock-fix stage was then tried on two of these trees:

========================================== =========== =========== ==========
Trial                                      Setup       Hold        Spread
========================================== =========== =========== ==========
Default tree, 13 clock-slew buffers, a     -34 ps      -0.57 ps    not read
general shift-mode hold repair
Clusters 30/80 with the port buffer, 32    -8.7 ps     -26.4 ps    132.8 ps
clock-slew buffers
========================================== =========== =========== ==========

A general ``repair_timing -hold`` with the shift constraints loaded mended
hold on the host inputs as well, and cost 34 ps of functional setup. The
flow now repairs shift-mode hold only at scan inputs (``SI`` pins, one
HB1xp67 each, ``tso_repair_shift_hold``), which answers route-2's three
shift misses. The 30/80 clusters gave a tighter tree but more slew buffers
under the gates and 26 ps of hold miss after repair, so they were dropped.

Clock edits at global routing (the ``cfg_clk`` chain trimmed and clock nets
split with the router's parasitics) took the spread to 198 ps and left new
nets without parasitics (EST-0104): the global-route stage now only
measures the clock arrivals, and both edits move to the timing ECO.

Two more trials, route-2's placement with the committed clock scripts and
synth-2's placement with the same scripts, were running through the clock
tree and global routing when the machine was shut down; their results were
never read.

Run eco-1: the timing ECO on route-2's routed database
======================================================

``flow/eco.tcl`` was tried on run route-2's ``route.odb``. Its extraction,
with the rules and cut resistances of sign-off, read -20.71 ps of setup at
SS and -1.31 ps of hold at FF, the sign-off run's own figures. Its repair
phase before routing gave:

* the ``cfg_clk`` chain 27.9 ps from ``core_clk`` at SS and -16.3 ps at FF
  (mean 5.8 ps), after trimming with the extracted wires;
* 14 clock-slew buffers, 365 slew buffers from ``repair_design``;
* setup repair by resizing only (the buffering of ``u_stage.select_forward``
  failed in the resizer's ``makeBufferedNet``), 151 hold buffers and no
  shift hold cell;
* 679 nets to route again.

============ ========================================= =====================
Trial        Detailed routing                          Result
============ ========================================= =====================
eco-1a       fillers placed, another router beside it  stopped by the kernel
eco-1b       the same, again                           stopped by the kernel
eco-1c       fillers after routing, 4 threads, alone   in progress at 31 GB
                                                       when the machine was
                                                       shut down
============ ========================================= =====================

The router's incremental session on the whole block needs 37 to 42 GB of
the machine's 47 GB, with or without the change; with B0's router running
beside it, both were stopped. The stage now places the fillers after
routing (their M1 shapes meet no signal wire, which starts on M2), and one
router runs at a time.

Left open by these trials: the ECO's routed result and its slack against
the command's, the ``cfg_clk`` balance at FF and the clock spread after
repair, all of which the ``make signoff`` run reads.
