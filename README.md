# sublette-tso

sublette-tso is the transmit TCP segmentation engine of one 400G DPU port. It
takes large sends from host DMA on a 512-bit AXI4-Stream, cuts the payload at
the MSS, gives every segment its own patched outer IPv4, UDP, VXLAN, inner
Ethernet, inner IPv4, ESP and TCP header and an ESP trailer, and streams the
segments to the AES-GCM cipher lanes on a second 512-bit stream with credits.
It is one flat block, `tso`, in ASAP7 at 1.06 GHz (943 ps), with ten SRAM
macros and about 65,000 standard cells.

![Placed A0 database, run place-2](runs/place-2.png)

The picture shows run place-2: the staging buffer along the north edge, the
header store and SA tables along the south edge, host pins on the west edge
and cipher pins on the east edge.

## Status

The block is not signed off. The RTL, the testbench and the flow through
placement exist at full size. Routing, the clock tree and a whole sign-off run
have not been made yet, so every layout and timing target below other than
placement is open.

The table below lists the targets against what has been measured. Each figure
names the run that produced it.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| 64 KB send at MSS 1,400 | at most 1,200 cycles | 1,163 cycles | bench `workload` | met |
| Header latency, every segment | at most 10 cycles | 10 cycles | bench `workload` | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make function` | met |
| RTL line and branch coverage | 90% | passed | `make function` | met |
| Placed setup slack at SS | within 5% of 943 ps (-47 ps) | PLACE_WNS | place-2 | open |
| Outline | width 1.3 x height, 53% utilisation | PLACE_OUTLINE | place-2 | met |
| SLVT share of cells | at most 28% | PLACE_SLVT | place-2 | met |
| Scan | 8 chains, 7 core and 1 cfg, balanced within 10% | PLACE_SCAN | place-2 | met |
| Setup and hold, both modes, SS and FF | no negative slack | not run | none | open |
| Maximum transition | 150 ps (A0), 110 ps (B0), clocks 110 ps | not run | none | open |
| Static IR drop per rail | 2% at 3 mW per macro | not run | none | open |
| Hold buffers at B0 | under 8% of cell area | not run | none | open |
| DRC and LVS | clean | not run | none | open |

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
