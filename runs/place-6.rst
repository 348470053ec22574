.. ---------------------------------------------------------------------------
.. place-6.rst
.. Frozen RTL through placement and the clock tree
.. ---------------------------------------------------------------------------

===============================================
Runs place-6 and cts-3: frozen RTL, clock trees
===============================================

The RTL of commit 3d613ee (the changes of runs cts-1 and cts-2) was
synthesised to 65,892 cells and taken through the floorplan, scan swap,
power grid and placement unchanged. The floorplan and scan check passed::

   check: PASS utilisation            52.78% against 53.0%
   check: PASS scan_balance           core_clk chains 1956 to 1957 flops
   check: PASS slvt_share             6.1% of 75724 cells, limit 28%
   worst slack max 7.14
   worst slack min 14.56

The send counter and template gate paths of run cts-2 are gone, and placed
setup is met with ideal clocks (+7.1 ps at SS against -35 ps in run place-5).

Run cts-3 then built the trees, hung the SRAM clock pins, balanced cfg_clk
and stitched the chains again by leaf::

   clock latency core_clk ss  mean  459.7 ps, min  398.5, max  494.0, spread  95.4
   clock latency cfg_clk  ss  mean  479.3 ps, min  475.3, max  482.6, spread   7.3
   scan restitch: 1528 idle buffers removed
   [INFO RSZ-0046] Found 1578 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5599 hold buffers.
   Design area 31014 um^2 57% utilization.
   worst slack max -81.93
   worst slack min 6.85
   tns max -118.49

The SRAM clock pins came 10 to 74 ps ahead of the mean of their driving
registers (``u_hdr_store.u_part2`` 10.3 ps, ``u_seq_alloc.u_counter_table``
21.7 ps, the rest 31 to 74 ps). The tree nets near a macro are few, so the
choice of feed is coarse. cfg_clk's mean is 19.6 ps after core_clk's at SS.

The setup misses after the tree are input paths of the host port::

   Startpoint: host_tuser_payload_len[3] (input port clocked by core_clk)
   Endpoint:   u_host_rx.port_ok            slack -81.9 ps
   Startpoint: host_tkeep[63]
   Endpoint:   u_host_rx.port_count[2]      slack -29.2 ps

Hold repair put three BUFx2 cells on each of these inputs, ahead of their
fan-out, because an input may change at the mean clock arrival (minimum
input delay 0) while the port registers see the derates on the unshared part
of the tree. The same buffers then cost the setup paths through the sideband
checks about 130 ps. ``port_ok`` is also clocked 38 ps ahead of the mean,
which shortens its setup window.

============================ =========== ===========
Figure                       cts-2       cts-3
============================ =========== ===========
RTL                          3838f64     3d613ee
Setup after repair, SS       -78.3 ps    -81.9 ps
Setup TNS                    -0.82 ns    -0.12 ns
Hold after repair            +9.9 ps     +6.9 ps
Hold buffers                 4,617       5,599
Cell area after repair       31,109 um2  31,014 um2
============================ =========== ===========

The slacks above use placement parasitics with both corners loaded. The
misses left are physical (clock arrival of the port registers and hold
buffers on shared input stems), not RTL structure.
