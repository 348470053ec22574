# sublette-tso

sublette-tso is the transmit TCP segmentation engine of one 400G DPU port. It
takes large sends from host DMA on a 512-bit AXI4-Stream, cuts the payload at
the MSS, gives every segment its own patched outer IPv4, UDP, VXLAN, inner
Ethernet, inner IPv4, ESP and TCP header and an ESP trailer, and streams the
segments to the AES-GCM cipher lanes on a second 512-bit stream with credits.
It is one flat block, `tso`, in ASAP7 at 1.06 GHz (943 ps), with ten SRAM
macros and about 70,000 standard cells.

![A0's final database, run signoff-15](runs/signoff-15.png)

The picture shows A0's final database of run signoff-15 (`make picture
PICTURE_DB=build/tso/final.odb`): the staging buffer
along the north edge, the header store and SA tables along the south edge,
host pins spread over the west edge and cipher pins on the east edge. Cells
are grey by density, and fillers are left out.

## Status

A0 is signed off on the RTL as it stands. Tests at the ports of the
repaired A0 found two more causes of 11-cycle segments (a counter command
taken in the cycle of a segment's ESN request, and a staging write blocked
by a read after a send longer than declared), listed with their repairs
and bench groups in *sublette-tso design review*, section 3 (P9 and P10).
The RTL was reopened for them (commits aca905e, dd951cc and 3a9e8bd). Run
signoff-15, `make signoff` from an empty folder at commit 3a9e8bd, taken
up after the timing ECO at commit cce46c2 (whose repeater rule had skipped
one scan flop's net over the transition limit) and after a session's end
at commit f61e310 (records only since cce46c2), built A0 of that RTL. Its
`signoff` run ended SIGNOFF PASS with 27 classes passed: setup at SS
+3.784 ps, hold at FF +3.126 ps in both modes, no pin over 150 ps at any
corner (worst 146.7 ps at SS), every clock pin within 60 ps at TT (worst
42.9 ps), IR drop 1.30% on VDD and 0.64% on VSS. Every own check and both
gate simulations passed on that database, with every clock net within the
specification's 110 ps at SS (worst 106.8 ps, extracted, `make
check-slew`) and `cfg_clk`'s mean arrival 11.1 ps after `core_clk`'s at SS
and 17.9 ps before it at FF (runs/signoff-15.rst). Run signoff-14 was
stopped twice on the way, in synthesis and at the tree stage, and both
causes were mended in the RTL (runs/signoff-14.rst).

Before that, A0 of the RTL repaired for the faults P1 to P8 (*sublette-tso
design review*, section 2: a key write that missed segments which had
already taken their ESN, readies that could change between clock edges or
stay high at a reset edge, resets of the two domains close together, idle
cycles at the cipher port, header latencies of 11 and 12 cycles, and a
clock-path limit in the SDC that no tool applies) was signed off in run
signoff-13 (commit 4d22bf7, SIGNOFF PASS, runs/signoff-13.rst). That
result is of the RTL before P9 and P10 and no longer stands for A0.

One weakness of the mended RTL is known. The hold on `host_tready`
estimates cautiously after beats that the host shortened, after a send
whose length disagrees with its sideband, and at the first segments of a
send that closely follows others, so the cipher port can idle for a cycle
or two there (*sublette-tso interface*, section 3.5). The bench's idle
check gives the first segment of a send after one whose length disagrees
two idle cycles, in the `tail_past_*` groups of run `short_sends` that
need them. Scratch runs of random traffic, not committed, found such idle
cycles and no segment over 10 cycles. Three mutants survive the bench (two
in the hold's estimates, one in the ingest unit's template capture),
within the mutant bars, the same three as before the mend. On the RTL
before the mend, simulation with probes inside the design found that none
of them changes what the documents state at the ports, so no test was
written for them; that was not repeated on the mended RTL.

* A0 (`signoff/tso.toml`): SIGNOFF PASS on the mended RTL (commit
  3a9e8bd), run signoff-15 (final database of `make signoff` taken up at
  commit f61e310).
* B0 (`signoff/tso_b0.toml`): SIGNOFF FAIL in run b0-6 (run signoff-4's
  `make signoff`), which stands: setup -28.1 ps on 59 endpoints, hold
  -3.1 ps at FF at 10 ps of uncertainty, 447 pins over 110 ps at SS, and
  A0's frozen clock pin over 60 ps at TT. B0 then changed 1,489 of A0's
  81,896 logic instances (1.73% against 4%), largest move 1.674 um, hold
  buffers 2.41% of cell area; `frozen` and `equiv` passed. B0's new order
  (swaps on A0's final database first, then the repair, only the changed
  nets routed again) gave, on run signoff-8's database, 1,116 cells added,
  29 resized and 9 moved (1.42%, largest move 1.026 um) with setup
  +0.81 ps and hold +2.04 ps in its estimate, and was stopped before its
  routing of 1,935 nets (run b0-7). B0 was not built in run signoff-11,
  which was stopped before it because A0's final database missed hold,
  nor in run signoff-13, whose second A0 `signoff` run emptied the folder
  of A0's extraction that B0's first stage reads. In run signoff-15, B0
  of the mended RTL (run b0-8) read, in its `signoff` run, setup +0.684 ps
  and hold +0.797 ps at 10 ps of uncertainty, with 34 pins over 110 ps at
  SS (worst 161.5 ps), the one class left open (pending row
  `tso_b0:electrical`); 1,322 cells added, 958 resized and 15 moved, and
  `frozen` passed. That run ended SIGNOFF FAIL on the transition row and on
  the slack row, under which nothing failed any more and which is now
  removed (runs/signoff-15.rst). B0's own checks and views did not run.
* Release 1.0 is not made.

On this machine a whole `make signoff` takes longer than a working
session: in run signoff-13 A0's final database came about 5 h 45 min of
stage time after the start, and its `signoff` run took 17 minutes more on
12 jobs; B0, its sign-off and the views took 1 h 7 min more in run
signoff-4.

A0's timing ECO runs on the routed database in this order: threshold-voltage
swaps, which keep every wire; cfg_clk's trim; repeaters on clock nets over
110 ps at SS (over 150 ps before commit 6da55de); repeaters, stronger
drivers and delay cells for data nets where swaps can't mend a path (a
repeater beside the driver where the driver has no stronger cell, from
commit cce46c2), with
only the changed nets routed again among the others' wires; swaps once
more; the hold stage, which moves a clock sink over 55 ps at TT behind
the nearest clock buffer of its net (from commit ab026f1), balances
`cfg_clk` against `core_clk` by flavour swaps in `cfg_clk`'s delay chain,
which keep every wire (from commit 84031b7), puts a delay cell on each
endpoint still under 3 ps of hold, routes those nets alone and swaps
again; and, from commit e228464, a second round of the hold stage.
Three causes were found on the way. The clock tree's root
nets carry a double-spacing rule, under which the router flagged their
untouched pin stubs next to the rails and never mended them, so the kept
nets are routed without it and get it back afterwards (run signoff-8). The
router also moves wires of nets that it was not given, which took up to
6.6 ps of hold from host inputs that the ECO had not touched, hence the
hold stage (run signoff-9); the hold stage's own routing of 12 nets took
about 11 ps from another of those inputs (run signoff-11), hence its
second round.

The top level's view of the block is given in *sublette-tso integration
notes*.

The table lists the targets against what run signoff-15 measured for A0
on the mended RTL of commit 3a9e8bd (its whole `signoff` run, own checks
and gate simulations on the final database), and run b0-6 for B0, which
was built from the RTL before the repairs. The first four rows are
measured by `make function` at commit 3a9e8bd; run signoff-15's `signoff`
run measured the same latency, send time and mutant counts.

| Target | Specification | A0 measured | Run | A0 status | B0 (run b0-6) |
|---|---|---|---|---|---|
| 64 KB send at MSS 1,400 | at most 1,200 cycles | 1,156 cycles | function, 3a9e8bd | met | B0 not rebuilt on this RTL |
| Header latency, every segment | at most 10 cycles | 10 cycles | function, 3a9e8bd | met | B0 not rebuilt on this RTL |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | function, 3a9e8bd | met | same checks |
| RTL line and branch coverage | 90% | coverage class passed | function, 3a9e8bd | met | same checks |
| Outline | die 54,600 to 55,650 um2, aspect 1.3, 53% utilisation | die 55,334 um2, aspect 1.3001, 53.80% | signoff-15 | met | frozen, 55,334 um2 |
| SLVT share of cells | at most 28% | 6.29% of 89,659 cells | signoff-15 | met | 5.88% of 83,157 |
| Scan chains | 8 chains, balanced within 10% | 2,317 bits shifted clean through all eight on the final netlist | signoff-15 | met | the same on B0's netlist |
| Four-state reset simulation | every control output known | 12 outputs known from 4 cfg_clk cycles into reset | signoff-15 | met | the same on B0's netlist |
| cfg_clk against core_clk | mean arrivals within 30 ps | 11.1 ps at SS, -17.9 ps at FF, extracted | signoff-15 | met | frozen |
| Setup, both modes, SS | no negative slack | +3.784 ps | signoff-15 | met | -28.1 ps, 59 endpoints, TNS -0.559 ns |
| Hold, both modes, FF | no negative slack (B0 at 10 ps uncertainty) | +3.126 ps | signoff-15 | met | -3.1 ps, 10 endpoints |
| Maximum transition | 150 ps (A0), 110 ps (B0) | no pin over 150 ps at SS, TT or FF, worst 146.7 ps at SS | signoff-15 | met | 447 pins over 110 ps at SS, worst 216.4 ps |
| Clock-net transition | 110 ps at SS, A0 and B0 | no clock net over 110 ps, worst 106.8 ps, extracted (`make check-slew`) | signoff-15 | met | frozen A0 tree: not met in b0-6, which froze signoff-4's tree |
| Clock transition at sign-off | the command's clock limits | worst register clock pin 42.9 ps against 60 ps at TT | signoff-15 | met | one pin at 75.9 ps |
| Hold buffers at B0 | under 8% of cell area | A0 2.35% | signoff-15 | A0 figure | 2.41% |
| Cells changed by B0 | at most 4% of A0's logic cells, moves up to 2 um | | | | 1,261 added, 157 resized, 71 moved: 1.73% of 81,896, largest move 1.674 um |
| Routing and DRC | clean | 0 router violations, no judged DRC marker | signoff-15 | met | met |
| LVS | clean | passed | signoff-15 | met | passed |
| Static IR drop per rail | 2% at 3 mW per macro | 1.30% on VDD, 0.64% on VSS | signoff-15 | met | 1.54% on VDD, 0.75% on VSS |
| Clock insertion and skew (the command's) | | core_clk mean 432.7 ps at SS (own check); skew 135.9 ps | signoff-15 | | skew 188.5 ps |
| Power | | 105.5 mW | signoff-15 | | 103.17 mW |
| Standard cells | about 50,000 planned, corrected to 67,000, about 70,000 with the mended staging buffer | 70,435 after synthesis (the command's count; the flow's synthesis report reads 70,445) | signoff-15 | see below | A0's netlist before the repairs (run b0-6) |

The cell count is two fifths above the requirements' estimate of 50,000 even at
the smallest legal `DESC_DEPTH` (8), because every 512-bit stage is a register
of scan flops with only an inverted output. The planned size was corrected in
the specification, section 12, and nothing was added or removed to reach a
size. The locked limits' `cells` of 100,000 is not a planned size but a
ceiling: sign-off fails synthesis above 1.5 times it, so the block's planned
size of about 70,000 cells stands within it.

## RTL freeze

The RTL was frozen at commit 3d613ee, and commit 55e08cd then kept the
staging read port's select and bank registers as eight copies, because
every failing setup path of run route-2 started at the single
`u_stage.select_forward`. After run signoff-11 the RTL was reopened for the
faults P1 to P8 of the design review, section 2, and each change names its
fault in its commit message. The repaired RTL is that of commit 4d22bf7.
After run signoff-13 it was reopened for P9 and P10 (section 3 of the
review), and the mended RTL is that of commit 3a9e8bd.

## Tools

The project needs these tools on the path: the sign-off command `signoff`
(version 1.6d was used), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The
ASAP7 kit is the one in `$FLOW_HOME/platforms/asap7`. Only `signoff` decides
sign-off. The project's own scripts check what `signoff` does not measure.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks that the
committed cases are what the model makes, runs `signoff` on the lock, design,
bench, coverage and mutant checks, and takes the flow from synthesis through
global placement, scan stitching and legalisation (`make place-global`),
which stops before repair. On that database it judges the placement stage's
faults, holds the design to the floorplan and scan targets, runs `signoff
--early`, shifts a pattern through every scan chain, and runs the four-state
reset simulation, the utilisation, SLVT and port-gate checks, and each own
check on its bad inputs. Repair is left to `make place`, and the clock trees,
routing and the whole sign-off run, which take hours, to `make signoff`.

CI aims at 20 minutes. It takes `FLOW_THREADS` as its share of the machine
and runs its checks side by side wherever one does not need another's result,
the scan shift on the cores that the other checks leave. Run ci-6 took 17
minutes 23 seconds at `FLOW_THREADS=8` alone on the machine, and run ci-5 20
minutes 28 seconds beside other work (runs/ci-1.rst), against 47 minutes at
first. Synthesis and the timing-driven global placement take 14 of the 17
minutes, mostly on one core, before any check of the placed design can
start.

| Target | Action |
|---|---|
| `make cases` | regenerate `tests/cases` from the reference model |
| `make bench` | `signoff` lock, design and bench checks |
| `make function` | the same with coverage and mutants |
| `make early` | `signoff --early` on a placed database (`PLACED_DB=` selects it) |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | floorplan, scan swap and power grid |
| `make place` | placement, scan stitching and repair |
| `make place-global` | the same stopped before repair, as CI runs it (`build/tso/global.odb`) |
| `make place-faults` | the placement stage's faults on a placed database (`PLACED_DB=` selects it) |
| `make check-floorplan` | the floorplan and scan check (`PLACED_DB=` selects the database) |
| `make congestion` | probabilistic congestion estimate of the placement |
| `make cts` | clock trees, SRAM clock buffers, cfg_clk balance, scan restitch and repair |
| `make route` | global routing with repair, fill and detailed routing |
| `make eco` | the timing ECO on the routed database: extraction with sign-off's rules, threshold-voltage swaps for transition, setup and hold (every wire kept), then repeaters or stronger drivers on the nets still over the limit, hold buffers in both modes and `cfg_clk`'s trim, with only their nets routed again among the others' wires (every net only if that leaves violations), and fill |
| `make layout` | threshold-voltage swaps once more on the routed ECO database with its own extraction (no new routing), then the final database, netlist, DEF and GDS |
| `make scan-shift` | gate-level shift through every scan chain (`GATE_ODB=` selects the database, `GATE_JOBS=` the simulations side by side) |
| `make four-state` | four-state reset simulation of the gate netlist in Icarus |
| `make check-utilisation`, `check-slvt`, `check-clocks`, `check-slew`, `check-hold-area`, `check-port-gates` | the project's own layout and timing checks (`CHECK_DB=` selects the database) |
| `make gate-selftest`, `make checks-selftest` | each own check run on bad inputs, where it must fail |
| `make views` | hand-off views of A0 and B0 in `build/views/` (`views-a0`, `views-b0` for one) |
| `make check-views`, `make views-selftest` | each view read back by the tool that uses it, and the same check on faulty views, where it must fail |
| `make b0` | B0 from A0's final database and its sign-off parasitics: threshold-voltage swaps with B0's constraints, repair, routing of the changed nets among A0's wires, extraction and swaps once more, to GDS |
| `make check-eco` | cells added, resized and moved against a start database (`CHECK_START_DB=`) |
| `make b0-checks`, `make b0-gate` | the own checks and the gate simulations on B0's final database |
| `make signoff` | the whole block from a clean checkout to GDS, a full `signoff` run and the own checks on the final database, then the same for B0, and the views of both |
| `make signoff-record` | the same, renewing `runs/signoff.csv` |

Build results go to `build/`. A full run from a clean checkout rebuilds every
result from the committed files. Each stage of the flow records its inputs'
checksums beside its result (`flow/stamp.sh`), so a build folder that
outlives its checkout is taken up at the first stage whose inputs changed,
whatever the files' dates.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tso` |
| `tb/` | self-checking top-level testbench and the macro models |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | input cases and expected outputs made by the model |
| `constraints/` | SDC for the `func` and `shift` modes of A0 and B0 |
| `flow/` | synthesis settings, the floorplan, power, scan, placement, clock-tree, routing, ECO and finishing stages, and the hand-off views |
| `flow/checks/` | the project's own layout, timing, change and view checks |
| `eco/` | the B0 ECO on A0's routed database |
| `tests/gate/` | gate-level scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
