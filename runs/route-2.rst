.. ---------------------------------------------------------------------------
.. route-2.rst
.. A0 routed to GDS and the first whole sign-off run
.. ---------------------------------------------------------------------------

=====================================================
Runs place-7, cts-4 and route-2: A0 routed to GDS
=====================================================

Run route-1 stopped in detailed routing because of overflow in a strip at
the middle of the west edge. place_pins had packed the 625 host pins into
the 80 um of that edge nearest their cells, so the pin wires, the input
buffers, up to three hold buffers on each input and the port registers all
met there. Run place-7 keeps the order that place_pins gives the host pins
but spaces them evenly over the whole west edge above the header store
(50.4 to 204.5 um, 0.247 um apart), on M4 and M6 in turn. The global route
stage no longer moves pins after the tree::

   host pins: 625 spread over 50.4-204.5 um, 0.247 um apart
   Design area 30071 um^2 55% utilization.
   worst slack max 6.37
   worst slack min 14.45

A second placement, with the same pins and a 40% density limit on a 12 um
strip along the west edge, was tried beside it. It placed with -9.4 ps of
setup and failed the placement stage's own check (DPL-0033, 578 end caps
not in rows under the blockage), so it was dropped.

A five-pass global route of the placed database, before any tree, gives the
overflow that the pin change removes::

   ========================== =========== ===========
   Global route at placement  place-6     place-7
   ========================== =========== ===========
   Overflow                   112         25
   Worst place                not kept    M6 over ``u_hdr_store.u_part3``
   Wire length                not kept    1,160,576 um
   ========================== =========== ===========

The second change is in hold repair after the tree, which may now use the
kit's HB delay cells. Hold repair in run cts-3 had put up to three BUFx2
cells on each host input. In run cts-4, 2,449 of the 2,539 hold buffers are
HB4xp67 cells::

   ============================== =========== ===========
   Clock-tree figure (SS)         cts-3       cts-4
   ============================== =========== ===========
   core_clk mean insertion        459.7 ps    461.9 ps
   core_clk spread                95.4 ps     124.0 ps
   cfg_clk mean insertion         479.3 ps    471.6 ps
   Hold buffers                   5,599       2,539
   Hold buffers, share of area    3.39%       2.17%
   Setup after repair             -81.9 ps    -2.9 ps
   Hold after repair              +6.9 ps     -6.5 ps
   Standard-cell area             12,213 um2  12,034 um2
   ============================== =========== ===========

The last setup miss of run cts-4 is ``host_tuser_payload_len[12]`` into
``u_host_rx.port_ok`` (-2.9 ps), and the last hold misses are three
``host_tkeep`` bits into ``u_host_rx.port_count`` (-6.5, -1.1 and -0.4 ps),
which hold repair could not mend within its margin (RSZ-0064). The repair at
global route below cleared both. By the flow's estimate at SS, the SRAM
clock pins come 30.8 to 64.7 ps ahead of their driving registers.

Run route-2 takes that database through global routing with incremental
repair, which the small overflow now allows. Global routing before repair::

   M2              919564        317641           34.54%             1 /  0 /  2
   M3             1255512        506137           40.31%             0 /  2 /  2
   M4              963382        342687           35.57%             1 /  0 /  1
   M6              957946        319550           33.36%             2 /  0 / 24
   Total          6159197       1776952           28.85%             4 /  2 / 29
   worst slack max -38.61
   worst slack min -9.86
   tns max -1575.78

Most of the overflow left is on M6 over ``u_hdr_store.u_part3`` (x 137 to
149 um, y 3 to 35 um), where the header store's read data crosses the east
macro of the pair. Repair of slew, setup and hold with the router's
parasitics then gave::

   [INFO RSZ-0038] Inserted 498 buffers in 265 nets.
   [INFO RSZ-0094] Found 239 endpoints with setup violations.
   [INFO RSZ-0046] Found 124 endpoints with hold violations.
   Design area 30928 um^2 57% utilization.
   worst slack max -3.11
   worst slack min 10.09
   tns max -4.06

The worst setup paths run from ``u_stage.seg_slot[0]`` into
``u_rebuild.tcp_checksum`` (-3.1 and -0.9 ps). Two classes of miss appear
only with the router's parasitics, and both are on clock nets:

* The clock nets of the header store's read gate (``u_hdr_store.read_clk``)
  and the rebuilder's header gate (``u_rebuild.header_clk``) reach their leaf
  buffers at 150 to 175 ps, over the 150 ps limit and the 90 ps that the
  flow builds clocks to. Each gate drives its leaf buffers across the width
  of the header store with no buffer level between. Of the 63 pins above
  150 ps, 51 are on these two nets.
* The ``cfg_clk`` delay chain was balanced with placement estimates (17
  BUFx2 cells, 3.3 ps from ``core_clk``). With the router's parasitics its
  mean is 523.8 ps against 482.0 ps for ``core_clk`` at SS, 41.8 ps apart
  against the 30 ps target, and the port net into the chain reads 195 ps.
  At FF the two are 1.2 ps apart.

Detailed routing, with decaps and fillers placed first (165,915 filler
instances), took 2 hours 1 minute on 12 threads (peak 39.3 GB) and ended
clean after eight passes::

   =========== ===========
   Pass        Violations
   =========== ===========
   0           29,444
   1           4,862
   2           3,830
   3           124
   4           7
   5           1
   6           1
   7           0
   =========== ===========

   Total wire length = 1029749 um.
   Total number of vias = 969055.
   [INFO ANT-0002] Found 0 net violations.

Run route-1's first pass had left 34,762 violations, and its second pass
was still at 26,743 after 30% of the die when it was stopped.

The final stage wrote the database, DEF, netlist and GDS, and ``make
signoff-record`` then ran ``signoff run signoff/tso.toml --record`` whole, in
``func`` and ``shift`` at every corner, and the project's checks on the final
database. The first whole run failed only on rows of the pending list under
which nothing failed any more (the rows had been written before a final
database existed), on ``slack`` and on ``electrical``. The rows were then cut down to
what fails, and the run was repeated on the same database. Every whole run
includes the locked ``power.macro_mw`` of 3 mW for each macro. The power
check's instance table (``power/instances.tsv``) gives each fakeram about
3.0 mW from its own Liberty view (2.85 mW internal, 0.13 mW leakage and its
output switching), and the IR check's instance powers (``ir/VDD.tcl``) give
each 6.0 mW, that figure plus the 3 mW of ``power.macro_mw``. The drop
below therefore counts 60.4 mW for the ten macros, twice the 30 mW that the
grid is designed for, and 42.2 mW of standard cells, 102.5 mW in all::

   PASS  routing      6 of 6 items passed, 1457 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  lvs          7 of 7 items passed, 693 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  clocks       16 of 16 items passed, 1703 s
   N/A   antenna      the kit has no antenna rules
   OPEN  electrical   7 of 13 items passed, 402 s
         fail slew/func/SS: 92 pins over; worst place19531/A 0.2495 ns (at most 0.15), clkbuf_leaf_95_u_rebuild.header_clk/A 0.2052 ns (at most 0.15)
   OPEN  slack        39 of 42 items passed, 408 s
         fail setup/func/SS: -0.020711 ns (at least 0), u_stage.select_forward$_DFFE_PP_/QN to u_merge.coarse[90]$_DFF_P_/D; 27 of 30177 endpoints miss, by 0.1438 ns in all
         fail hold/func/FF: -0.001311 ns (at least 0), u_hdr_store.hs_rd_data[878]$_DFF_P_/QN to u_hdr_store.hs_rd_data[516]$_DFF_P_/SI; 3 of 30177 endpoints miss, by 0.003101 ns in all
   SIGNOFF OPEN tso (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command's figures, as recorded in runs/signoff.csv::

   ================================ ================
   Figure                           route-2
   ================================ ================
   Cells after synthesis            65,882
   Die area                         55,334 um2
   Core area                        54,313 um2
   Standard-cell area               11,939 um2
   Wire length                      1,029,700 um
   Power (TT, large-send workload)  102.54 mW
   Setup slack, SS                  -20.7 ps
   Hold slack, FF                   -1.3 ps
   IR drop, VDD and VSS             1.53% and 0.77%
   ================================ ================

The setup misses are 27 endpoints of the merge stage, the worst from
``u_stage.select_forward`` into ``u_merge.coarse[90]`` (-20.7 ps, TNS -0.144
ns). The hold misses are three shift paths between neighbours in a chain
inside ``u_hdr_store`` (-1.3 ps at FF). Of the 92 pins over 150 ps at SS, 61
are inputs of leaf buffers behind the two clock gates named above, one is in
the ``cfg_clk`` delay chain and 30 are on data nets. DRC ran the flow's deck
on 114 of the die's 567 windows and found no marker in a judged rule (48,422
markers lie in the 14 rules that stock blocks break too). LVS, routing,
the grid and the crossings passed, and the antenna check does not apply
because the kit has no antenna rules. The whole run took 29 minutes.

The project's own checks on the final database, with the command's extracted
parasitics::

   utilisation: PASS utilisation 52.78%, aspect 1.3001
   slvt: PASS SLVT 6.30% of 81425 cells, limit 28.0%
   clocks: FAIL cfg_clk mean is 40.7 ps from core_clk mean at ss, limit 30.0 (core_clk 455.0 ps, cfg_clk 495.7 ps mean at ss, extracted)
   slew: FAIL 26 nets above 150 ps, worst u_stage.u_bank0_high.write_data[162] (689 signal nets between 110 and 150 ps, worst 249.5 ps, extracted)
   hold_area: PASS hold buffers 2.25% of cell area (2660, 268.8 um2), limit 8.0%
   port_gates: PASS 1448 port-path registers, none behind a clock gate
   scan-shift: PASS 8 chains, 2021 shift cycles, 2236 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset

The slew check counts nets, where the command counts pins. Its B1 figure is
689 signal nets between 110 and 150 ps at SS, each of which needs a buffer or
a stronger driver in B0, against the 2,200 that the review feared.

===================================== ============== ==============
Figure                                route-1        route-2
===================================== ============== ==============
Global-route overflow                 210            29
Detailed-router violations, pass 0    34,762         29,444
Detailed-router violations, final     not reached    0
Setup                                 -103 ps (GR)   -20.7 ps (SS)
Hold                                  -36.9 ps (GR)  -1.3 ps (FF)
Hold buffers, share of cell area      3.39% (cts-3)  2.25%
cfg_clk from core_clk, SS             17.5 ps (est.) 40.7 ps
===================================== ============== ==============

Left open by this run: setup and hold (the timing ECO on the routed
database is not written yet), the transition misses behind the two clock
gates and on 30 data nets, and the ``cfg_clk`` balance. The fixes belong in
the flow: a buffer level under each wide clock gate, the ``cfg_clk`` chain
balanced again with the router's parasitics, and the last setup, hold and
slew misses mended on the routed database by a scripted ECO stage.

The stages of this run were taken one at a time with make in one build
folder at commit cf6c401, except the placement, which the same script made
in a trial folder at commit 0b1d29b (the global-route repair switch of
commit cf6c401 is not read at placement). ``make signoff`` has not yet been
run from a clean checkout end to end.
