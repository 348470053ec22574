.. ---------------------------------------------------------------------------
.. place-3.rst
.. Placement after the tracker and descriptor-head fixes
.. ---------------------------------------------------------------------------

=========================================
Run place-3: RTL paths after run place-2
=========================================

The paths that run place-2 left were changed in the RTL. The first segment's
size is formed from the port registers again, with its compare and both sums
side by side. The tracker reads a tkeep bit as a compare with the registered
byte count, and its counters sum both outcomes of a segment end before the
late select. The descriptor head chooses between holding and stepping only at
its final select. The allocator increments both ESN sources before the SA
select. All eleven bench runs passed unchanged before this run.

The netlist was placed with the same flow as place-2. The worst slack
improved and the total did not, because the skid buffer's occupancy select
again fed ingest's chunk decision and the realigner's first stage on most
failing paths, now at other endpoints.

::

     10  -154.0  u_host_rx.count -> u_ingest.byte_count
     64  -128.7  u_host_rx.count -> u_realign.s1_mask
    281  -113.0  u_ingest.send_hdr_len -> u_realign.s1_data
     16   -88.1  u_stage.seg_slot -> u_rebuild.tcp_checksum

================= ========== ==========
Figure            place-2    place-3
================= ========== ==========
WNS at SS         -198 ps    -154 ps
TNS at SS         -11.8 ns   -38.7 ns
Failing endpoints 304        726
Cell area         11,299 um2 11,445 um2
================= ========== ==========

A trial setup repair on the place-2 database (``repair_timing -setup`` by
sizing, pin swaps, a few buffers and threshold swaps, then legalisation)
resized 109 cells and added 9 buffers, and took the worst slack from -198 ps
to -11 ps and the total to -0.14 ns. That repair was added to the placement
stage for run place-4.

The realigner's first stage, behind the skid buffer's bypass select and
ingest's chunk decision, stays the deepest logic in the block. A register at
the realigner's input was tried on the RTL: every bench run stayed correct,
but each segment's header left one cycle later, so the worst header latency
became 11 cycles and the 64 KB send 1,210 cycles, both over their bounds. It
was not taken.
