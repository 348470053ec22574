.. ---------------------------------------------------------------------------
.. b0-1.rst
.. B0 repaired on A0's routed database, routing stopped
.. ---------------------------------------------------------------------------

=============================================
Run b0-1: B0 ECO on the database of route-2
=============================================

Run b0-1 starts from A0's final database of run route-2 and the SPEF that
the sign-off command extracted from it. Under B0's constraints (10 ps of
hold uncertainty, 110 ps transition on every net) that database misses in
three ways. Setup is A0's, hold gains 16 failing endpoints from the extra
5 ps, and 3,719 pins are over 110 ps at SS. The repair session reads both
corners' SPEF and reports, before any change::

   worst slack max -20.71
   worst slack min -6.31
   tns max -143.78
   hold endpoints failing: 16
   setup endpoints failing: 27

The transition misses are 708 signal nets and 7 clock nets, with 70 pins on
the clock nets. B0's own slew check on A0's database, with B0's SDC and
A0's extracted parasitics, gives::

   slew: FAIL 715 nets above 110 ps, worst u_stage.u_bank0_high.write_data[162] (worst 249.5 ps, extracted)

Six of the clock nets run from the tree buffers behind the clock gates
``u_hdr_store.read_clk`` and ``u_rebuild.header_clk`` to leaf buffers
across the header store, and the seventh is the ``cfg_clk`` port net into
its delay chain. The clock tree is frozen in B0, so the ECO leaves them
(``clkbuf_leaf_95_u_rebuild.header_clk/A`` stays at 205.2 ps).

The ECO (``eco/b0.tcl``) repairs transition with a 5% margin, then setup,
then hold with a 2 ps margin and the HB delay cells, with clock nets and
the cells that drive them held dont_touch. Flops and clock gates keep
their masters because their cells are on the dont_use list. Nets that the
repair changes lose their SPEF parasitics, so the session times them
without wire load (EST-0027), and the slacks after repair are an
estimate::

   [INFO RSZ-0038] Inserted 1470 buffers in 1066 nets.
   [INFO RSZ-0051] Resized 22 instances: 1 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0032] Inserted 54 hold buffers.
   worst slack max 0.11
   worst slack min 2.07

Legalisation with A0's unchanged cells locked moved one resized cell 3.24
um in the first trial, which the script refused. The script now takes such
a resize back to its A0 master and place and legalises again. In this run
one resize was given up, and the largest move of the rest is 1.458 um::

   legalisation round 0: 1 resized cells over 2.0 um taken back to A0
   ECO cells: 1524 added, 230 resized, 1 resizes given up
   ECO moves: 89 cells, largest 1.458 um
   ECO nets rerouted: 2978

The database before detailed routing (``build/tso_b0/placed.odb``) passed
the project's checks below. The command's structure, size, equivalence and
crossings checks passed on it too, run with a copy of signoff/tso_b0.toml
that names that database, and with A0's final netlist as the equivalence
reference::

   eco: PASS 1524 added, 230 resized, 89 moved, 2.15% of 81425, largest move 1.458 um
   hold_area: PASS hold buffers 2.27% of cell area (2714, 273.5 um2), limit 8.0%
   slvt: PASS SLVT 6.78% of 82949 cells, limit 28.0%
   scan-shift: PASS 8 chains, 2021 shift cycles, 2236 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset
   PASS  structure    7 of 7 items passed, 115 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  crossings    3 of 3 items passed, 190 s

The table below compares A0 under B0's targets with B0 before routing. The
B0 slacks and transitions are the repair session's estimate (its transition
repair ended with no data net left) and are not signed off.

=================================== ===================== =====================
Figure                              A0 (route-2)          B0 (b0-1, not routed)
=================================== ===================== =====================
Hold buffers, share of cell area    2.25% (2,660)         2.27% (2,714)
Cells added                         none                  1,524
Cells resized                       none                  230
Cells moved                         none                  89, all resized
Changed, against 3,257 (4%)         none                  1,754 (2.15%)
Largest move                        none                  1.458 um
Setup WNS and TNS, SS               -20.7 ps, -0.144 ns   +0.1 ps, 0 (estimate)
Hold, SS and FF, both modes' paths  -6.3 ps, 16 endpoints +2.1 ps (estimate)
Hold at FF per mode, sign-off       -1.3 ps each (5 ps)   not run
Pins over 110 ps, SS                3,719                 70, all on clocks
Nets over 110 ps, SS                708 signal, 7 clock   7 clock (estimate)
=================================== ===================== =====================

The first hold row is the repair session's, with B0's 10 ps of
uncertainty, func and shift paths timed together and SS and FF loaded. The
second is the whole sign-off run on A0 at its own 5 ps, for each mode.

Detailed routing did not finish, so B0 has no final database, GDS or
extracted parasitics from this run. The router keeps A0's wires and left no
violation in the part of the die it reached, but it holds the whole block.
The first attempt, in the same session as the repair, grew to 37 GB on 4
threads and was stopped by the kernel (out of memory) at 20% of its first
pass, 18 minutes in, with 20 GB free at its start. That pass took 7.6
minutes for each 10% of the die, after 17 minutes of pin access. The
routing was then split into ``eco/b0_wires.tcl``, which starts from the
database before routing and waits until its own peak is free. Of four
attempts from there, two were stopped by a signal from outside the project
(exit 143) and two were stopped on purpose, one while it waited for memory
and one in pin access, when its first pass could no longer end in the time
set for this run.

Left unchecked by this run: routing and DRC of B0, its GDS and LVS, setup,
hold and transition with B0's own extracted parasitics, power and IR drop,
the frozen check, and ``make check-slew`` at 110 ps on B0. The frozen
check was run four times on the database before routing, and each run
ended with exit 143 and no verdict, the last with 37 GB free. The cause was
not found. The clock-net misses
remain in any case, as listed under ``tso_b0:electrical`` in
signoff/pending. Mending them needs a buffer level under the two clock
gates, which B0's frozen clock tree does not allow.
