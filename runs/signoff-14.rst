.. ---------------------------------------------------------------------------
.. signoff-14.rst
.. make signoff on the mended RTL, stopped at the tree stage
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-14: the mended staging buffer stops the flow twice
==========================================================================

Run signoff-14 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone, the first layout of the RTL mended for the
faults P9 and P10 of the design review, section 3: a counter command that
gives way to a segment's ESN request, and staging lines that take the two
banks in turn with a write register per bank. It was stopped twice, once
by synthesis and once by the tree stage's slack, and both causes were
mended in the RTL before run signoff-15.

Synthesis
=========

At commit aca905e the flow's synthesis stopped::

  Warning: Cell tso.u_stage.write_data_q is an unmapped internal cell of type $mem_v2.
  Warning: Cell tso.u_stage.write_line_q is an unmapped internal cell of type $mem_v2.
  Warning: Cell tso.u_stage.write_slot_q is an unmapped internal cell of type $mem_v2.
  ERROR: Found 3 problems in 'check -assert'.

The two write registers were unpacked arrays written from a generate loop,
one element for each bank's gated clock, and Yosys kept them as memories.
Commit dd951cc makes them packed arrays, and synthesis then gave 69,682
cells (67,755 for the RTL of run signoff-13 in the same report).

Tree stage
==========

At commit dd951cc the flow ran through placement and into the tree stage's
repair, where it was stopped. The figures are the flow's own, with
placement parasitics.

=================================== ====================== ======================
Stage                               Setup at SS            Hold
=================================== ====================== ======================
synthesis                           69,682 cells           none
placement, after repair             -0.93 ps, TNS -0.93 ps +14.51 ps
tree, before repair                 -261.95 ps             -110.41 ps
=================================== ====================== ======================

Run signoff-13 read +1.36 ps after placement and -166.17 ps before the tree
repair on the RTL before the mend. Cell area at placement was 12,020 um2
(30,821 um2 with the macros). The first line of the tree stage's setup
repair named the new write gates::

     Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0* | ... | -214.814 |   -22690.8 |   -26480.5 |    950 | u_stage.g_write\[1\].u_write_gate.u_cell/ENA

Cause and fix
=============

Each write register's clock gate is enabled by ``line_fire``, which took
``line_ready``, and ``line_ready`` waited for the register of the arriving
line's bank to be free or writing. That put the merge's read decision
(start or follow, then the read's slot and line, the slot's first bank and
the bank compare) in front of both gate enables and of the realigner's
advance. A gate enable is checked against the clock at the gate, which
comes a branch earlier than at the registers, so the path lost most of its
period.

The wait cannot hold a line. A line's bank register holds the line from
two lines before, which came at least two cycles earlier, and no bank is
read in two cycles in a row, because a segment's reads alternate banks and
every segment has more beats than lines. A probe counting lines that met a
full, blocked register read 0 of 2,147,756 lines over the twelve bench runs
and 217 scratch runs of random traffic, and no two consecutive reads of one
bank. Commit 3a9e8bd takes the wait out of ``line_ready``, which then
depends only on the segment queue. The bench passed, and the 217 scratch
runs gave the same results as before the change.

Not done
========

The run's later stages did not run, so it has no routed figures. Run
signoff-15 starts again from an empty folder at commit 3a9e8bd.
