# sublette-tso

sublette-tso is the transmit TCP segmentation engine of one 400G DPU port. It
takes large sends from host DMA on a 512-bit AXI4-Stream, cuts the payload at
the MSS, gives every segment its own patched outer IPv4, UDP, VXLAN, inner
Ethernet, inner IPv4, ESP and TCP header and an ESP trailer, and streams the
segments to the AES-GCM cipher lanes on a second 512-bit stream with credits.
It is one flat block, `tso`, in ASAP7 at 1.06 GHz (943 ps), with ten SRAM
macros and about 65,000 standard cells.

![A0 routed, run route-2](runs/route-2.png)

The picture shows the final database of run route-2: the staging buffer
along the north edge, the header store and SA tables along the south edge,
host pins spread over the west edge and cipher pins on the east edge. Cells
are grey by density, and fillers are left out.

## Status

A0 is not signed off. Its only whole `signoff` run is still that of run
route-2, which ends SIGNOFF OPEN: routing, DRC, LVS, the grid, IR drop,
power, gate simulation, equivalence and crossings pass on its final
database, and what fails stands in `signoff/pending` with its figure: setup
at SS (-20.7 ps, 27 endpoints), hold at FF (-1.3 ps, 3 scan-shift
endpoints), and transition (92 pins over 150 ps at SS, most of them on the
clock nets behind two clock gates). The project's own checks add two
misses there: `cfg_clk` arrives 40.7 ps after `core_clk` at SS against 30
ps, and 26 nets are over 150 ps.

The flow now answers each of those classes at its cause: one select
register per group of byte lanes (commit 55e08cd), clock nets split into
short runs after the tree, the `cfg_clk` chain balanced on both corners,
a shift-mode hold pass on the scan inputs, and a timing ECO stage on the
routed database (`make eco`) with sign-off's extraction. Run signoff-1 is
the first `make signoff` from a clean checkout with all of them. It routed
A0 clean and reached the ECO, whose session came within 2 GB of the
machine's memory once the router started in it. It was stopped there and
continued after the stage was split in three, and the router's own session
was then stopped by the kernel at about 44 GB. The run ended there, with no
final database, so no sign-off figure of it stands (runs/signoff-1.rst).

The hand-off views of A0 (GDS, abstract LEF, Liberty models at SS, TT and FF,
netlist, SPEF and SDCs) are written by `make views` from run route-2's final
database and read back by `make check-views`, which passes on them. B0's views wait
for its database. The top level's view of the block is given in
*sublette-tso integration notes*.

B0 is a scripted ECO on A0's routed database (`make b0`), with 10 ps of
hold uncertainty and 110 ps of transition on every net. Run b0-1 repaired
it with 1,524 added buffers and 230 resized cells (2.15% of A0's 81,425
logic cells against 4%, largest move 1.458 um). Before detailed routing,
B0 is proved equivalent to A0's final netlist and passes scan shift, the
four-state simulation and the hold-buffer share. Its detailed routing has
not finished, because the router needs about 37 GB, and B0 has no final
database or sign-off run yet (runs/b0-1.rst). The seven clock nets over
110 ps stay as they are, since B0 freezes the clock tree.

The table below lists the targets against what has been measured. Each figure
names the run that produced it. Runs place-6 to route-2 come from the frozen
RTL of commit 3d613ee. The bench, coverage and mutant figures were taken
again on the RTL of commit 55e08cd (`make function` and CI run ci-2), with
the same results.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| 64 KB send at MSS 1,400 | at most 1,200 cycles | 1,163 cycles | bench `workload` | met |
| Header latency, every segment | at most 10 cycles | 10 cycles | bench `workload` | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make function` | met |
| RTL line and branch coverage | 90% | passed | `make function` | met |
| Outline | width 1.3 x height, 53% utilisation | core 265.734 x 204.390 um (aspect 1.300), die 267.894 x 206.550 um, 52.8% after the scan swap | place-7 | met |
| SLVT share of cells | at most 28% | 6.30% of 81,425 cells | route-2 | met |
| Scan chains | 8 chains, 7 core and 1 cfg, balanced within 10% | 7 chains of 1,956 to 1,957 flops on core_clk, 1 of 243 on cfg_clk, shifted clean in simulation of the final netlist | route-2 | met |
| cfg_clk against core_clk | mean arrivals within 30 ps | 40.7 ps at SS, extracted | route-2 | open |
| Setup, both modes, SS | no negative slack | -20.7 ps, 27 endpoints, TNS -0.144 ns | route-2 | open |
| Hold, both modes, FF | no negative slack | -1.3 ps, 3 endpoints | route-2 | open |
| Maximum transition | 150 ps (A0), 110 ps (B0), clocks 90 ps in the flow | 92 pins over 150 ps at SS, worst 249.5 ps | route-2 | open |
| Hold buffers at B0 | under 8% of cell area | 2.27% of cell area (2,714 buffers), before routing | b0-1 | open until B0 is routed |
| Cells changed by B0 | at most 4% of A0's logic cells, moves up to 2 um | 1,754 (2.15%), largest move 1.458 um, before routing | b0-1 | open until B0 is routed |
| Global-route overflow | none | 29 before repair, detailed routing clean | route-2 | met |
| Routing and DRC | clean | 0 router violations, no judged DRC marker | route-2 | met |
| LVS | clean | passed | route-2 | met |
| Static IR drop per rail | 2% at 3 mW per macro | 1.53% on VDD, 0.77% on VSS, counting 6.0 mW per macro (3.0 mW from its Liberty view plus the 3 mW of `power.macro_mw`) | route-2 | met |
| Standard cells | about 50,000 planned, corrected to 67,000 | 65,892 after synthesis | place-6 | see below |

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
and runs its checks side by side wherever one does not need another's result.
Run ci-1 took 29 minutes at `FLOW_THREADS=8` on a shared machine, against 47
before. Synthesis and the timing-driven global placement take 20 of them,
mostly on one core, before any check of the placed design can start, so the
aim is not met yet.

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
| `make eco` | the timing ECO on the routed database: extraction with sign-off's rules, clock-net, slew, setup and hold repair in both modes, incremental routing and fill |
| `make layout` | final database, netlist, DEF and GDS |
| `make scan-shift` | gate-level shift through every scan chain (`GATE_ODB=` selects the database, `GATE_JOBS=` the simulations side by side) |
| `make four-state` | four-state reset simulation of the gate netlist in Icarus |
| `make check-utilisation`, `check-slvt`, `check-clocks`, `check-slew`, `check-hold-area`, `check-port-gates` | the project's own layout and timing checks (`CHECK_DB=` selects the database) |
| `make gate-selftest`, `make checks-selftest` | each own check run on bad inputs, where it must fail |
| `make views` | hand-off views of A0 and B0 in `build/views/` (`views-a0`, `views-b0` for one) |
| `make check-views`, `make views-selftest` | each view read back by the tool that uses it, and the same check on faulty views, where it must fail |
| `make b0` | B0 from A0's final database and its extracted parasitics, to GDS |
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
