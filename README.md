# sublette-tso

sublette-tso is the transmit TCP segmentation engine of one 400G DPU port. It
takes large sends from host DMA on a 512-bit AXI4-Stream, cuts the payload at
the MSS, gives every segment its own patched outer IPv4, UDP, VXLAN, inner
Ethernet, inner IPv4, ESP and TCP header and an ESP trailer, and streams the
segments to the AES-GCM cipher lanes on a second 512-bit stream with credits.
It is one flat block, `tso`, in ASAP7 at 1.06 GHz (943 ps), with ten SRAM
macros and about 65,000 standard cells.

![A0's final database, run signoff-11](runs/signoff-11.png)

The picture shows A0's final database of run signoff-11 (`make picture
PICTURE_DB=build/tso/final.odb`): the staging buffer
along the north edge, the header store and SA tables along the south edge,
host pins spread over the west edge and cipher pins on the east edge. Cells
are grey by density, and fillers are left out.

## Status

A0 is not signed off. Its last whole sign-off run, run signoff-11, ends
SIGNOFF FAIL on one item of one class: hold at FF misses by 1.343 ps, in
both modes, on the input `host_tuser_payload_len[10]` into
`u_host_rx.port_payload_len[10]`. Every other class passes, and so does
every own check. Setup at SS is +5.599 ps, no pin is over 150 ps at any
corner (worst 146.7 ps at SS), every clock net is within the
specification's 110 ps at SS (worst 107.4 ps, extracted, `make
check-slew`), cfg_clk's mean arrival is 21.6 ps after core_clk's at SS and
14.8 ps before it at FF, and IR drop is 1.48% on VDD and 0.73% on VSS
(runs/signoff-11.rst).

Run signoff-11 is `make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j
12"` in a fresh clone with `build/` an empty folder, started at commit
f43e74b. It took 1 h 38 min to the routed database. The clone was pulled
to commit df576fa (the swap stage's script only) before the swap stage
began, and to commit 3d25628 (the hold stage's script only) after the hold
stage had stopped on an error of the timer; the same make then went on in
the same folder, where the content stamps kept every earlier stage. The
miss comes from the hold stage's own routing: routing its 12 nets took
about 11 ps of hold from that input, whose register it had not touched,
and swaps brought it back only to -2.32 ps in the flow's extraction.
Commit e228464 adds a second round of the hold stage for such a miss. In
the same build folder it put one delay cell in front of that register,
routed its two nets clean and read +3.20 ps of hold in both modes and
+5.60 ps of setup in the flow's extraction; its swaps, the final database
and sign-off had not run when this was written.

The earlier A0 sign-off, run signoff-9 (SIGNOFF PASS at commit 44d703c,
setup +0.019 ps, hold +3.221 ps), no longer stands for A0: its clock tree
leaves clock nets over the specification's 110 ps at SS (the clock root's
input `clkbuf_0_core_clk/A` at 146.9 ps in the command's report on run
signoff-8's final database), which no check read then. From commit
6da55de the timing ECO repeats clock nets down to 110 ps, and `make
check-slew` judges clock nets against it.

* A0 (`signoff/tso.toml`): SIGNOFF FAIL in run signoff-11, on hold at FF
  by 1.343 ps on one endpoint; 26 classes passed.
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
  which was stopped before it because A0's final database misses hold.
* Release 1.0 is not made.

On this machine a whole `make signoff` takes longer than a working
session: run signoff-11 reached A0's sign-off about 4 h 50 min after its
start, with 36 minutes lost to the hold stage's stop, and B0, its
sign-off and the views took 1 h 7 min more in run signoff-4.

A0's timing ECO runs on the routed database in this order: threshold-voltage
swaps, which keep every wire; cfg_clk's trim; repeaters on clock nets over
110 ps at SS (over 150 ps before commit 6da55de); repeaters, stronger
drivers and delay cells for data nets where swaps can't mend a path, with
only the changed nets routed again among the others' wires; swaps once
more; the hold stage, which puts a delay cell on each endpoint still under
3 ps of hold, routes those nets alone and swaps again; and, from commit
e228464, a second round of the hold stage. Three causes were found on the way. The clock tree's root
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

The table lists the targets against what run signoff-11 measured for A0
(its whole `signoff` run, own checks and gate simulations on the final
database), and run b0-6 for B0.

| Target | Specification | A0 measured | Run | A0 status | B0 (run b0-6) |
|---|---|---|---|---|---|
| 64 KB send at MSS 1,400 | at most 1,200 cycles | 1,163 cycles | signoff-11 | met | same RTL, 1,163 |
| Header latency, every segment | at most 10 cycles | 10 cycles | signoff-11 | met | same RTL, 10 |
| Mutants caught | 26 of 30, 14 of 20 | mutants class passed | signoff-11 | met | same RTL |
| RTL line and branch coverage | 90% | coverage class passed | signoff-11 | met | same RTL |
| Outline | die 54,600 to 55,650 um2, aspect 1.3, 53% utilisation | die 55,334 um2, aspect 1.3001, 52.69% | signoff-11 | met | frozen, 55,334 um2 |
| SLVT share of cells | at most 28% | 5.82% of 81,481 cells | signoff-11 | met | 5.88% of 83,157 |
| Scan chains | 8 chains, balanced within 10% | 2,234 bits shifted clean through all eight on the final netlist | signoff-11 | met | the same on B0's netlist |
| Four-state reset simulation | every control output known | 12 outputs known from 4 cfg_clk cycles into reset | signoff-11 | met | the same on B0's netlist |
| cfg_clk against core_clk | mean arrivals within 30 ps | 21.6 ps at SS, -14.8 ps at FF, extracted | signoff-11 | met | frozen |
| Setup, both modes, SS | no negative slack | +5.599 ps | signoff-11 | met | -28.1 ps, 59 endpoints, TNS -0.559 ns |
| Hold, both modes, FF | no negative slack (B0 at 10 ps uncertainty) | -1.343 ps on one input, `host_tuser_payload_len[10]`, both modes; +3.221 ps in signoff-9, whose tree misses the clock-net limit | signoff-11 | not met | -3.1 ps, 10 endpoints |
| Maximum transition | 150 ps (A0), 110 ps (B0) | no pin over 150 ps at SS, TT or FF, worst 146.7 ps at SS | signoff-11 | met | 447 pins over 110 ps at SS, worst 216.4 ps |
| Clock-net transition | 110 ps at SS, A0 and B0 | no clock net over 110 ps, worst 107.4 ps, extracted (`make check-slew`); 146.9 ps at the clock root in signoff-8's tree | signoff-11 | met | frozen A0 tree: not met in b0-6, which froze signoff-4's tree |
| Clock transition at sign-off | the command's clock limits | worst register clock pin 57.8 ps against 60 ps at TT | signoff-11 | met | one pin at 75.9 ps |
| Hold buffers at B0 | under 8% of cell area | A0 2.36% | signoff-11 | A0 figure | 2.41% |
| Cells changed by B0 | at most 4% of A0's logic cells, moves up to 2 um | | | | 1,261 added, 157 resized, 71 moved: 1.73% of 81,896, largest move 1.674 um |
| Routing and DRC | clean | 0 router violations, no judged DRC marker | signoff-11 | met | met |
| LVS | clean | passed | signoff-11 | met | passed |
| Static IR drop per rail | 2% at 3 mW per macro | 1.48% on VDD, 0.73% on VSS | signoff-11 | met | 1.54% on VDD, 0.75% on VSS |
| Clock insertion and skew (the command's) | | core_clk mean 411.2 ps at SS (own check); skew 155.5 ps | signoff-11 | | skew 188.5 ps |
| Power | | 102.665 mW | signoff-11 | | 103.17 mW |
| Standard cells | about 50,000 planned, corrected to 67,000 | 65,383 after synthesis | signoff-11 | see below | same netlist |

The cell count is a third above the requirements' estimate of 50,000 even at
the smallest legal `DESC_DEPTH` (8), because every 512-bit stage is a register
of scan flops with only an inverted output. The planned size was corrected in
the specification, section 12, and nothing was added or removed to reach a
size. The locked limits' `cells` of 100,000 is not a planned size but a
ceiling: sign-off fails synthesis above 1.5 times it, so the block's planned
size of about 67,000 cells stands within it.

## RTL freeze

The RTL is frozen at commit 3d613ee. The first full pass (runs cts-1 to
cts-3) called for three changes, which that commit holds: the AXI4-Lite
response codes reset to OKAY, the template clock gates load on every offered
beat, and the send and drop counters take registered events. A later change
to `rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit. One such change followed: commit 55e08cd keeps the
staging read port's select and bank registers as eight copies, one per group
of eight byte lanes, because every failing setup path of run route-2 started
at the single `u_stage.select_forward` that steered all 512 bits.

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
