.. ---------------------------------------------------------------------------
.. synth-1.rst
.. First synthesis and the choice of DESC_DEPTH
.. ---------------------------------------------------------------------------

=========================
Run synth-1: first sizing
=========================

The complete RTL was synthesised with ORFS at the slow corner (``CORNER =
WC``, LVT, RVT and SLVT flavours, speed script, no adder map), first with the
planned ``DESC_DEPTH`` of 16 and then with 8. The ten fakerams are black
boxes. The counts come from the flow's ``synth_stat`` report.

========== ======= ============ ============= =======
DESC_DEPTH Cells   Flip-flops   Cell area     Macros
========== ======= ============ ============= =======
16         70,890  15,328       9,210.6 um2   10
8          66,690  13,930       8,567.3 um2   10
========== ======= ============ ============= =======

A descriptor entry costs about 525 cells, so the accepted range of 8 to 24
moves the count by about 4,200 cells either way. No legal value reaches the
planned 50,000 cells. ``DESC_DEPTH`` was set to 8, the value nearest the plan,
and the planned size in the specification was corrected to about 67,000 cells
without changing the function. Inverters (9,321) and buffers (5,203) are a
fifth of the cells at 16 entries. Most inverters follow the flip-flops,
because the scan-compatible flop has only an inverted output.

The locked limits carry ``cells`` = 100,000. It is a ceiling, not a planned
size: the size check of sign-off fails synthesis above 1.5 times it, and the
count of this run passes it.

Not checked in this run: timing, which is judged after placement.
