.. ---------------------------------------------------------------------------
.. signoff-12.rst
.. make signoff on the repaired RTL, stopped at the tree stage
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-12: the repaired RTL stops the tree stage
==========================================================================

Run signoff-12 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone at commit fd4df1f, the first commit with the
repairs of the reset structure, the allocator, the key path and most of the
hold on ``host_tready`` (design review, section 2). It was the first layout
of that RTL, and it stopped in the tree stage on a fault of the flow.

Figures
=======

The stages up to the tree repair gave the figures below (flow's estimates,
placement parasitics).

=================================== ====================== ======================
Stage                               Setup at SS            Hold
=================================== ====================== ======================
synthesis                           65,907 cells           none
placement, after repair             +6.40 ps, TNS 0        +14.53 ps
tree, before repair                 -163.9 ps              -103.9 ps
tree, after setup and hold repair   -51.0 ps, TNS -12.9 ns -25.6 ps, 175 buffers
=================================== ====================== ======================

Cell area at placement was 11,631 um2 (30,432 um2 with the macros), against
11,455 um2 of run place-5's RTL. The worst setup path after the tree repair
ended at ``u_rebuild.tcp_checksum[13]``. The flow's own setup repair runs
again at global routing and in the timing ECO, so these figures decided
nothing by themselves.

Fault
=====

The shift-mode hold repair of the tree stage stopped the make::

  [INFO RSZ-0032] Inserted 175 hold buffers.
  Error: clock_fix.tcl, 328 invalid command name "NULL"

The repair found each scan input by name with ``findITerm [get_full_name
$pin]``. The database escapes bus brackets that ``get_full_name`` leaves
bare, so on this tree database 13,872 of 13,983 SI pins were not found, and
the first bracketed scan input within the margin gave a NULL object. Earlier
runs had no scan input within the margin at that point. Commit 4d22bf7 finds
each pin by object (``sta::sta_to_db_pin``), which found all 13,983 on the
same database. Run signoff-13 starts from that commit.
