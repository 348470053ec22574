.. ---------------------------------------------------------------------------
.. signoff-2.rst
.. The timing ECO again on run signoff-1's routed database, and sign-off
.. ---------------------------------------------------------------------------

=========================================================================
Run signoff-2: the timing ECO on run signoff-1's routed database, signed
=========================================================================

Run signoff-2 takes up the build folder of run signoff-1 (commit d74ec17 up
to detailed routing) in the same clone, with ``make signoff FLOW_THREADS=12
SIGNOFF_ARGS="--record -j 12"``. The content stamps found synthesis to
detailed routing up to date, so it started at the ECO. Three things are
recorded here: the ECO's router on the routed block, which failed; run
signoff-2a, the whole ``signoff`` run on the routed database before the
ECO; and the ECO done again with the constraints read in the right order
and every net routed afresh.

The router on the routed block
==============================

At commit e8ecc94 the ECO's router read signoff-1's ``eco_placed.odb`` (the
ECO's placement with the unchanged nets' wires and the new nets' global
routes) in a session of its own on 8 threads, alone on the machine. Pin
access took 8 minutes, and the session held 40.9 GB before its first pass.
In that pass it reported 176 zero-length segments (``Error2: bp.y() >=
ep.y()``), 17,082 pins outside the guides that the routed database carries
(``pin not visited``), then 2,977 nets as broken (``checkConnectivity
break``, ``host_tdata[116]`` the last), and stopped with a segmentation
fault 50 minutes in. The earlier attempt inside the repair's session (run
signoff-1) had counted 1.5 million violations at 30% of the same pass and
3.3 million at 80%. The router does not take up this routed block.

Commit 7039ee0 therefore removes every wire in the ECO's routing session,
routes globally again on the ECO's placement and routes in detail from
scratch, as the flow's own routing stage does (B0's routing session the
same). The ECO's router now runs on the flow's thread count and still waits
for 42 GB. While the first attempt ran, the machine was given a 24 GB swap
file, so that a peak over its 47 GB slows a router instead of ending it;
nothing in the project depends on it.

Run signoff-2a: sign-off of the routed database
===============================================

The routed database of run signoff-1 (``route.odb``, before the ECO) was
copied to ``build/tso_route``, finished to a final database and GDS with the
flow's ``finish.tcl`` and KLayout commands by hand, and judged whole, with
the checkout at commit 7039ee0::

   signoff run signoff/tso.toml -D build=tso_route --out build/signoff/tso_route -j 12

It ends SIGNOFF OPEN in 39 minutes: 27 classes pass (routing, DRC, LVS,
grid, IR drop, power, clocks, gate simulation, equivalence, crossings,
goals among them), and two are open:

* slack: setup at SS -12.8 ps, 20 of 30,177 endpoints, TNS -0.103 ns,
  worst ``u_stage.select_forward[0]`` into ``u_merge.coarse[110]``; hold at
  FF -11.1 ps, 12 endpoints, -62.6 ps in all, worst the input
  ``host_tuser_payload_len[15]`` into ``u_host_rx.port_payload_len[15]``, the
  same in both modes (-3.7 ps at SS, -5.6 ps at TT).
* electrical: 39 pins over 150 ps at SS, 4 at TT and 9 at FF. The worst are
  ``place17800/A`` (187.9 ps, a data net) and ``clkslew_buf_1/A`` (180.3 ps,
  the net from ``clkbuf_6_30__f_core_clk_regs`` to its leaf buffers and
  clock-slew buffers).

Its figures: die 55,334 um2 (inside the outline goal), cell area 11,946 um2,
power 102.65 mW, static IR drop 1.48% on VDD and 0.73% on VSS. The own
checks on its final database, with its extracted parasitics:

* utilisation 52.69%, aspect 1.3001: pass; SLVT 5.77% of 81,464 cells:
  pass; hold buffers 2.35% of cell area (2,776): pass; port paths behind a
  clock gate: none, pass;
* clocks: fail. ``core_clk`` insertion at SS 331.2 to 523.1 ps, mean 419.5,
  skew 191.9 ps (FF: mean 270.1, skew 140.1); ``cfg_clk`` 48.1 ps after
  ``core_clk`` at SS against 30 ps, and 0.8 ps at FF; the ten SRAM clock
  leads 40.7 to 81.8 ps at SS and 28.8 to 44.0 ps at FF, inside their
  bounds;
* slew: fail. 22 nets over 150 ps at SS (20 signal, 2 clock), worst 187.9 ps,
  and 716 signal nets between 110 and 150 ps;
* scan shift of the final netlist through all eight chains (2,236 bits, no
  mismatch) and the four-state reset simulation (12 control outputs known
  from 4 ``cfg_clk`` cycles into reset): pass.

The hold misses at FF are all inputs on the host stream into
``u_host_rx``. Sign-off times one corner at a time, and at FF it counts the
port budgets from ``u_realign.s1_data[297]``, at the mean arrival of 243.7 ps;
``u_host_rx.port_payload_len[15]`` is clocked at 289.7 ps, 46 ps later. The
ECO of run signoff-1 read the same database as +2.65 ps of hold. Its session
read the constraints before the extraction, so the register that the port
budgets count from was chosen with unloaded clock wires. Commit 51b56c5
reads them after the extraction, and the SPEF once more after them; the
ECO's session then read the routed database as -12.81 ps of setup (TNS
-102.88 ps, sign-off's to the picosecond) and -10.02 ps of hold, 1.1 ps from
sign-off. The flow's global-route stage reads its constraints before any
parasitics too; the ECO is where port hold is settled, and that stage was
left as it is.

The ECO again
=============

With commits 7039ee0 and 51b56c5 in the checkout, ``make signoff`` redid the
ECO's repair from ``route.odb`` (20:12 to 20:22) and routed the result:

* ``cfg_clk`` 50.1 ps late at SS and 3.1 ps at FF, one delay buffer of
  23.8 ps taken out; 8 clock-slew buffers;
* ``repair_design``: 333 slew misses, 366 buffers and 36 resized cells;
* setup from -24.3 ps (the repair's own figure) to +5.5 ps by 43 resized
  cells (RSZ-0075 on ``u_realign.line_data``, as before);
* hold from -14.3 ps to -5.3 ps at ``u_host_rx.port_count[4]`` with 5
  buffers (RSZ-0064). The pass for the misses that repair leaves placed
  nothing: it looked the five endpoints up in the database by their timing
  names, whose brackets are not escaped there, and found none. Commit
  c485da4 mends that and puts the cell on the path where setup allows,
  after this run.
* 487 cells legalised with the unchanged cells locked; 530 routed nets
  changed.

The routing session removed the wires of all 83,446 routed nets, routed
globally (overflow 7, on M6) and in detail from scratch on 12 threads: 1 h 42
min, peak 38.2 GB, clean after five passes::

   =========== ===========
   Pass        Violations
   =========== ===========
   0           22,192
   1           4,555
   2           3,355
   3           93
   4           0
   =========== ===========

No antenna violation was found, so no repair round followed. The ECO's
report session then extracted the routed database (its constraints still
read before the extraction, which commit 2dfc392 corrects after this run,
so its hold figures count from a stale reference)::

   clock latency core_clk ss  mean  408.9 ps, min  322.4, max  524.2, spread 201.8
   clock latency cfg_clk  ss  mean  436.7 ps, min  431.9, max  439.5, spread   7.6
   worst slack max -15.44
   worst slack min -7.95
   tns max -105.22

The repair's +5.5 ps of setup did not survive the new routing: every wire
was laid again, so the slacks are those of a new routing of the repaired
placement and not of the repaired routing. The ECO as it stands therefore
does not converge: its edits are judged on one routing and signed on
another.

Sign-off of the ECO's database
==============================

``make signoff`` went on from the ECO's database to the final database and
GDS (22:20), the whole ``signoff`` run with ``--record`` (35 minutes, beside
CI run ci-4) and the own checks. The run ends SIGNOFF FAIL: 25 classes
pass, and:

* clocks fail: one register clock pin, ``u_stage.write_data_q[433]/CLK``, at
  72.7 ps against the command's 60 ps at TT, in both modes. The class
  passed on the database before the ECO.
* slack is open: setup at SS -15.4 ps, 18 of 30,177 endpoints, TNS -0.105
  ns, worst ``u_host_rx.count[1]`` into ``u_realign.s1_data[98]``; hold at FF
  -7.9 ps, 7 endpoints, -25.5 ps in all, worst
  ``u_ingest.g_entry[6].stored[86]`` into the scan input of
  ``u_hdr_store.hs_rd_data[978]``, in both modes; hold at SS and TT passes.
* electrical is open: 59 pins over 150 ps at SS, worst
  ``u_host_rx.port_payload_len[15]/D`` at 192.3 ps, driven by the ECO's hold
  buffer ``hold33662`` (HB4xp67) across a long wire; 8 at TT, 10 at FF
  (``clkslew_buf_19/A`` 157.7 ps).

Its figures: die 55,334 um2, cell area 11,982 um2, wire 1,026,400 um, power
102.82 mW, static IR drop 1.50% on VDD and 0.75% on VSS. The own checks on the final database:

* utilisation 52.69%, aspect 1.3001: pass; SLVT 5.97% of 81,874 cells: pass;
  hold buffers 2.38% of cell area (2,813): pass; port gates: pass;
* clocks: pass. ``cfg_clk`` 25.5 ps after ``core_clk`` at SS and 13.1 ps
  before it at FF; ``core_clk`` insertion at SS 332.9 to 535.6 ps, mean
  420.1, skew 202.7 ps (FF: mean 270.7, skew 144.9); SRAM leads within
  their bounds;
* slew: fail. 34 nets over 150 ps at SS (31 signal, 3 clock), worst 192.3 ps,
  578 signal nets between 110 and 150 ps.

Comparison
==========

=============================== ======================== ========================
Figure                          signoff-2a (before ECO)  signoff-2 (after ECO)
=============================== ======================== ========================
Verdict                         OPEN                     FAIL (clocks)
Setup at SS                     -12.8 ps, 20, -0.103 ns  -15.4 ps, 18, -0.105 ns
Hold at FF, both modes          -11.1 ps, 12 endpoints   -7.9 ps, 7 endpoints
Pins over 150 ps, SS            39                       59
Nets over 150 ps (check-slew)   22                       34
cfg_clk after core_clk, SS/FF   48.1 / 0.8 ps            25.5 / -13.1 ps
core_clk mean and skew, SS      419.5 / 191.9 ps         420.1 / 202.7 ps
Hold buffers, share of area     2.35%                    2.38%
IR drop, VDD and VSS            1.48%, 0.73%             1.50%, 0.75%
Cell area                       11,946 um2               11,982 um2
=============================== ======================== ========================

The ECO won its cfg_clk trim and some hold, and lost setup, transition and a
clock pin to the new routing. The database before the ECO is the better of
the two, and the hand-off views of A0 are built from it (run signoff-2a's
``build/tso_route``). The ECO stage needs a router that takes up the routed
block, or a repair made on the final routing, before it can close anything;
with setup missed in three attempts (route-2, signoff-2a, signoff-2), the
class stays pending with its best figure, -12.8 ps.

The scan shift (8 chains, 2,234 bits, no mismatch) and the four-state reset
simulation passed on the final netlist. ``make signoff`` then went on to B0:
its repair ran on this database with commit 51b56c5's ``eco/b0.tcl`` (which
reads B0's constraints before A0's parasitics), and its routing was stopped
by hand in its global route, to keep the machine free for CI. Those results
are not recorded; B0 was repaired on the better database instead (run b0-2
below).

Run b0-2: B0's repair on run signoff-2a's database
==================================================

B0's repair (``eco/b0.tcl`` of commit 2106248, which reads B0's constraints
after A0's parasitics) ran by hand on the database of run signoff-2a with
the SPEF of its sign-off run, up to routing::

   make build/tso_b0/placed.odb TSO_BUILD=build/tso_route A0_SPEF_DIR=build/signoff/tso_route/parasitics B0_THREADS=6

(with the folders under the run's build folder). Under B0's constraints the
A0 database read -12.81 ps of setup (sign-off's -12.8) and -15.02 ps of hold
with 32 endpoints failing, against -11.1 ps at A0's 5 ps in sign-off, one
corner at a time. The repair gave::

   [INFO RSZ-0038] Inserted 1514 buffers in 1111 nets.
   setup: 20 resized cells, worst slack +0.199 ps
   [INFO RSZ-0046] Found 66 endpoints with hold violations.
   hold: final -7.535 ps at u_host_rx.port_count[4]$_SDFF_PP1_/D, 6 buffers (RSZ-0064)
   ECO cells: 1590 added, 235 resized, 0 resizes given up
   ECO moves: 82 cells, largest 1.620 um
   ECO nets rerouted: 3094

The project's checks on ``placed.odb`` against A0's final database::

   eco: PASS 1590 added, 235 resized, 82 moved, 2.24% of 81464, largest move 1.620 um (8 s)
   hold_area: PASS hold buffers 2.38% of cell area (2852, 287.8 um2), limit 8.0% (3 s)
   slvt: PASS SLVT 6.20% of 83054 cells, limit 28.0% (2 s)

B0's hold is not met even in the repair's own estimate: the endpoint that
A0's ECO left (``u_host_rx.port_count[4]``, fed by the ``host_tkeep`` count)
stops the repair here too, and B0's script has no pass for what repair
leaves. B0 was not routed in this session, so it has no final database,
GDS, sign-off run or views.

Views of the better database
============================

The views of A0 were built from run signoff-2a's database and its sign-off
SPEF, and read back::

   make views-a0 A0_DB=build/tso_route/final.odb A0_SPEF_DIR=build/signoff/tso_route/parasitics VIEWS_THREADS=2
   make check-views VIEWS_REVISIONS=a0
   views: PASS a0, 11 views read back (214 s)

The views took 7 minutes on 2 threads. ``make views-selftest`` on them
failed, as it must, on each of its six faulty copies (``views-selftest: PASS
6 of 6 bad views failed``).

Runs b0-3 and b0-4: B0's leftover hold pass
===========================================

B0's repair stops at the same endpoint as A0's ECO. Both runs repeat run
b0-2 on the same database with the ECO's pass for what repair leaves added
to ``eco/b0.tcl`` (setup margin 0, B0's 2 ps hold margin, BUFx2, HB1xp67 and
HB2xp67 to choose from).

In run b0-3 the pass put each cell before the input pin with the most setup
slack on the endpoint's worst hold path, and lifted hold by about 1 ps
each: the count's short paths from 64 ``host_tkeep`` inputs meet only near
the register, so a cell on one branch leaves the next branch the worst::

   hold left: u_host_rx.port_count[4]$_SDFF_PP1_/D HB1xp67_ASAP7_75t_R before _106108_/B, hold -7.5 -> -6.3 ps, setup there 222.9 -> 193.7 ps
   hold left: 5 delay cells placed, 4 endpoints still within 2 ps
   worst slack min -6.26

In run b0-4 (the pass of commit b74918a) it takes the pin nearest the
endpoint with 30 ps of setup beyond the margin, and found it at the D pins
themselves, whose setup had 43 to 81 ps to spare::

   hold left: u_host_rx.port_count[4]$_SDFF_PP1_/D BUFx2_ASAP7_75t_R before u_host_rx.port_count[4]$_SDFF_PP1_/D, hold -7.5 -> 2.9 ps, setup there 43.2 -> 14.5 ps
   hold left: round 0, 5 delay cells placed, 0 endpoints still within 2 ps
   worst slack max 0.20
   worst slack min 2.00
   ECO cells: 1595 added, 235 resized, 0 resizes given up
   ECO moves: 82 cells, largest 1.620 um

   eco: PASS 1595 added, 235 resized, 82 moved, 2.25% of 81464, largest move 1.620 um (11 s)
   hold_area: PASS hold buffers 2.39% of cell area (2857, 288.2 um2), limit 8.0% (2 s)
   slvt: PASS SLVT 6.20% of 83059 cells, limit 28.0% (2 s)

Why ``repair_timing -hold`` left these pins, where one BUFx2 fits, was not
found. Run b0-4 meets B0's hold, setup and transition targets in the
repair's estimate before routing; B0 is still not routed, so none of it is
signed.
