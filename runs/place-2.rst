.. ---------------------------------------------------------------------------
.. place-2.rst
.. Placement after the host-side timing fixes
.. ---------------------------------------------------------------------------

=======================================
Run place-2: host input paths shortened
=======================================

With the descriptor queue head registered and ``DESC_DEPTH`` at 8, placement
still missed by about 300 ps. Grouping every failing endpoint by its start
and end register showed one cause behind most of them. The host skid buffer's
occupancy selected between the buffered beat and the port register, and the
selected beat ran through ingest's chunk decision and the realigner's first
stage, and back as the ready into the enables of 1,250 skid-buffer flops.

::

   1250  -296.8  u_host_rx.count -> u_host_rx.entry
     32  -265.4  u_host_rx.count -> u_ingest.send_count
     64  -239.4  u_host_rx.count -> u_realign.s1_mask
     20  -196.4  u_host_rx.port_payload_len -> u_ingest.drop_count

The tkeep byte count, the descriptor check and the first segment's size were
moved into the port registers, the count travels with the beat in place of
tkeep, and every beat is written into the free skid entry whatever the
downstream ready. The table below compares the runs.

================= =========== =========== ===========
Figure            place-1     before      place-2
================= =========== =========== ===========
WNS at SS         -373 ps     -297 ps     -198 ps
TNS at SS         -252.6 ns   -350.3 ns   -11.8 ns
Failing endpoints not kept    2,063       304
Design area       31,185 um2  30,414 um2  30,100 um2
================= =========== =========== ===========

The remaining failures are the first segment size computed at the input
(-198 ps, because the inputs' 425 ps leave too little for a compare), the
tracker's owed-beat and free-cycle counters behind a 64-way tkeep select
(-108 ps), the descriptor head select behind the late pop (-101 ps), the
merge shifter's select flops, which synthesis merges into one per select
(-87 ps), and the realigner's second-pass start (-65 ps). Each is addressed
in run place-3.
