.. ---------------------------------------------------------------------------
.. integration.rst
.. Integration of the hardened tso block in a top level
.. ---------------------------------------------------------------------------

==============================
sublette-tso integration notes
==============================

1. Block summary
================

sublette-tso is delivered as the hardened block ``tso``, one instance for
each port of the DPU. The block is flat, routed on M1 to M7, and has its
supply pins on M7, so a top level passes over it on M8 and M9 only. The
host stream enters on the west edge, the cipher lanes leave on the east edge,
and configuration, clocks, resets and scan are on the south edge. Revision A0
is routed and not signed off (section 9). Its views are built from the final
database of run signoff-4, a ``make signoff`` from a clean checkout at commit
0b3ebf5. Run signoff-5 took the same build on at commit 02d9873, from a
stage after the ECO's routing that swaps threshold-voltage flavours only and
keeps every wire. A0's setup and hold are quoted from it, and no views of
its database are recorded. Revision B0 is a timing ECO on the routed A0
database with the same outline, pins and clock tree, built in run signoff-4
as run b0-6. The main figures of A0 are listed below with the run that gives
each.

====================== ====================================================== ==========
Item                   Value                                                  Run
====================== ====================================================== ==========
Die                    267.894 x 206.550 um, core inset 1.08 um on each side  signoff-2a
Layers used            M1 to M7, nothing above M7
Signal pins            1,432 (625 west, 666 east, 141 south, none north)      signoff-2a
Supply pins            VDD and VSS, 25 straps each on M7                      signoff-2a
Clocks                 ``core_clk`` 943 ps, ``cfg_clk`` 1886 ps, synchronous
Standard cells         81,896, 11,999.5 um2                                   signoff-4
Memories               ten fakeram macros inside the block
====================== ====================================================== ==========

The die, the pins and the supply straps were read on the database of run
signoff-2a and are not recorded for run signoff-4. Run signoff-4 routed that
same database again before its ECO, and its records give a die area of
55,333.5 um2 and an aspect of 1.3001.

2. Pins
=======

2.1 Sides and layers
--------------------

Every signal pin touches the die edge. The floorplan scripts place the pins
(first in run place-7), and no later stage moves them. The pins of each
group are listed below as the databases of runs route-2 and signoff-2a both
hold them (section 1). Positions are along the edge, measured from the
south-west corner of the die.

===== ================================ ===== ===== =================== =============
Edge  Ports                            Layer Count Span (um)           Pin size (um)
===== ================================ ===== ===== =================== =============
West  ``host_*``                       M4    313   50.412 to 204.492   0.084 x 0.024
West  ``host_*``                       M6    312   50.640 to 204.240   0.070 x 0.032
East  ``cipher_*``                     M4    266   91.692 to 117.132   0.084 x 0.024
East  ``cipher_*``                     M6    400   78.864 to 129.936   0.069 x 0.032
South ``axil_*``                       M5    120   2.028 to 136.332    0.024 x 0.084
South ``scan_*``                       M5    17    2.988 to 125.580    0.024 x 0.084
South ``core_clk``                     M5    1     40.428              0.024 x 0.084
South ``cfg_clk``                      M5    1     125.868             0.024 x 0.084
South ``core_rst_n``, ``cfg_rst_n``    M5    2     125.676, 125.772    0.024 x 0.084
===== ================================ ===== ===== =================== =============

The host pins are spread evenly over the west edge above the header store,
alternating between M4 and M6, 0.247 um apart. The cipher pins are left where
the pin placer put them, so they occupy only 51 um in the middle of the east
edge, against the 194 um edge length in *sublette-tso specification*, section
7.3. A top level should bring the cipher lanes to that stretch of the edge on
M4 and M6. The south pins are on M5 between and beside the south macros, and
the two clock pins are 85.4 um apart.

3. Clocks
=========

3.1 Relationship at the boundary
--------------------------------

Both clocks are defined at their pins with no source latency. ``cfg_clk`` is
``core_clk`` divided by two outside the block, and its rising edges must
arrive at the ``cfg_clk`` pin together with every other rising edge of
``core_clk`` at the ``core_clk`` pin. Paths between the two domains inside the
block are ordinary single-cycle paths of 943 ps with no synchroniser, timed
on that alignment. The constraints give the pins no offset, so any offset
that a top level leaves between them is not covered by the block's sign-off
and must be timed at the top. The periods in each mode are listed below.

========== ========== ======= ================================================
Clock      Functional Shift   Drives
========== ========== ======= ================================================
core_clk   943 ps     10 ns   every datapath register and all ten macros
cfg_clk    1886 ps    10 ns   the AXI4-Lite slave and configuration registers
========== ========== ======= ================================================

3.2 Insertion delay and pin load
--------------------------------

The insertion delays below are the clock-tree arcs of the Liberty models,
from the views of run signoff-2a's database (``make views``). They are the
earliest and latest rising-edge arrivals at a register or macro clock pin
with an ideal edge at the block's pin. The ``core_clk`` spread includes the
macro clocks, which arrive about 50 ps early by design. The arcs of run
signoff-4's views were not read, and its ECO added two clock repeaters
(``clkrep_0`` and ``clkrep_1``), so they may differ from these.

====== ============ ============ ================ ================
Corner core_clk min core_clk max cfg_clk min      cfg_clk max
====== ============ ============ ================ ================
SS     296.7 ps     507.3 ps     430.9 ps         454.9 ps
TT     236.5 ps     408.8 ps     319.4 ps         336.2 ps
FF     201.5 ps     353.2 ps     253.6 ps         266.3 ps
====== ============ ============ ================ ================

The ``cfg_clk`` pin loads 2.56 fF and the ``core_clk`` pin 2.51 fF at SS,
in the same views of run signoff-2a. Each pin drives one strong buffer beside
it (BUFx12f for ``cfg_clk``, BUFx16f for ``core_clk``), which drives the wire
to its tree. With the sign-off driver (``BUFx2_ASAP7_75t_R``) on both pins,
the mean register arrivals at SS on the final database of run signoff-4 are
419.0 ps for ``core_clk`` and 445.9 ps for ``cfg_clk``
(``make check-clocks``). The mean of ``cfg_clk`` is 26.8 ps after that of
``core_clk`` at SS and -11.7 ps at FF, within the specification's 30 ps, and
the views come from the same database.

4. Resets
=========

Each domain has an active-low reset pin, ``core_rst_n`` and ``cfg_rst_n``.
Assertion is asynchronous, and release is synchronised inside the block, so a
top level may assert and release either pin at any time and for any length.
Each pin reaches only the clears of reset synchronisers, its own and, through
an OR gate, that of a third synchroniser which takes a reset of both domains.
That path is bounded by half a ``core_clk`` period (471.5 ps) and has no hold
check. Both pins low together for at least one ``core_clk`` cycle is a reset
of both, and a pin that falls at least one cycle after the other has risen
gives two resets alone. A shorter overlap or gap acts as either, each applied
whole. The behaviour at the ports when one domain is reset alone is
summarised below, and *sublette-tso interface*, section 6, gives it in full.
Edges are counted on the domain's own clock from the first after the pin's
change reaches the block, at most half a ``core_clk`` period after the pin,
so counted from the pin each figure can be one edge later.

============================ ============================================== ==========================================
Ports                        ``core_rst_n`` low alone                       ``cfg_rst_n`` low alone
============================ ============================================== ==========================================
``host_tready``              changes only at an edge, can be high at the    unaffected, traffic continues
                             first two edges after the fall, low from the
                             third edge after the fall through the fourth
                             after the rise, high again from the sixth
``host_*`` after release     the rest of an open send is accepted and       unaffected
                             dropped through ``host_tlast``
``cipher_*``                 a beat can still leave at each of the first    unaffected, traffic continues
                             three edges, then an open segment is closed
                             by one abort beat after release
Credit counter               keeps counting returns                         keeps its value, and the next
                                                                            ``CREDIT_LIMIT`` write does not reload it
AXI4-Lite readies and valids unaffected                                     change only at an edge, can be high at the
                                                                            first two edges after the fall, low from
                                                                            the third, outstanding response dropped
Configuration registers      keep their values and stay accessible          return to their reset values
SA commands                  outstanding 4 cycles after the fall, or        one already taken by the core completes
                             started during reset, end with SLVERR          without a response
Status counters              cleared                                        unaffected
============================ ============================================== ==========================================

A reset of both domains clears every register, the credit counter included,
and all readies are low while it lasts. The SA tables and the staging and
header memories keep their contents through any reset. A host or master that
shares a reset pin with the block holds its valids low from the pin's fall
through the third edge of the domain's clock after it, however short the
pulse, and a master takes no response there. A transfer taken at the first
two edges after the fall is cut by the reset.

5. Port budgets
===============

5.1 Functional mode
-------------------

The functional constraints give each interface the share of the period
listed below as time outside the block, for inputs before the block and for
outputs after it. Each budget is counted from the mean clock arrival at the
block's registers (an SDC reference pin), not from the clock pin. The top
level's registers that talk to the block must therefore be clocked at that
mean arrival (section 3.2). The minimum delay outside is 0 ps both ways, so
inputs must not change before the clock edge and the top's registers must
meet hold with outputs that change at the edge. The time left inside the
block is derived in *sublette-tso specification*, section 6.1.

============== ================================ ======== ============== =============== =======
Interface      Ports                            Clock    Input, outside Output, outside Minimum
============== ================================ ======== ============== =============== =======
Host stream    ``host_*``                       core_clk 425 ps         425 ps          0 ps
Cipher lanes   ``cipher_*``                     core_clk 613 ps         613 ps          0 ps
AXI4-Lite      ``axil_*``                       cfg_clk  755 ps         755 ps          0 ps
Scan, core     ``scan_en``, bits 0 to 6         core_clk 377.2 ps (40%) 377.2 ps (40%)  0 ps
Scan, cfg      ``scan_in[7]``, ``scan_out[7]``  cfg_clk  754.4 ps (40%) 754.4 ps (40%)  0 ps
============== ================================ ======== ============== =============== =======

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 3 fF in the
constraints. A top level whose drivers or loads are heavier must time the
ports with its own. Clock uncertainty is 28 ps for setup and 5 ps for hold
in A0 (10 ps for hold in B0).

5.2 Scan shift mode
-------------------

In shift mode ``scan_en`` is held at 1, both clocks run at 10 ns, and every
port, scan included, has 40% of the period (4,000 ps) outside the block each
way, with a minimum of 0 ps. The Liberty models cover the functional mode
only, so shift timing at the top needs the netlist and SPEF of the block
(section 7).

6. Supply
=========

6.1 Pins
--------

The block's supply pins are the M7 straps of its grid, and nothing is built
above M7. Their layout is listed below, from the database of run signoff-2a
(section 1), which is also run route-2's.

====== ===== ====== ========= ======== =========== ====================
Net    Layer Straps Width     Pitch    First strap Vertical extent
====== ===== ====== ========= ======== =========== ====================
VSS    M7    25     0.288 um  10.8 um  x 2.944 um  y 1.071 to 205.479 um
VDD    M7    25     0.288 um  10.8 um  x 3.328 um  y 1.071 to 205.479 um
====== ===== ====== ========= ======== =========== ====================

A top level connects to the straps from M8. The kit gives M8 and M9 no
resistance, so OpenROAD's drop analysis of a top with straps there stops
(PSM-0021) until ``set_layer_rc`` gives them the extraction rules' values
(8.4e-3 for M8 and 8.9e-3 for M9).

6.2 IR drop
-----------

The limit is the specification's 2% static drop on each rail. The block's
own drop in each revision is listed below, from the whole ``signoff`` runs
of run signoff-4 (A0) and run b0-6 (B0), with the share of the limit that
it uses and what it leaves for the top's grid (the limit less the drop).

====== ============ ============ ======== ================= =========================
Rail   A0 drop      B0 drop      Limit    Share of limit    Left for the top's grid
====== ============ ============ ======== ================= =========================
VDD    1.51%        1.54%        2%       76% (B0 77%)      0.49% (B0 0.46%)
VSS    0.75%        0.75%        2%       38%               1.25%
====== ============ ============ ======== ================= =========================

The figure is the static drop from the 25 M7 pin shapes of each rail, taken
as ideal sources, to the cells. It uses the power of the large-send workload
at TT (section 8), in which each macro draws about 6 mW from its Liberty view
rather than the 3 mW planned for the grid, so its macro share is an estimate.
The drop of the top's grid up to the block's pins is not in the figure and
adds to it, so it must stay within what the block leaves of the 2% on each
rail.

7. Views
========

7.1 Contents
------------

``make views`` writes the views of A0 into ``build/views/a0/`` and those of
B0 into ``build/views/b0/``. None of them is committed. The files are listed
below.

================== ========================================== ============
File               Contents                                   Checked with
================== ========================================== ============
``tso.gds``        layout, top cell ``tso``                   KLayout
``tso.lef``        abstract with pins, obstructions on M1 to  OpenROAD
                   M7 over the whole block, VDD and VSS on M7
``tso_ss.lib``,    timing model of the functional mode, one   OpenSTA
``tso_tt.lib``,    for each corner
``tso_ff.lib``
``tso.v``          final netlist                              OpenSTA
``tso_ss.spef``,   extracted parasitics of the netlist        OpenSTA
``tso_tt.spef``,
``tso_ff.spef``
``tso_func.sdc``,  constraints of each mode, with the project   OpenSTA
``tso_shift.sdc``  files that they source written inline
================== ========================================== ============

The corners are those of the kit's libraries, as listed below.

====== ======= =========== ==========================
Corner Supply  Temperature Used for
====== ======= =========== ==========================
SS     0.63 V  100 C       setup, hold
TT     0.70 V  25 C        power, IR drop, clock slew
FF     0.77 V  0 C         hold
====== ======= =========== ==========================

7.2 How the models are made
---------------------------

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session that holds its corner alone, with the extracted SPEF of that corner.
With several corners loaded, every model would get the slow corner's
clock-to-output, which hides hold misses at the top. The models are written
from the functional SDC with its ``set_driving_cell`` left out, because
``write_timing_model`` adds the clock pin's driving cell into every arc and
the top would then read hold from the block better than flat timing gives
it. The top's own drivers are timed against the pins' capacitances in the
models instead.

``write_timing_model`` leaves the SDC's derates out of the models. At SS, on
the database of run route-2, a model written with and without the
``set_timing_derate`` lines was the same to the last digit, so the block's
5% for cells and wires (10% on the macros) is not in the arcs. A top level
must apply its own derate to the ``tso`` cell.

7.3 Read-back check
-------------------

``make check-views`` reads every view of each revision with the tool that
will use it and prints ``views: PASS`` or ``views: FAIL`` with the reason for
each. The LEF must hold the macro ``tso`` with VDD and VSS on M7 alone and
obstructions on M1 to M7. The GDS must have ``tso`` as its only top cell, not
empty, with the LEF's outline. Each Liberty model must have exactly the LEF's
pins and give a path through an instance of it at its corner. The netlist
must link with each mode's SDC, read away from the project root, and every
loaded net must be annotated from each corner's SPEF. ``make
views-selftest`` runs the check on faulty copies of A0's views (a missing
netlist, a LEF short of one pin, an empty GDS, a truncated Liberty model, an
SDC that sources a project file and a truncated SPEF), and it must fail on
each. ``make signoff`` builds A0's views after the sign-off run and runs
both.

In run signoff-4, ``make check-views`` passed the 11 views of A0 in 93 s
and those of B0 in 100 s, and ``make views-selftest`` failed on all six
faulty copies. The run time of ``make views`` was not recorded there. On the
database of run signoff-2a, ``make views-a0`` took 7 min on 2 threads. In run
signoff-15, ``make views-a0 check-views views-selftest`` on A0's final
database of the mended RTL, in a folder of its own while B0 was being
built, read back A0's 11 views in 169 s, and the six faulty copies
failed.

7.4 Notes on the views
----------------------

The following points are not faults, but a top level must allow for them:

* The three SPEF files are the same extraction. Sign-off extracts once, and
  the corner applies through the libraries that the netlist is read with.
* The netlist still holds the fillers, decaps and taps. They have no Liberty,
  so OpenSTA makes them black boxes (Warning 198).
* The models list VDD and VSS as plain input pins without timing, beside the
  1,432 signal pins.
* The models hold ``scan_en`` at 0, so ``scan_en`` has no arcs in them.
* B0's SDCs source A0's and set B0's targets over them. The views hold
  each mode's SDC with such files written inline, so that it can be read
  from any folder.
* The SDCs still source ``/opt/signoff/sdc.tcl`` for the mean clock
  arrival. Their port delays are counted from it only when
  ``::clock_tree_built`` is set to 1 before ``read_sdc``, and from the clock
  pins otherwise.
* The fakeram macros have no layout in the kit, so their cells are empty in
  ``tso.gds`` and a top-level GDS merge must allow them empty.

8. Revisions A0 and B0
======================

B0 is a scripted ECO on the routed A0 database that brings hold and
transition within tighter targets. The ECO adds buffers and resizes cells
only, and moves no instance by more than 2 um. The RTL, the clock tree, the
pins, the macros and the flops are frozen, so B0 has A0's outline, pins and
supply pins. B0 is proved equivalent to A0, with A0's final netlist as the
reference. A top level can therefore take B0 in place of A0 with a new GDS,
netlist, SPEF and Liberty models, and an abstract LEF with the same pins. The
targets that differ are listed below.

=========================== ====== ======
Target                      A0     B0
=========================== ====== ======
Hold uncertainty            5 ps   10 ps
Maximum transition          150 ps 110 ps
Clock net transition        110 ps 110 ps
=========================== ====== ======

B0's views are made by ``make views`` from ``build/tso_b0/final.odb``, with
the netlist and GDS beside it, ``constraints/tso_b0_func.sdc`` and
``constraints/tso_b0_shift.sdc``, and the SPEF of B0's own sign-off run,
read from ``build/signoff/tso_b0/parasitics/`` (the make variable
``B0_SPEF_DIR`` if its sign-off run is named otherwise). Run signoff-4 built
B0 from A0's final database (run b0-6), ran the whole ``signoff`` run on it
and read its views back. The figures of both revisions are listed below,
from the whole ``signoff`` runs and the own checks of run signoff-4, with
A0's setup and hold also from run signoff-5.

============================= ================================= =====================================
Figure                        A0 (run signoff-4)                B0 (run b0-6)
============================= ================================= =====================================
Setup slack, SS               +0.499 ps in run signoff-5,       -28.1 ps, 59 endpoints,
                              -7.6 ps and 6 endpoints before    TNS -0.559 ns
                              its swap stage
Hold slack, FF                +0.120 ps in run signoff-5,       -3.1 ps at 10 ps, 10 endpoints
                              -6.2 ps and 6 endpoints before
                              its swap stage
Pins over the limit, SS       35 over 150 ps, worst 212.5 ps    447 over 110 ps, worst 216.4 ps
Clock pin transition, TT      one pin at 70.5 ps against 60 ps  the same pin at 75.9 ps
Hold buffers, share of area   2.38%                             2.41%
Instances changed             none, the reference               1,261 added, 157 resized, 71 moved
                                                                (1.73% of 81,896), largest 1.674 um
Power                         102.81 mW                         103.17 mW
============================= ================================= =====================================

B0 was built from A0 as run signoff-4 left it, before the swap stage.

9. Open items
=============

A0 of the RTL as it stands is signed off. Its RTL was mended for the
faults listed in *sublette-tso design review*, sections 2 and 3, and run
signoff-15 laid the mended RTL out and ended SIGNOFF PASS with every own
check passing. The A0 figures below come from run signoff-15, B0's setup, hold and
transition from run b0-8 within it, and B0's changed instances and hold
buffers from run b0-6 of run signoff-4, built from an A0 before the
repairs. The views of section 7 and the figures of sections 1 to 8 are
still those of the runs named there. The state of each item is listed
below with the run that measured it.

========================================= ============================================ ==========
Item                                      Figure                                       Run
========================================= ============================================ ==========
A0 setup at SS                            +3.784 ps: met                               signoff-15
A0 hold at FF, both modes                 +3.126 ps: met                               signoff-15
A0 transition, every corner               no pin over 150 ps, worst 146.7 ps: met      signoff-15
A0 nets between 110 and 150 ps at SS      974 (``make check-slew``), worst 146.7 ps    signoff-15
A0 clock pin transition at TT             42.9 ps against 60 ps: met                   signoff-15
A0 clock nets at SS, limit 110 ps         none over, worst 106.8 ps, extracted: met    signoff-15
A0 ``cfg_clk`` against ``core_clk``       11.1 ps at SS, -17.9 ps at FF: met           signoff-15
A0 static IR drop                         1.30% on VDD, 0.64% on VSS: met              signoff-15
B0 setup at SS                            +0.684 ps: met                               b0-8
B0 hold at FF, 10 ps uncertainty          +0.797 ps: met                               b0-8
B0 transition at SS                       34 pins over 110 ps, worst 161.5 ps          b0-8
B0 changed instances                      1,489 of 81,896 (1.73%), largest move        b0-6
                                          1.674 um: met
B0 hold buffers                           2.41% of cell area: met                      b0-6
========================================= ============================================ ==========

The following are not made or not measured yet:

* The hold on ``host_tready`` of the mended RTL estimates cautiously after
  beats that the host shortened, after a send whose length disagrees and at
  the first segments of a send that closely follows others, so the cipher
  port can idle for a cycle or two there, with every segment within the
  10-cycle bound.
* B0 of the mended RTL (run b0-8 of run signoff-15) is not signed off:
  its ``signoff`` run read setup +0.684 ps and hold +0.797 ps at 10 ps of
  uncertainty, met, and 34 pins over 110 ps at SS (worst 161.5 ps), not
  met.
* B0's repair in the new order ran on run signoff-8's database (run b0-7)
  and was stopped before routing.
* No Liberty model exists for the shift mode, and none has been compared
  with flat timing of the netlist and SPEF at the top.
