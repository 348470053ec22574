.. ---------------------------------------------------------------------------
.. place-5.rst
.. Placement within the 5% bound at the slow corner
.. ---------------------------------------------------------------------------

=======================================
Run place-5: placed timing within bound
=======================================

The netlist of run place-3 (65,374 cells, ``DESC_DEPTH`` 8) was placed with
the corrected stage: setup repair with OpenROAD's default move sequence and a
10 ps margin, ``global_connect`` for the new buffers, then legalisation. The
stage's own checks passed, and so did the floorplan and scan check.

::

   [INFO RSZ-0051] Resized 868 instances: 152 up, 0 up match, 0 down, 716 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 30256 um^2 56% utilization.
   worst slack max -35.18
   worst slack min 14.59
   tns max -91.65
   check: PASS utilisation            52.81% against 53.0%
   check: PASS orientation            5 of 5 pairs face each other (MY west, R0 east)
   check: PASS scan_balance           core_clk chains 1956 to 1957 flops
   check: PASS slvt_share             5.1% of 77745 cells, limit 28%

The figures before and after the repair are listed below.

================= ========== ==========
Figure            place-3    place-5
================= ========== ==========
WNS at SS         -154 ps    -35 ps
TNS at SS         -38.7 ns   -0.09 ns
Hold, ideal clock +14.6 ps   +14.6 ps
Cell area         11,445 um2 11,455 um2
SLVT share        not kept   5.1%
================= ========== ==========

The worst slack is within 5% of the 943 ps period (-47 ps), which was the
aim for placement. The worst path still starts at the host skid buffer's
occupancy flop, runs through ingest's chunk decision and ends in the carry of
ingest's 32-bit send counter (922 ps of arrival against 887 ps required). The
skid buffer's bypass select in front of ingest and the realigner remains the
main structural weakness for the clock tree and routing stages, where the
clock skew and the wires will take part of the margin.

Not checked in this run: hold with a built tree, slew and capacitance after
routing, the fast corner, and the shift mode. Global routing was not run on
this database. The SRAM timing rests on the kit's typical-only views with a
10% derate, so the macro paths are estimates.
