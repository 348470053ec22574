.. ---------------------------------------------------------------------------
.. signoff-1.rst
.. First make signoff from a clean checkout
.. ---------------------------------------------------------------------------

======================================================
Run signoff-1: ``make signoff`` from a clean checkout
======================================================

Run signoff-1 is the first ``make signoff`` from a fresh clone, at commit
d74ec17, with ``build/`` a link to an empty folder under /var/cache::

   make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j 12"

It takes the RTL of commit 55e08cd (eight select replicas) from synthesis
to GDS with the clock-flow changes of commit 09ad61c and the timing ECO
stage of commit 27e177f, then runs the whole ``signoff`` run and the own
checks. Its checkout was brought forward twice while it ran, both times
ahead of the stage that the new commits change, as told below. The stages
up to detailed routing ran at commit d74ec17.

Stages
======

The stages ran one after another, as make started them:

============== ======= ==================================================
Stage          Ended   Figures
============== ======= ==================================================
Synthesis      12:44   65,393 cells, 27,255 um2
Floorplan,     12:44
scan, grid
Placement      13:11   setup +10.19 ps, hold +14.48 ps, 55% utilisation
Clock trees    13:16   core_clk 412.0 ps mean, spread 132.7 ps (SS)
Clock fix      13:46   setup -8.40 ps, hold -16.85 ps, 57% utilisation
Global route   14:18   overflow 24, setup +3.12 ps, hold +9.82 ps
============== ======= ==================================================

Slacks up to global routing are the flow's own estimates with SS and FF
loaded together. The tree builder's five port repeaters on ``core_clk``
were replaced by one BUFx16f at the pin, which took the mean insertion at
SS from 454.7 to 412.0 ps and the spread from 106.0 to 132.7 ps. A variant
with a second BUFx16f where the last repeater stood, tried on the same
placement, gave 418.8 ps and 132.3 ps, so it was not kept. In that variant
the spread comes from a few registers: of 13,701 ``core_clk`` registers,
13,317 arrive within 80 ps (380 to 460 ps at SS), one at 345.0 ps and 14
after 460 ps. The same count was not taken on the run's own tree.

The clock-fix stage balanced ``cfg_clk`` in 18 BUFx2 steps to 16.1 ps late
at SS and 20.6 ps early at FF (mean -2.2 ps), split 12 clock nets, and
mended hold with 87 buffers (1,994 endpoints had failed, most behind the
host inputs). Its last hold miss, -18.6 ps into ``u_host_rx.port_count``
(RSZ-0064), is the one that run cts-4 also left, and the repair at global
routing cleared it. With the global routes the ``cfg_clk`` gap read 22.7 ps
at SS and -18.5 ps at FF::

   [INFO RSZ-0038] Inserted 574 buffers in 296 nets.
   [INFO RSZ-0094] Found 417 endpoints with setup violations.
   [INFO RSZ-0046] Found 125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   Design area 30935 um^2 57% utilization.
   worst slack max 3.12
   worst slack min 9.82

Detailed routing of the unfilled block (fillers placed first, as in run
route-2) took 2 h 3 min on 12 threads (peak 39.7 GB) and ended clean in
seven passes::

   =========== ===========
   Pass        Violations
   =========== ===========
   0           29,785
   1           5,092
   2           3,839
   3           86
   4           3
   5           3
   6           0
   =========== ===========

   Total wire length = 1025111 um.
   Total number of vias = 969736.

Timing ECO
==========

The ECO stage's extraction of the routed database, with sign-off's rules,
read before any edit::

   clock latency core_clk ss  mean  408.3 ps, min  320.8, max  512.1, spread 191.3
   clock latency core_clk ff  mean  263.9 ps, min  214.6, max  353.7, spread 139.1
   clock latency cfg_clk  ss  mean  458.5 ps, min  453.8, max  461.6, spread   7.8
   worst slack max -12.81
   worst slack min 2.65
   tns max -130.67

The setup misses are 36 endpoints in ``u_csum`` (from ``u_realign.line_data``)
and two from ``u_stage.select_forward[0]``, one of the eight replicas, into
``u_merge.coarse``. Forty-one pins are over 150 ps, the worst 187.9 ps on a
data net and three on clock-slew buffers behind ``u_rebuild.header_clk``.
The repair then gave:

* ``cfg_clk`` 50.1 ps late at SS and 3.1 ps at FF (mean 26.6 ps), one
  delay buffer of 23.8 ps taken out;
* 8 clock-slew buffers, and 366 buffers and 36 resized cells from
  ``repair_design`` (333 slew misses);
* setup from -24.3 ps (the repair's own figure) to +5.5 ps by 43 resized
  cells, with 12 failed buffering attempts on ``u_realign.line_data`` (RSZ-0075);
* hold from -14.3 ps (at ``u_seq_alloc.u_key_table.u_macro/wd_in[25]``) to
  -5.0 ps at ``u_host_rx.port_count[3]`` with 3 buffers, short of its 3 ps
  margin (RSZ-0064), and no shift-mode cell;
* 520 nets to route again.

The first attempt routed in the repair's own session. That session reached
46.9 GB of the machine's 47 GB in the router's pin access, with the
extraction, both corners' parasitics and the incremental global route
still held, and it was stopped by hand before the kernel could stop it,
which ended the ``make signoff``. Commit ea4dbe5 splits the stage: the
repair writes ``eco_placed.odb`` with its global routes, the router reads it
in a session of its own, and a third session extracts and reports the
timing. The checkout was brought to that commit and ``make signoff`` was
started again with the same arguments. It took up the build where it had
stopped, at the ECO, and repeated the repair figures above to the digit.
Commit 1e36b7c, which routes again when the router stops on a pin without
an access point, had been taken into the checkout before the ECO began.

The hold miss at ``u_host_rx.port_count[3]`` is not on the routed database:
there, with the same extraction, its worst hold path at FF (from
``host_tkeep[61]``) has +37.1 ps and its worst setup path at SS +23.0 ps.
Both count from the reference register ``u_rebuild.header_front[147]``,
which the port budgets chose at the mean clock arrival. It sits behind the
clock gate ``u_rebuild.header_clk``, and the net into its clock-slew buffer
reads 143 ps at FF and 154.7 ps at SS, over the limit. The ECO's clock-slew
buffers mend that net, and in doing so move the reference of every port
budget. How much of the -5.0 ps remains once routed was not read.

The router's own session then read ``eco_placed.odb`` on 12 threads. It grew
to about 44 GB within ten minutes, while a CI run from another clone
placed its database beside it (about 3 GB), and the kernel stopped it
(make's error 137), which ended the second ``make signoff``. The
incremental router holds the whole block, as the full one does (39.7 GB at
its peak above), so it cannot share the machine. Commit a7f1277 routes the
ECO on 8 threads and makes its session wait until 42 GB are free. That was
not run before this record was written.

Where the run stands
====================

Run signoff-1 ended at the ECO's routing. Its build folder holds the
routed A0 (``route.odb``, clean) and the ECO's repaired, unrouted database
(``eco_placed.odb``), each with the checksums of its inputs, so that a
later ``make signoff`` in a checkout whose ``build/`` links to that folder
starts at the ECO's routing. No final database, GDS, sign-off run,
``runs/signoff.csv`` renewal, own check on a final database or B0 came from
it. The figures of run route-2 stand for sign-off.

Left unchecked or open:

* The ECO's routed timing, and so how close the ECO's slack comes to the
  command's, was never read.
* The hold miss at ``u_host_rx.port_count[3]`` (-5.0 ps in the ECO's
  repair) and the way the ECO's clock-slew buffers move the port budgets'
  reference register were not mended.
* ``core_clk``'s spread with extracted parasitics is 191.3 ps at SS, more
  than run cts-4's 124.0 ps with placement estimates. Its cause was not
  read beyond the count of early and late registers above.
* The stage times above are from one run on a machine that also ran CI
  twice (runs ci-2 and ci-3) and a tree trial.
