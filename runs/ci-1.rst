.. ---------------------------------------------------------------------------
.. ci-1.rst
.. CI's time, in parts and whole
.. ---------------------------------------------------------------------------

=====================
Run ci-1: CI's time
=====================

CI aims at 20 minutes and took 47 min 14 s on a clean clone at a
``FLOW_THREADS`` of 3 or 4. Run ci-1 first timed the old CI's parts one by
one, on the RTL of commit 69fdaf2, and then ran the new CI whole from a
fresh clone of commit 10303ba (the RTL of commit 55e08cd). The machine was
shared throughout, with a load of 11 to 19 on its 15 cores, so every figure
below is slower than on a quiet machine.

Nearly all of the old CI's time was single-threaded and in a row. The
placement stage alone took 1,902 s at 4 threads, at 108% of one core on
average::

   global_placement -timing_driven      811 s
   repair_design                         754 s
   detailed_placement, repair_timing      93 s
   reports                               19 s
   check_power_grid, VDD and VSS         178 s

check_power_grid took 155 s at 1 thread and 164 s at 8 on the same
database. Synthesis took 310 s, of which ABC took 218 s on one core, and the
scan shift simulated all eight chains in one Icarus run of 575 s after
``signoff --early`` (197 s).

Three changes shorten the path. CI's placement (``make place-global``)
stops once the global placement is stitched, given its port buffers and
legalised, and leaves out the repair, whose results no CI check needs. Its
faults are judged by ``make place-faults`` beside the other checks of the
placed database, which all start together once it is written. The scan
shift deals the chains to several runs, and each run holds the chains of
the others at 0, so one core_clk chain alone took 154 s against 575 s for
all eight. ``make place`` runs the same commands as before, and the global
placement was the same at 4 and 8 threads to the last line of its log.

The new CI passed whole at ``FLOW_THREADS=8``::

   PASS flow through global placement, stitching and legalisation (1283 s, done at 1436 s)
       synth.v          402 s
       floorplan.odb     21 s
       scan.odb          18 s
       pdn.odb           18 s
       global.odb       824 s
   PASS project checks fail on bad inputs (471 s, done at 1907 s)
   PASS scan shift through every chain (444 s, done at 1907 s)
   10 passed, 0 failed in 1907 s

The run's main shell was stopped by hand before the flow ended, so that the
checks would not start while a large job of another build left little
memory free, and it went on 153 s after the flow had ended. The run's time
without the hold is 1,754 s (29 min 14 s). The table below sets the old
CI's parts, timed one by one, beside those of the whole run.

===================================== ===================== =====================
Part                                  Before                Run ci-1
===================================== ===================== =====================
Function checks, beside the flow      209 s                 273 s
Synthesis                             310 s                 402 s
Floorplan, scan swap, power grid      62 s                  57 s
Placement stage                       1,902 s, whole        824 s, no repair
Placement faults                      178 s, in the stage   281 s, beside
``signoff --early``                   197 s, after          255 s, beside
Floorplan and scan check              not timed             48 s, beside
Project checks                        not timed             93 s, beside
Checks' self-test                     not timed             471 s, beside
Scan shift                            575 s, one run        444 s, two runs
Four-state and gate self-test         not timed             314 s, beside
Whole CI                              2,834 s               1,754 s
===================================== ===================== =====================

The aim is not met. Synthesis and the placement stage come before every
check of the placed design, and they took 1,226 s in run ci-1, most of it
on one core: ABC maps the flat block in one process, and the timing-driven
global placement spends most of its time in the resizer passes between its
Nesterov iterations. No share of the cores shortens them. With 15 cores the
scan shift runs eight chains at once (154 s alone), and the checks' self-test
then bounds the checks, because it runs its seven cases one after another on
one core. Its new ``clocks`` case alone took 130 s. CI is therefore expected
to take about 25 minutes on 15 cores of a quiet machine.

A global placement without ``-timing_driven`` took 68 s at 4 threads on
the power-grid database of run ci-1, and the whole stage 98 s. A CI built on it would
take about 17 minutes, but it would judge a placement that the flow never
makes, and a fault met only in the timing-driven passes would reach ``make
place`` alone. It is not taken, and is left for a decision.

Left unchecked or open:

* Run ci-1 ran at ``FLOW_THREADS=8`` and not at 15, to leave the shared
  machine its other work. The 15-core figure above is an estimate.
* ``make place`` was not run again to compare databases. It is unchanged by
  construction, because without ``TSO_PLACE_STOP`` place.tcl runs the same
  commands in the same order, with the constraints and the faults moved into
  a procedure and a sourced file.
* ``make place-faults`` was seen to fail on a copy of the CI database with
  one cell's VDD pin cut and another moved off its site
  (``place: FAULT check_placement: DPL-0033`` and ``place: FAULT 1 supply
  pins of instances are not connected``).
* The self-test's ``clocks`` case runs on a database without clock trees,
  where the check fails for the missing tree and the cfg_clk balance as well
  as for the SRAM lead that the case sets out to break.

Run ci-2
========

CI passed whole again from a fresh clone of commit b0ac9f5, at
``FLOW_THREADS=3``, while run signoff-1 took the clock-tree and
global-route stages on 12 threads beside it::

   PASS flow through global placement, stitching and legalisation (1089 s, done at 1089 s)
       synth.v          280 s
       global.odb       751 s
   PASS scan shift through every chain (519 s, done at 1608 s)
   PASS signoff lock, design, bench, coverage and mutants (156 s, done at 1608 s)
   10 passed, 0 failed in 1608 s

Its 26 min 48 s is the figure that stands. The 20-minute aim is still not
met, for the reasons above.

Run ci-3
========

CI passed whole from a fresh clone of commit cfddd4e (the first with the
flow's content stamps in the Makefile) at ``FLOW_THREADS=8``, in 2,130 s.
The ECO's router of run signoff-1 filled the machine's memory beside it
until the kernel stopped the router, and the checks that ran then were
slowed many times over (the floorplan and scan check took 809 s, against
27 s in run ci-2)::

   PASS flow through global placement, stitching and legalisation (1191 s, done at 1191 s)
   PASS placed design against the floorplan and scan targets (809 s, done at 2000 s)
   PASS signoff --early on the placed database (902 s, done at 2130 s)
   10 passed, 0 failed in 2130 s

Its time is no measure of CI's own. Run ci-2's 1,608 s stands.

Run ci-4
========

CI passed whole from a fresh clone of commit 2dfc392, the first with the
check self-test's cases side by side (three at a time) and the scan shift on
the cores that the other checks leave, at ``FLOW_THREADS=8``, in 1,938 s,
beside run signoff-2's sign-off run on 12 threads::

   PASS flow through global placement, stitching and legalisation (1010 s, done at 1010 s)
   PASS placed design against the floorplan and scan targets (797 s, done at 1807 s)
   PASS project checks fail on bad inputs (195 s, done at 1860 s)
   PASS placement faults: constraints, legality and supplies (928 s, done at 1938 s)
   PASS signoff --early on the placed database (911 s, done at 1938 s)
   PASS scan shift through every chain (306 s, done at 1938 s)
   10 passed, 0 failed in 1938 s

The floorplan, fault and early checks took 797 to 928 s against 27 to 197 s
in run ci-2. Their logs show why: each make that they started placed the
block again on one thread, side by side on the same file, because CI's
placed database had no content stamp and was older than the grid that every
make refreshes. Run ci-3's slow checks had the same cause, not only the
memory pressure that its record names.

Run ci-5
========

Commit dd9d0b0 gives CI's placement its stamp. CI then passed whole from a
fresh clone of that commit at ``FLOW_THREADS=8`` in 1,228 s (20 min 28 s),
beside B0's repair and the views of run signoff-2a on 8 threads in all::

   PASS flow through global placement, stitching and legalisation (984 s, done at 984 s)
       synth.v          246 s
       global.odb       683 s
   PASS placed design against the floorplan and scan targets (27 s, done at 1011 s)
   PASS utilisation, SLVT share and clock gates on port paths (52 s, done at 1063 s)
   PASS project checks fail on bad inputs (126 s, done at 1110 s)
   PASS four-state reset simulation and its bad inputs (212 s, done at 1196 s)
   PASS placement faults: constraints, legality and supplies (178 s, done at 1196 s)
   PASS signoff --early on the placed database (161 s, done at 1196 s)
   PASS scan shift through every chain (244 s, done at 1228 s)
   PASS signoff lock, design, bench, coverage and mutants (147 s, done at 1228 s)
   10 passed, 0 failed in 1228 s

The checks of the placed database now take 244 s after placement, against
519 s in run ci-2. Synthesis and the timing-driven global placement take 16
of the 20 minutes, mostly on one core, so the 20-minute aim is missed by
28 s in this run, on a machine shared with other work.

Run ci-6
========

CI passed whole from a fresh clone of commit d58b070 at ``FLOW_THREADS=8``,
alone on the machine, in 1,043 s (17 min 23 s), within the 20-minute aim::

   PASS flow through global placement, stitching and legalisation (846 s, done at 846 s)
       global.odb       579 s
   PASS placed design against the floorplan and scan targets (28 s, done at 874 s)
   PASS project checks fail on bad inputs (116 s, done at 962 s)
   PASS four-state reset simulation and its bad inputs (174 s, done at 1020 s)
   PASS placement faults: constraints, legality and supplies (150 s, done at 1020 s)
   PASS signoff --early on the placed database (143 s, done at 1020 s)
   PASS scan shift through every chain (197 s, done at 1043 s)
   PASS signoff lock, design, bench, coverage and mutants (130 s, done at 1043 s)
   10 passed, 0 failed in 1043 s

Its time is the figure that stands for CI on a quiet machine; run ci-5's
1,228 s is the figure beside other work.
