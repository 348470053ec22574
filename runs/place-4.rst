.. ---------------------------------------------------------------------------
.. place-4.rst
.. First placement with setup repair, stopped by a supply fault
.. ---------------------------------------------------------------------------

====================================================
Run place-4: setup repair, unconnected repair buffers
====================================================

The netlist of run place-3 was placed again with ``repair_timing -setup``
(sizing, pin swaps, buffers and threshold swaps, 5 ps margin) after
``repair_design``. The repair worked on the timing but the stage failed its
own supply check, so the database was not kept.

::

   [INFO RSZ-0040] Inserted 91 buffers.
   [INFO RSZ-0051] Resized 805 instances: 269 up, 0 up match, 0 down, 536 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -50.28
   tns max -310.78
   place: FAULT 178 supply pins of instances are not connected

The 91 new buffers were placed after the stage's last ``global_connect``, so
their supply pins were left floating, and the check at the end of the stage
stopped the flow as it should. The worst slack was 3 ps outside the -47 ps
bound, on the same host-input paths as run place-3.

The stage now calls ``global_connect`` after the repair, and the repair uses
OpenROAD's default move sequence with a 10 ps margin (run place-5).
