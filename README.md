# sublette-tso

sublette-tso is the transmit TCP segmentation engine of one 400G DPU port. It
takes large sends from host DMA on a 512-bit AXI4-Stream, cuts the payload at
the MSS, gives every segment its own patched outer IPv4, UDP, VXLAN, inner
Ethernet, inner IPv4, ESP and TCP header and an ESP trailer, and streams the
segments to the AES-GCM cipher lanes on a second 512-bit stream with credits.
It is one flat block, `tso`, in ASAP7 at 1.06 GHz (943 ps), with ten SRAM
macros and about 65,000 standard cells.

![A0 routed and through the timing ECO, run signoff-2](runs/signoff-2.png)

The picture shows the final database of run signoff-2: the staging buffer
along the north edge, the header store and SA tables along the south edge,
host pins spread over the west edge and cipher pins on the east edge. Cells
are grey by density, and fillers are left out.

## Status

Neither revision is signed off, and release 1.0 is not made.

A0 has two whole `signoff` runs on databases of the current flow, both
from the build of run signoff-1 (commit d74ec17 up to detailed routing, RTL
of commit 55e08cd):

* run signoff-2a, the routed database before the timing ECO: SIGNOFF OPEN,
  27 classes pass (routing, DRC, LVS, grid, IR drop, power, clocks, gate
  simulation, equivalence and crossings among them), open are slack (setup
  -12.8 ps at SS, hold -11.1 ps at FF on host inputs) and electrical (39
  pins over 150 ps at SS);
* run signoff-2, the same database through the ECO stage of commit 51b56c5
  and routed again (`make signoff`): SIGNOFF FAIL, 25 classes pass, clocks
  fail (one register clock pin at 72.7 ps against 60 ps at TT), and slack
  (setup -15.4 ps, hold -7.9 ps) and electrical (59 pins) are open.

The ECO's repair met setup (+5.5 ps) in its own session and missed it at
sign-off, for two causes found since (runs/eco-3.rst): its session timed
the nets that repair made with no wire at all (no estimate had been made
under the SPEF), and its extraction reordered the database's wires in place,
which the detailed router then read as 2,977 broken nets. At the present
commit the ECO extracts in a session of its own, estimates the nets that it
changes from placement while the SPEF stands for the rest (which reads the
routed database exactly as sign-off does), repairs once more after
legalisation, and still routes every net afresh. On run signoff-1's routed
database its repair reached setup +8.1 ps and hold +4.0 ps in both modes in
its own estimate (run eco-3), but six tries at routing only the changed
nets among the unchanged wires did not converge (best: 32 violations left
after eleven passes, try f), so a `make signoff` at the present commit would
again sign the repair on a new routing, and it has not been run. Setup has
missed in three different attempts (runs route-2, signoff-2a and signoff-2)
and stays in `signoff/pending` with its best figure, -12.8 ps from run
signoff-2a. The hand-off views of A0 are built from that run's database,
the best at hand (`make views-a0 A0_DB=build/tso_route/final.odb
A0_SPEF_DIR=build/signoff/tso_route/parasitics`), and `make check-views`
passes all 11 of them; `make views` alone builds them from the ECO's
database. The top level's view of the block is given in *sublette-tso
integration notes*.

B0 is a scripted ECO on A0's routed database (`make b0`), with 10 ps of
hold uncertainty and 110 ps of transition on every net. Its repair ran on
run signoff-2a's database in runs b0-2 to b0-5. In run b0-5, the first with
estimates on the nets that it changes, it added 1,636 cells, resized 223
and moved 84, 2.39% of A0's 81,464 logic cells against 4%, largest move
1.728 um, and met setup (+0.35 ps) and hold (+2.0 ps at 10 ps of
uncertainty) in the repair's own estimate. B0 has not been routed (its
router routes every net afresh, as A0's ECO does, and that has not been run
for B0; routing only its 3,133 changed nets was tried and stopped), so B0
has no final database, sign-off run or views.

The table lists the targets against what has been measured, each figure
with its run. Both runs share the stages up to detailed routing, at commit
d74ec17; run signoff-2a's sign-off ran at commit 7039ee0, and run
signoff-2's ECO and sign-off at commit 51b56c5. The bench, coverage
and mutant figures are those of both sign-off runs, on the RTL of commit
55e08cd.

| Target | Specification | A0 measured | Run | A0 status | B0 |
|---|---|---|---|---|---|
| 64 KB send at MSS 1,400 | at most 1,200 cycles | 1,163 cycles | signoff-2 | met | same RTL |
| Header latency, every segment | at most 10 cycles | 10 cycles | signoff-2 | met | same RTL |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-2 | met | same RTL |
| RTL line and branch coverage | 90% | passed | signoff-2 | met | same RTL |
| Outline | die 54,600 to 55,650 um2, aspect 1.3, 53% utilisation | die 55,334 um2, aspect 1.3001, 52.69% | signoff-2 | met | frozen |
| SLVT share of cells | at most 28% | 5.77% of 81,464 cells (signoff-2a), 5.97% of 81,874 (signoff-2) | signoff-2a, signoff-2 | met | 6.20% of 83,059 before routing (b0-4) |
| Scan chains | 8 chains, balanced within 10% | 7 of 1,956 to 1,957 flops on core_clk, 1 of 243 on cfg_clk; 2,236 bits shifted clean through all eight on the final netlist | signoff-2a | met | not run on b0-4 |
| cfg_clk against core_clk | mean arrivals within 30 ps | 25.5 ps at SS, -13.1 ps at FF, extracted, after the ECO trimmed the delay chain (signoff-2); 48.1 ps at SS before it (signoff-2a) | signoff-2, signoff-2a | met on signoff-2 | not run |
| Setup, both modes, SS | no negative slack | -12.8 ps, 20 endpoints, TNS -0.103 ns (signoff-2a); -15.4 ps, 18 endpoints (signoff-2) | signoff-2a, signoff-2 | open, three attempts | +0.35 ps, repair estimate before routing (b0-5) |
| Hold, both modes, FF | no negative slack | -11.1 ps, 12 endpoints (signoff-2a); -7.9 ps, 7 endpoints (signoff-2) | signoff-2a, signoff-2 | open | +2.0 ps at 10 ps uncertainty, repair estimate before routing (b0-5) |
| Maximum transition | 150 ps (A0), 110 ps (B0) | 39 pins over 150 ps at SS, worst 187.9 ps (signoff-2a); 59, worst 192.3 ps (signoff-2) | signoff-2a, signoff-2 | open | not run |
| Clock transition at sign-off | the command's clock limits | passed (signoff-2a); 72.7 ps against 60 ps at TT on one pin (signoff-2) | signoff-2a, signoff-2 | met on signoff-2a | not run |
| Hold buffers at B0 | under 8% of cell area | A0 2.35% (signoff-2a) | signoff-2a | A0 figure | 2.39% before routing (b0-4) |
| Cells changed by B0 | at most 4% of A0's logic cells, moves up to 2 um | | | | 1,636 added, 223 resized, 84 moved: 2.39% of 81,464, largest move 1.728 um, before routing (b0-5) |
| Global-route overflow | none | 24 at the global-route stage (signoff-1), 7 in the ECO's new global route (signoff-2); detailed routing clean in both | signoff-1, signoff-2 | met | not run |
| Routing and DRC | clean | 0 router violations, no judged DRC marker | signoff-2a, signoff-2 | met | not run |
| LVS | clean | passed | signoff-2a, signoff-2 | met | not run |
| Static IR drop per rail | 2% at 3 mW per macro | 1.48% on VDD, 0.73% on VSS | signoff-2a | met | not run |
| Standard cells | about 50,000 planned, corrected to 67,000 | 65,383 after synthesis | signoff-2 | see below | |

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
| `make eco` | the timing ECO on the routed database: extraction with sign-off's rules, clock-net, slew, setup and hold repair in both modes, then every net routed again on the repaired placement, and fill |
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
