.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of the runs of sublette-tso
.. ---------------------------------------------------------------------------

=================
sublette-tso runs
=================

Every run that decided something is listed below, failed ones too. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, with ideal clocks and placement parasitics until the clock tree
exists. Hold is at the same corner with ideal clocks. Overflow is the global
router's total, and area is the standard-cell area that OpenROAD reports.

========= ================= ========= ========== ======= ======== ==== ===========
Run       Stage reached     WNS       TNS        Hold    Overflow DRC  Cell area
========= ================= ========= ========== ======= ======== ==== ===========
synth-1   synthesis         none      none       none    none     none 8,567 um2
place-1   global route      -373 ps   -252.6 ns  +14.9   0        none 12,384 um2
place-1b  global route      -329 ps   -265.9 ns  +15.1   627      none 12,406 um2
place-2   placement         -198 ps   -11.8 ns   +15.0   not run  none 11,299 um2
place-3   placement         -154 ps   -38.7 ns   +14.6   not run  none 11,445 um2
place-4   placement, failed -50 ps    -0.31 ns   +14.6   not run  none 11,460 um2
place-5   placement         -35 ps    -0.09 ns   +14.6   not run  none 11,455 um2
========= ================= ========= ========== ======= ======== ==== ===========

Run place-1b is the alternative macro arrangement of record place-1. No run
has reached the clock tree, routing or DRC yet.

The records are:

* synth-1: first synthesis and the choice of ``DESC_DEPTH`` (synth-1.rst)
* place-1: first placement and the macro arrangement (place-1.rst)
* place-2: host input paths shortened (place-2.rst)
* place-3: RTL paths after run place-2 (place-3.rst)
* place-4: setup repair, unconnected repair buffers (place-4.rst)
* place-5: placement within the 5% bound (place-5.rst)

The project's own checks were each seen to fail once on a bad input:

* The floorplan and scan check (``make check-floorplan``) passed on a DEF of a
  placed design and failed on the same DEF with ``u_stage.u_bank0_low.u_macro``
  turned from FN to N (``FAIL orientation 4 of 5 pairs`` and ``FAIL
  channel_keepouts 4 of 5``).
* The placement stage's supply check stopped run place-4 on 178 unconnected
  supply pins.
* Each bench group added for a mutant survivor failed on the RTL with that
  mutant applied by hand.
