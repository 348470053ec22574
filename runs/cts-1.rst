.. ---------------------------------------------------------------------------
.. cts-1.rst
.. First clock tree, scan order and hold repair
.. ---------------------------------------------------------------------------

========================================
Runs cts-1 and cts-2: first clock trees
========================================

Both runs start from the placed database of run place-5 (commit 3838f64 RTL)
and were made to see the clock tree's classes of violation before the RTL is
frozen. The tree builder gave these register latencies at the slow corner,
with the SRAM clock pins taken off the net::

   clock latency core_clk ss  mean  440.4 ps, min  417.0, max  484.2, spread  67.2
   clock latency core_clk ff  mean  262.2 ps, min  245.2, max  305.0, spread  59.9
   clock latency cfg_clk  ss  mean  166.2 ps, min  163.1, max  168.1, spread   5.0

Five repeaters that the builder puts on the wire from the core_clk pin to
the root take 163 ps of the insertion delay, and four delay buffers in front
of the ungated registers balance them against the clock-gate branches. Both
are shared by all registers of a branch, so the common-path credit removes
them from every register-to-register check. A trial with a strong buffer at
each clock pin left the ungated registers without a tree (the builder then
found only the 23 gated nets), so it was dropped.

The configuration tree was brought to the core tree's mean by 17 BUFx2
cells at its root (gap 282.8 ps before, 6.1 ps after). Each SRAM clock pin
was hung on the register tree through its own buffer, from the tree net
whose arrival fits best, and came 27 to 77 ps ahead of the mean of its
driving registers.

Run cts-1 kept the chains of the placement stage, which follow rows of the
die without regard to the tree. Hold repair then inserted 10,363 buffers::

   [INFO RSZ-0046] Found 5123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10363 hold buffers.

Of their loads, 4,245 were scan inputs and 4,646 other hold buffers. Two
neighbours of a chain on different branches see the skew and the derates of
the unshared clock path. Run cts-2 stitches the chains again after the tree,
leaf net by leaf net in a serpentine order, so that most neighbours share a
leaf buffer. The chains stay balanced (7 x 1,956 to 1,957 and 1 x 243 flops)
and 1,495 buffers that only served the old chains were removed.

============================= =========== ===========
Figure                        cts-1       cts-2
============================= =========== ===========
Hold endpoints before repair  5,123       1,467
Hold buffers inserted         10,363      4,617
Cell area after repair        31,667 um2  31,109 um2
Hold after repair (both)      not read    +9.9 ps
Setup after repair (both)     not read    -78.3 ps
Setup TNS after repair        not read    -0.82 ns
============================= =========== ===========

The reports of cts-1 stopped on a wrong option, so its slacks after repair
were not read. The setup misses of cts-2 were led by two structures:

* ``u_ingest.send_count`` and ``drop_count``, whose increments took the
  accept decision into the carry chain (-78 ps at ``send_count[31]``).
* The clock gate of ``template_low`` in ingest, whose enable passed through
  the ready logic of the realigner and the staging buffer. A gate's clock pin
  is about 170 ps ahead of its registers, so the enable loses that much
  (-64 ps at ``u_template_low_gate.u_cell/ENA``).

Both were changed in the RTL before the freeze: the counters take registered
send and drop events, and the template gates load on every offered beat, so
that their enables are a few gates from flops. The four-state netlist
simulation found ``axil_bresp`` and ``axil_rresp`` unknown after reset, and
both now reset to OKAY. The bench figures are unchanged (1,163 and 10
cycles), and coverage and mutants pass.

Not checked in these runs: routing, the fast corner's slack after repair in
cts-1, and any sign-off check.
