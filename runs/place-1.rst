.. ---------------------------------------------------------------------------
.. place-1.rst
.. First placement and the macro arrangement
.. ---------------------------------------------------------------------------

===============================================
Run place-1: first placement, two arrangements
===============================================

The first complete netlist (``DESC_DEPTH`` 16) was taken through the
floorplan, the scan swap, the power grid and timing-driven placement twice:
once with the arrangement of the specification, section 9 (staging buffer
along the north edge, header store and SA tables along the south edge), and
once with an alternative that swaps the staging buffer and the header store
between the north and south edges. Each placement was then judged by the
probabilistic congestion estimate (``make congestion``, after the method of
the paper "Probabilistic Congestion Prediction", sections 2 and 3, with
L and Z shapes at alpha 0.6) and by a global route.

The results are compared below.

=========================== ================ ================
Figure                      Specification    Alternative
=========================== ================ ================
Estimate, buckets over 100% 4.49%            5.03%
Estimate, overflow H / V    35,319 / 54,882  54,908 / 49,671
Estimate, worst bucket      16.9             20.3
Global route overflow       0                627
Global route wire length    1,269,233 um     1,361,359 um
Placed WNS at SS            -373 ps          -329 ps
Placed TNS at SS            -252.6 ns        -265.9 ns
=========================== ================ ================

The arrangement of the specification was kept: it routes with no overflow
and 7% less wire. The estimate's worst buckets lie at the south edge between
the header store and the SA tables, where the AXI4-Lite, clock and scan pins
enter. Those buckets had spare vertical tracks, and the global route carried
them without overflow.

Timing was far from the 5% bound. The worst paths ran from the descriptor
queue's read pointer through the entry select into the rebuilder's checksum
arithmetic and the header-store address. A few lines of the timing report
follow.

::

   Startpoint: u_ingest.read_pointer[2]
   Endpoint:   u_rebuild.inner_checksum[6]
     77.4  77.4 ^ u_ingest.read_pointer[2]/QN (SDFHx1_ASAP7_75t_L)
               ... 32-way fanout buffers, then the entry select
   1238.2        data arrival time
   -373.3        slack (VIOLATED)

The fix was to register the head of the descriptor queue (run place-2).
Not checked in this run: hold with a built clock tree, slew after routing.
