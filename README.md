# sublette-tso

sublette-tso is the transmit TCP segmentation engine of one 400G DPU port. It
takes large sends from host DMA on a 512-bit AXI4-Stream, cuts the payload at
the MSS, gives every segment its own patched outer IPv4, UDP, VXLAN, inner
Ethernet, inner IPv4, ESP and TCP header and an ESP trailer, and streams the
segments to the AES-GCM cipher lanes on a second 512-bit stream with credits.
It is one flat block, `tso`, in ASAP7 at 1.06 GHz (943 ps), with ten SRAM
macros and about 65,000 standard cells.

![Placed A0 database, run place-5](runs/place-5.png)

The picture shows run place-5: the staging buffer along the north edge, the
header store and SA tables along the south edge, host pins on the west edge
and cipher pins on the east edge. Cells are grey by density.

## Status

The block is not signed off. The RTL, the testbench and the flow through
placement exist at full size, and `signoff` passes its lock, design, bench,
coverage and mutant checks and the early checks of the placed database. The
clock tree, routing, GDS and a whole sign-off run have not been made yet, so
every layout and timing target below other than placement is open, and each
check that a whole run would fail stands in `signoff/pending`. The RTL is not
frozen yet.

The table below lists the targets against what has been measured. Each figure
names the run that produced it. All of them come from commit 3838f64, whose
RTL, bench and flow are unchanged at the head of the repository.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| 64 KB send at MSS 1,400 | at most 1,200 cycles | 1,163 cycles | bench `workload` | met |
| Header latency, every segment | at most 10 cycles | 10 cycles | bench `workload` | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make function` | met |
| RTL line and branch coverage | 90% | passed | `make function` | met |
| Placed setup slack at SS | within 5% of 943 ps (-47 ps) | -35 ps (TNS -0.09 ns) | place-5 | met |
| Outline | width 1.3 x height, 53% utilisation | core 265.734 x 204.390 um, 52.8% after the scan swap | place-5 | met |
| SLVT share of cells | at most 28% | 5.1% of 77,745 cells | place-5 | met |
| Scan chains | 8 chains, 7 core and 1 cfg, balanced within 10% | 7 chains of 1,956 to 1,957 flops on core_clk, 1 of 243 on cfg_clk | place-5 | met |
| Standard cells | about 50,000 planned, corrected to 67,000 | 65,374 after synthesis | place-5 | see below |
| Setup and hold, both modes, SS and FF | no negative slack | not run | none | open |
| Maximum transition | 150 ps (A0), 110 ps (B0), clocks 110 ps | not run | none | open |
| Static IR drop per rail | 2% at 3 mW per macro | not run | none | open |
| Hold buffers at B0 | under 8% of cell area | not run | none | open |
| DRC and LVS | clean | not run | none | open |

The cell count is a third above the requirements' estimate of 50,000 even at
the smallest legal `DESC_DEPTH` (8), because every 512-bit stage is a register
of scan flops with only an inverted output. The planned size was corrected in
the specification, section 12, and nothing was added or removed to reach a
size. The locked limits carry a planned size of 100,000 cells, twice the
requirements' figure, which is listed as pending.

## Tools

The project needs these tools on the path: the sign-off command `signoff`
(version 1.6d was used), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The
ASAP7 kit is the one in `$FLOW_HOME/platforms/asap7`. Only `signoff` decides
sign-off. The project's own scripts check what `signoff` does not measure.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks that the
committed cases are what the model makes, runs `signoff` on the lock, design,
bench and mutant checks, takes the flow from synthesis through placement,
holds the placed design to the floorplan and scan targets, and runs
`signoff --early` on the placed database.

| Target | Action |
|---|---|
| `make cases` | regenerate `tests/cases` from the reference model |
| `make bench` | `signoff` lock, design and bench checks |
| `make function` | the same with coverage and mutants |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | floorplan, scan swap and power grid |
| `make place` | placement, scan stitching and repair |
| `make check-floorplan` | the floorplan and scan check |
| `make congestion` | probabilistic congestion estimate of the placement |
| `make signoff` | the whole flow and a full `signoff` run |

Build results go to `build/`. A full run from a clean checkout rebuilds every
result from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tso` |
| `tb/` | self-checking top-level testbench and the macro models |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | input cases and expected outputs made by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the floorplan, power, scan and placement stages |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
