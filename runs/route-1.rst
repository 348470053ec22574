.. ---------------------------------------------------------------------------
.. route-1.rst
.. Routing of A0, stopped in detailed routing
.. ---------------------------------------------------------------------------

=========================================
Run route-1: routing of A0, stopped
=========================================

Run route-1 takes the clock-tree database of run cts-3 to a routed database
and a GDS. The first global route, with OpenROAD's pin access and 20
overflow passes, ended with 875 of overflow, almost all of it in a strip a
few microns wide in the middle of the west edge::

   M2              919506        346017           37.63%             6 /  0 / 217
   M4              963382        376740           39.11%             9 /  0 / 227
   M6              957946        305420           31.88%             9 /  0 / 189
   Total          6159139       1985225           32.23%            24 / 18 / 875

The macro rows along the north and south edges leave the host pins the
middle 70 um of the west edge, and each host input brings an input buffer,
up to three hold buffers and its port register into the first few microns.
The horizontal layers there carry every pin's wire into the core as well. A
lower layer adjustment (0.15) did not clear it, since the strip is full on
every horizontal layer. Placing the pins on M4 and M6 instead of M4 alone
halved the overflow of a five-pass trial (462 to 234). The routed run keeps
that pin placement and five passes, and hands the rest to the detailed
router::

   M2              919506        322259           35.05%             3 /  0 / 92
   M4              963382        359486           37.32%             3 /  0 / 80
   M6              957946        327898           34.23%             2 /  0 / 35
   Total          6159139       1852409           30.08%             8 /  2 / 210
   worst slack max -103.25
   worst slack min -36.91
   tns max -2701.06

The incremental repair at global route was left out of this run: each of
its rounds resolved the west edge's overflow again, and the first had not
finished after 25 minutes. Setup and hold are therefore those of the clock
tree's repair, read again with the router's parasitics.

Detailed routing then started from that database with fill and decaps
placed first (164,354 filler instances). Its first pass ended with 34,762
violations, and the second pass stood at 26,743 after 30% of the die and
about 20 minutes::

   [INFO DRT-0199]   Number of violations = 34762.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 26743 violations.

At that rate the router would have needed several more hours, so the run was
stopped, and no routed database, GDS or whole sign-off run exists for A0
yet.

The project's checks on the clock-tree database, with placement parasitics
(``make check-slvt check-hold-area check-clocks check-slew
CHECK_DB=build/tso/cts.odb CHECK_PARASITICS=estimate``), give these
estimates::

   slvt: PASS SLVT 5.94% of 84083 cells, limit 28.0%
   hold_area: PASS hold buffers 3.39% of cell area (5599, 408.2 um2), limit 8.0%
   clocks: PASS cfg_clk mean 17.5 ps from core_clk at ss
   slew: PASS 251 signal nets between 110 and 150 ps, worst 148.4 ps

===================================== ============== ==============
Clock figure (estimate, SS)           core_clk       cfg_clk
===================================== ============== ==============
Register insertion delay, mean        469.9 ps       487.4 ps
Register insertion delay, min to max  408.6-502.6 ps 483.1-490.8 ps
Skew over all registers               94.0 ps        7.6 ps
===================================== ============== ==============

The SRAM clock pins arrive 20.6 to 94.3 ps before the core_clk register mean
by this measure. Three clock nets are above the 90 ps that the constraints
set for clock paths: a branch of ``u_hdr_store.read_clk`` (148.4 ps), the
``cfg_clk`` pin net into its delay chain (129.0 ps), and the root-level net
that feeds ``sram_clkbuf_9`` (120.5 ps). The B1 count of signal nets between
110 and 150 ps is 251, well under the 2,200 that the review feared.

The next pass has to clear the west edge before routing. The causes are
known from this run: the host pins are confined to the 70 um between the
macro rows, placed on M4 alone, and every host input carries up to three
hold buffers ahead of its fan-out, because inputs may change at the mean
clock arrival and the port registers see the derates of the unshared clock
path. The candidate fixes are pins on M4 and M6 from placement on, a lower
placement density along the west edge, and port registers clocked at the
tree's mean so that the input stems need fewer hold buffers.

Not checked in this run: detailed routing to the end, DRC, LVS, extracted
timing, power, IR drop, the routed slew histogram and the scan and
four-state simulations of a routed netlist.

The picture runs/route-1.png is made by ``flow/picture.py`` from the global
route's database (``make picture PICTURE_DB=build/tso/grt.odb``).
