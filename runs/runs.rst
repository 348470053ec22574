.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of the runs of sublette-tso
.. ---------------------------------------------------------------------------

=================
sublette-tso runs
=================

Every run that decided something is listed below, failed ones too. Slacks
are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, with ideal clocks and placement parasitics until the clock tree
exists. Hold is at the same corner with ideal clocks up to placement. From the
clock tree on, clocks are propagated, SS and FF are loaded together, and each
slack is the worse of the two. Overflow is the global router's total, and
area is the standard-cell area, which is OpenROAD's design area less the ten
macros (18,801 um2).

========== ================= ========= ========== ======== ======== ====== ===========
Run        Stage reached     WNS       TNS        Hold     Overflow DRC    Cell area
========== ================= ========= ========== ======== ======== ====== ===========
synth-1    synthesis         none      none       none     none     none   8,567 um2
place-1    global route      -373 ps   -252.6 ns  +14.9    0        none   12,384 um2
place-1b   global route      -329 ps   -265.9 ns  +15.1    627      none   12,406 um2
place-2    placement         -198 ps   -11.8 ns   +15.0    not run  none   11,299 um2
place-3    placement         -154 ps   -38.7 ns   +14.6    not run  none   11,445 um2
place-4    placement, failed -50 ps    -0.31 ns   +14.6    not run  none   11,460 um2
place-5    placement         -35 ps    -0.09 ns   +14.6    not run  none   11,455 um2
cts-1      clock tree        not read  not read   not read not run  none   12,866 um2
cts-2      clock tree        -78 ps    -0.82 ns   +9.9     not run  none   12,308 um2
place-6    placement         +7 ps     0.00 ns    +14.6    not run  none   11,286 um2
cts-3      clock tree        -82 ps    -0.12 ns   +6.9     not run  none   12,213 um2
route-1    detailed, stopped -103 ps   -2.70 ns   -36.9    210      34,762 12,213 um2
place-7    placement         +6 ps     0.00 ns    +14.5    25       none   11,270 um2
cts-4      clock tree        -3 ps     -0.003 ns  -6.5     not run  none   12,034 um2
route-2    GDS, sign-off     -21 ps    -0.14 ns   -1.3     29       0      11,939 um2
b0-1       ECO, not routed   +0.1 ps   0.00 ns    +2.1     not read none   12,066 um2
synth-2    placement         +10 ps    0.00 ns    not kept not run  none   not kept
cts-5      clock-fix trials  -8.7 ps   not kept   -26.4    not run  none   not kept
eco-1      ECO, not routed   -20.7 ps  -0.14 ns   -1.3     not read none   not kept
signoff-1  ECO, stopped      -12.8 ps  -0.13 ns   +2.6     24       0      12,134 um2
signoff-2a GDS, sign-off     -12.8 ps  -0.103 ns  -11.1    24       0      11,946 um2
signoff-2  GDS, sign-off     -15.4 ps  -0.105 ns  -7.9     7        0      11,982 um2
b0-2       ECO, not routed   +0.2 ps   0.00 ns    -7.5     not read none   12,078 um2
b0-3       ECO, not routed   +0.2 ps   0.00 ns    -6.3     not read none   not read
b0-4       ECO, not routed   +0.2 ps   0.00 ns    +2.0     not read none   12,078 um2
eco-3      ECO, routing      +8.1 ps   0.00 ns    +4.0     not read 83     not read
           stopped
eco-4      ECO, not routed   +8.1 ps   0.00 ns    +4.0     not read none   not read
b0-5       ECO, routing      +0.35 ps  0.00 ns    +2.0     not read 7,175  not read
           stopped
signoff-3  GDS, sign-off     -22.1 ps  -0.035 ns  -4.97    not read 0      not read
           machine lost
eco-5      ECO, not routed   +8.06 ps  0.00 ns    +4.02    not read none   not read
signoff-4  GDS, sign-off     -7.6 ps   -0.024 ns  -6.2     not read 0      12,000 um2
b0-6       GDS, sign-off     -28.1 ps  -0.559 ns  -3.1     not read 0      12,136 um2
eco-6      swaps, routed     +0.50 ps  0.00 ns    -6.22    not read 0      not read
signoff-5  GDS, sign-off     +0.50 ps  0.00 ns    +0.12    not read 0      12,000 um2
signoff-6  ECO routing,      -12.81 ps -0.103 ns  -10.02   not read 0      not read
           session ended
swap-1     swaps, routed     +0.08 ps  0.00 ns    -2.10    not read 0      not read
signoff-7  ECO, every net    +0.08 ps  0.00 ns    +2.15    not read 156    not read
           routed, running
signoff-8  GDS, sign-off     +0.02 ps  0.00 ns    -1.13    not read 0      11,949 um2
b0-7       ECO, not routed   +0.81 ps  0.00 ns    +2.04    not read none   not read
signoff-9  GDS, sign-off     +0.02 ps  0.00 ns    +3.22    not read 0      11,949 um2
signoff-10 ECO, routed       +5.60 ps  0.00 ns    -3.23    not read 0      not read
           session ended
signoff-11 GDS, sign-off     +5.60 ps  0.00 ns    -1.34    not read 0      11,949 um2
signoff-12 tree, stopped     -51.0 ps  -12.93 ns  -25.6    not run  none   11,631 um2
signoff-13 GDS, sign-off     +1.07 ps  0.00 ns    +3.14    not read 0      12,392 um2
signoff-14 tree, stopped     -262.0 ps not read   -110.4   not run  none   12,020 um2
signoff-15 GDS, sign-off     +3.78 ps  0.00 ns    +3.13    not read 0      12,913 um2
b0-8       GDS, sign-off     +0.68 ps  0.00 ns    +0.80    not read 0      13,057 um2
========== ================= ========= ========== ======== ======== ====== ===========

Run place-1b is the alternative macro arrangement of record place-1. Runs
cts-1 and cts-2 start from the database of run place-5 (RTL of commit
3838f64), runs place-6 onwards from the frozen RTL of commit 3d613ee. Run
route-1's slacks at global route use the router's parasitics before any
repair at that stage, and its DRC figure is the detailed router's violation
count after its first pass, when the run was stopped. Run place-7's overflow
is that of a five-pass global route of the placed database. Run route-2's
slacks, DRC count and cell area are those of the whole ``signoff`` run on its
final database, with extracted parasitics, setup at SS and hold at FF.
Run b0-1 is the B0 ECO on the final database of run route-2, with B0's
10 ps of hold uncertainty. Its slacks are the repair session's estimate
before detailed routing, with A0's extracted parasitics on the nets that
the ECO left alone and SS and FF loaded, and its cell area is that of the
database before routing.
Run synth-2 is the RTL of commit 55e08cd placed; its slack is that of the
placement stage. Run cts-5's slacks are those of its best clock-fix trial
(sink clusters of 30 and 80 um). Run eco-1's slacks are its extraction of
route-2's routed database before the ECO's edits; its routing never ended.
The figures marked not kept were in logs that were lost with the machine.
Run signoff-1's slacks are the ECO stage's extraction of its routed
database before any edit, with sign-off's rules and SS and FF loaded; its
DRC figure is the detailed router's final count, and its cell area that of
the global-route stage. Run signoff-2a is the
whole ``signoff`` run on run signoff-1's routed database before the ECO,
and run signoff-2 the whole run on the same database through the ECO and
routed again; their slacks, DRC counts and cell areas are the sign-off
runs', setup at SS and hold at FF, and their overflow that of the global
route under each (the flow's stage for signoff-2a, the ECO's for
signoff-2). Runs b0-2 to b0-4 are B0's repair on run signoff-2a's database, with the
repair session's estimate as for run b0-1, and their cell area is that of
the hold-area check (taps, fillers and decaps left out). Runs eco-3, eco-4
and b0-5 are the ECO's and B0's repair with placement estimates on the nets
that they change and the extraction on the rest; their slacks are the
repair sessions' estimates, both modes, and their DRC figures the
detailed router's count when it was stopped (run eco-3's in its best
routing try, a; run b0-5's after its first pass). Runs signoff-4 (A0) and
b0-6 (B0, the same ``make signoff``) give the whole ``signoff`` runs'
slacks, TNS at SS and the detailed router's final count; their overflow was
not read and their cell area is the command's. Run signoff-3's figures were
read from its log while it ran, since its machine and build folder were
lost (signoff-4.rst); run eco-5's are its repair session's estimate, and
run eco-6's the swap stage's own reading of the routed database with its
extraction. Run signoff-6's slacks are the ECO's extraction of its routed
database before any edit (the run had not ended when it was recorded),
and run swap-1's the swap stage's own reading of that database after its
swaps, with no ECO before them; their DRC figure is the detailed router's
final count. Run signoff-6 ended with its session in the ECO's routing.
Run signoff-7's slacks are its ECO's estimate after legalisation (the
extracted wires of the unchanged nets, placement estimates of the 53 that
it changed), and its DRC figure the detailed router's count after it
had routed those nets alone, before it routed every net again. Run
signoff-8's slacks, DRC count and cell area are its whole ``signoff`` run's
on A0, as for run signoff-4. Run b0-7 is B0's repair on run signoff-8's
final database, with the repair session's estimate as for runs b0-2 to
b0-4. Run signoff-9's figures are its whole ``signoff`` run's on A0.
Run signoff-10's slacks are the ECO's own extraction of its routed
database at commit 6da55de, before the swaps, with SS and FF loaded, and
its DRC figure the router's final count on the 108 nets that ECO changed;
that ECO was then run again at commit 87bae76 (signoff-10.rst), and the
run ended with its session in the ECO's routing at commit 7b1fae2. Run
signoff-11's figures are its whole ``signoff`` run's on A0. Run
signoff-12 is the first layout of the repaired RTL (commit fd4df1f), and
its figures are the tree stage's own after its repair, with placement
parasitics, before the stage stopped. Run signoff-13's figures are its whole
``signoff`` run's on A0 (the repaired RTL), which ended SIGNOFF PASS. Run
signoff-14 is the first layout of the RTL mended for P9 and P10 (design
review, section 3), and its figures are the tree stage's own before its
repair, with placement parasitics, and the cell area at placement. Run
signoff-15's figures are its whole ``signoff`` run's on A0 (the mended
RTL of commit 3a9e8bd, laid out with the flow of commit cce46c2), which
ended SIGNOFF PASS. Run b0-8 is B0 within run signoff-15, built from
its A0; its figures are its ``signoff`` run's (hold at 10 ps of
uncertainty), which ended SIGNOFF FAIL on 34 pins over 110 ps at SS and on
a pending slack row that nothing failed under.

The records are:

* synth-1: first synthesis and the choice of ``DESC_DEPTH`` (synth-1.rst)
* place-1: first placement and the macro arrangement (place-1.rst)
* place-2: host input paths shortened (place-2.rst)
* place-3: RTL paths after run place-2 (place-3.rst)
* place-4: setup repair, unconnected repair buffers (place-4.rst)
* place-5: placement within the 5% bound (place-5.rst)
* cts-1, cts-2: first clock trees, scan order and hold buffers (cts-1.rst)
* place-6, cts-3: frozen RTL through the clock tree (place-6.rst)
* route-1: routing of A0, stopped in detailed routing (route-1.rst)
* place-7, cts-4, route-2: host pins spread, A0 routed to GDS and signed off
  whole (route-2.rst)
* ci-1: CI's time, in parts and whole (ci-1.rst)
* b0-1: B0 repaired on the database of run route-2, detailed routing
  stopped (b0-1.rst)
* synth-2, cts-5, eco-1: select replicas kept through synthesis, clock-tree
  trials and the first timing-ECO trials on route-2's databases (cts-5.rst)
* signoff-1: the first ``make signoff`` from a clean checkout, routed clean
  and stopped in the timing ECO's routing (signoff-1.rst)
* signoff-2, signoff-2a, b0-2 to b0-4: the ECO's router on the routed
  block, the sign-off runs before and after the ECO, and B0's repair on the
  better database (signoff-2.rst)
* ci-4 to ci-6: CI with the check self-test side by side, before and after
  CI's placement got its stamp (ci-1.rst)
* eco-3, eco-4, b0-5: the ECO's and B0's repair with estimates on their
  changed nets, and five tries at routing the changed nets alone (eco-3.rst)
* signoff-3, eco-5, signoff-4, b0-6, eco-6: a whole ``make signoff`` lost
  with its machine during sign-off, the ECO's repeater pass tried on its
  database, the first whole ``make signoff`` from a clean checkout through
  A0 and B0 in one session, threshold-voltage swaps on its routed
  database, and A0 signed again with them (signoff-5) (signoff-4.rst)
* signoff-6, swap-1: ``make signoff`` with the swap stage's transition
  pass and B0's swap stage, recorded while it ran, and the swap stage on
  the routed database before the ECO (signoff-6.rst)
* signoff-7: ``make signoff`` with the timing ECO that swaps first and
  routes only the nets that it changes, and its stops (signoff-7.rst)
* signoff-8: ``make signoff`` again, the tree's non-default rules as the
  cause of the stall in routing the changed nets alone, and A0 signed with
  no pin over the transition limit and one hold miss, and B0's repair on
  it, stopped before routing (b0-7) (signoff-8.rst)
* signoff-9: the hold stage after the ECO's swaps for run signoff-8's one
  hold miss, and A0's first SIGNOFF PASS (signoff-9.rst)
* signoff-10: ``make signoff`` from an empty folder on a new machine,
  which repeated run signoff-8 to the ECO's routing; A0's clock nets over
  the specification's 110 ps, the check that now reads them, the ECO's
  clock aim lowered to 110 ps, and the make resumed with it
  (signoff-10.rst)
* signoff-11: ``make signoff`` from an empty folder with the clock nets
  repeated down to 110 ps, the swap stage timed incrementally, the hold
  stage's timer error, A0's sign-off with every clock net within 110 ps
  and one hold miss of 1.343 ps that the hold stage's own routing made,
  and a second round of the hold stage (signoff-11.rst)
* signoff-12: the first layout of the RTL repaired after tests at the
  ports, stopped in the tree stage by a scan input found by name, and the
  flow's repair of that (signoff-12.rst)
* signoff-13: ``make signoff`` on the repaired RTL, a clock net behind the
  staging write gate at 311 ps mended by a repeater, cfg_clk balanced
  after the ECO by flavour swaps in its delay chain, a clock sink moved off
  a third-level net, and A0 signed off (SIGNOFF PASS, every own check
  passed); B0 not built in it (signoff-13.rst)
* signoff-14: the first layout of the mended RTL, stopped in synthesis by
  write registers kept as memories and at the tree stage by the write
  gates' enables behind the read decision (signoff-14.rst)
* signoff-15: ``make signoff`` on the mended RTL, routed clean, setup closed
  by swaps after routing, a scan flop's net over the transition limit that
  the ECO skipped, the make taken up with the ECO's repeater rule mended,
  three clock sinks moved in the hold stage, and A0 signed off (SIGNOFF
  PASS, every own check passed); B0 built in it as run b0-8, setup and
  hold met and 34 pins over B0's transition limit (signoff-15.rst)

The file runs/signoff.csv holds the figures of the last whole ``signoff``
run, written by the command's ``--record`` in ``make signoff``. Its rows
for A0 (``tso``) now come from run signoff-15. Its rows for B0
(``tso_b0``) are still run signoff-4's: in run signoff-13 B0 was not
built, and the command's record of that B0 run, which held only the
bench and synthesis figures of a run without a database, was not kept.

The project's own checks were each seen to fail once on a bad input:

* The floorplan and scan check (``make check-floorplan``) passed on a DEF of a
  placed design and failed on the same DEF with ``u_stage.u_bank0_low.u_macro``
  turned from FN to N (``FAIL orientation 4 of 5 pairs`` and ``FAIL
  channel_keepouts 4 of 5``).
* The placement stage's supply check stopped run place-4 on 178 unconnected
  supply pins. Run on its own (``make place-faults``), the stage's fault
  check failed on a copy of CI's placed database with one cell's VDD pin cut
  and another moved off its site.
* Each bench group added for a mutant survivor failed on the RTL with that
  mutant applied by hand.
* The scan and four-state simulations (``make gate-selftest``) failed on six
  bad netlists: chain 0 cut to 1,467 flops (unbalanced), ``scan_out[5]``
  moved onto a synchroniser flop, the middle flop of chain 7 with its scan
  input tied low (found by the structure check and by simulation, 13 of 33
  bits wrong), chain 7's polarity flipped (33 of 33 bits wrong), and the
  clock of the ``cipher_tvalid`` flop tied low (``cipher_tvalid`` unknown
  after reset). The four-state simulation also failed on the RTL of commit
  c8e12fb, whose ``axil_bresp`` and ``axil_rresp`` had no reset.
* The layout and timing checks (``make checks-selftest``) each failed on a bad
  input: a utilisation target of 60%, every cell swapped to its SLVT twin
  (35.00%), 10,761 added ``hold`` buffers (10.00%), a clock gate in front of
  ``u_host_rx.port_data[0]``, 20 buffers after the cfg_clk pin (485.1 ps
  apart), a slew limit of 20 ps, the untreed clock nets of CI's placed
  database judged as a tree against the clock-net limit of 110 ps (25 clock
  nets over it, in CI's run of commit 6da55de), one cell in 15 swapped to its flavour
  twin (5,030 resized, 6.67%) and one cell moved 3 um against the ECO
  change check.
* The views check (``make views-selftest``) failed on six faulty copies of
  the views of run route-2's database: no netlist, a LEF without the pin
  ``host_tdata[0]``, a GDS whose cell ``tso`` is empty, the TT Liberty model
  cut in half (a syntax error at line 14,144), a functional SDC that sources
  ``constraints/tso_func.sdc`` by a relative path, and the SS SPEF cut in
  half (a syntax error at line 2,906,113).

CI runs ``make gate-selftest`` and ``make checks-selftest`` on every landing.
The views self-test needs a routed database, so ``make signoff`` runs it. A
self-test passes only when every check fails on its bad input.
