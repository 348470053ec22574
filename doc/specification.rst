.. ---------------------------------------------------------------------------
.. specification.rst
.. Architecture, timing and floorplan of sublette-tso
.. ---------------------------------------------------------------------------

==========================
sublette-tso specification
==========================

1. Design summary
=================

sublette-tso segments large TCP sends for transmission on one port of a 400G
DPU, which holds one instance per port. A send arrives from host DMA on the
west side as a 512-bit AXI4-Stream, with a header template ahead of at most
64 KB of payload. Each MSS-sized piece of payload leaves on the east side
towards the AES-GCM cipher lanes as a segment with a patched copy of the
template (outer IPv4, UDP, VXLAN, inner Ethernet, inner IPv4, ESP and TCP) and
an ESP trailer. Ports, packet formats, registers and reset behaviour at the
ports are given in *sublette-tso interface* and are not repeated here.

The block is built flat as the single level ``tso``. At its size a flat run
takes about two hours, while partitions would bring boundary budgets and no
shorter loop. A flat block also gives the B0 timing ECO one routed database to
work on. The main figures are listed below.

====================== ======================================================
Item                   Value
====================== ======================================================
Process                ASAP7, routing and supply on M1 to M7
Core clock             ``core_clk``, 943 ps (1.06 GHz)
Configuration clock    ``cfg_clk``, 1886 ps, divided from ``core_clk``
Standard cells         about 67,000 (first synthesis, section 12)
Memories               ten single-port fakeram macros, 18,800.9 um2
Core outline           265.734 x 204.390 um at 53% utilisation
====================== ======================================================

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below in the order of the data flow. Every module has a
file of its own in ``rtl/``, and its instance in ``tso`` is named after the
module with ``u_`` in place of ``tso_`` (``u_merge``). The cell counts are
estimates that the first synthesis replaces.

================== ================ ====== ===========================================
Unit               Module           Cells  Function
================== ================ ====== ===========================================
Host input         tso_host_rx      2,500  west port registers, two-entry skid buffer,
                                           hold on ``host_tready``
Ingest             tso_ingest       5,000  template and payload split, template write
                                           into its slot, ``DESC_DEPTH`` descriptors
Realigner          tso_realign      8,000  two-stage 64-byte rotator, cut at the MSS,
                                           each segment from byte 0 of a line
Checksum           tso_csum         3,000  two-stage one's complement sum of each line,
                                           accumulated per segment
Staging buffer     tso_stage        4,000  bank selection, write and read registers,
                                           four-slot segment queue
Header store       tso_hdr_store    2,500  slot allocation, template write against read
Sequence allocator tso_seq_alloc    2,000  ESN fetch, increment and write-back, SA
                                           commands, sole writer of the counter table
Header rebuilder   tso_rebuild      9,000  patch multiplexers and checksum arithmetic
Output merge       tso_merge        11,000 64-byte header and payload shifter, ESP
                                           trailer, sideband, credits, east port wall
Configuration      tso_cfg          3,000  AXI4-Lite slave and registers on ``cfg_clk``
Wrappers           tso_sram_*,      small  kit macros (one wrapper per size), clock gate,
                   tso_clock_gate,         reset synchroniser (section 5.2)
                   tso_reset_sync
================== ================ ====== ===========================================

Both 64-byte rotators (realigner and merge) select bytes 8:1 in each of two
stages. Each group of eight byte lanes has its own copy of the select
registers, which keeps every select net at 64 loads or fewer.

2.2 Header latency path
-----------------------

Header latency is counted from the acceptance of the host beat that holds a
segment's last payload byte to the segment's first cipher beat. The path runs
through the checksum, because the header's second beat carries the TCP
checksum and must follow the first beat in the next cycle. Its stages are
listed below.

============================================== ======
Stage                                          Cycles
============================================== ======
west port register and skid buffer             1
realigner, two rotate stages                   2
checksum adder tree, two stages                2
fold and final TCP checksum add                1
patch of the first header beat                 1
west-to-east zone register                     1
merge select and east port register            1
Total                                          9
============================================== ======

The bound is 10 cycles. A segment longer than one line whose last host beat
carries more bytes than its last line takes 10 cycles, because the realigner
emits that line in a second cycle and the launch waits until it is written.
A segment requests its ESN once it heads the staging queue, that is once the
previous segment's last line has been read, and the previous segment's second
beat has been issued. The grant follows in the next cycle, because a counter
command never takes the cycle of a request (section 4.3), so it comes no
later than the segment's checksum or the cycle in which the port is free for
the segment, whichever is later. The realigner never
waits for the staging buffer (section 4.2). The staging and header-store read
ports have a fixed latency of two cycles and do not stall, and a read has
priority over a write to the same macro. For a short segment the header can
leave while the last line is still waiting in its staging write register, and
``tso_stage`` then serves the read from that register. The allocator fetches,
increments and forwards an SA's ESN within one cycle, so two segments of the
same SA in consecutive cycles get consecutive numbers.

3. Throughput and header latency
================================

3.1 Large send
--------------

The reference case is a 64 KB send at an MSS of 1,400 with a 106-byte header
(20-byte TCP header), with credits returned at once. Its figures are derived
below.

================================= ============== ============================
Quantity                          Value          Derivation
================================= ============== ============================
Segments                          47             65,536 / 1,400, rounded up
Last segment payload              1,136 bytes    65,536 - 46 x 1,400
Full segment on the wire          1,510 bytes    106 + 1,400 + 2 pad + 2
Beats per full segment            24             1,510 / 64, rounded up
Last segment on the wire          1,246 bytes    106 + 1,136 + 2 pad + 2
Beats of the last segment         20             1,246 / 64, rounded up
Cipher beats of the send          1,124          46 x 24 + 20
Host beats per full segment       21.9           1,400 / 64
================================= ============== ============================

Counting bytes, beats and cycles from 0, the first segment's last payload byte
is byte 1,505 of the send, in host beat 23. The host stream stalls for one
cycle after the first beat, so that beat is accepted at about cycle 24, and
the first header beat follows by cycle 34. If the merge starts each segment's
header in the cycle after the previous segment's last beat, the 1,124 beats
leave back to back and the last is presented near cycle 1,157, 43 cycles
inside the limit of 1,200. The testbench measures 1,156 cycles. The merge must therefore not leave an idle cycle
between segments while credits are available.

The testbench prints the send's cycle count as ``FIGURE large_send_cycles N``
and the worst header latency over all segments as ``FIGURE
header_latency_cycles N``, at an MSS of 1,400 and of 8,192. Sign-off holds
them as the goals ``bench_large_send_cycles`` and
``bench_header_latency_cycles``. At 8,192 the send is eight segments of
8,302 bytes, each 130 cipher beats against 128 host beats.

3.2 Hold on host_tready
-----------------------

The host delivers a full segment's payload in 21.9 beats, while the cipher
port needs 24 cycles to send the segment. The input therefore runs ahead of
the output by about two cycles for each segment. Unthrottled, each segment's
last payload beat would arrive about two cycles earlier against its header
slot than the previous one, and the header latency would pass 10 cycles by
segment 2 and keep growing until the staging buffer filled (*sublette-tso
design review*, finding O1).

To stop this, ``host_tready`` is kept low ahead of any beat that can carry the
last payload byte of a segment, and is released once that segment's first
header beat can leave within 9 cycles of the beat's acceptance, behind every
earlier beat, which keeps a cycle in hand. A segment that needs the
realigner's second cycle is released when its header can leave within 10
cycles. ``tso_host_rx`` finds those beats from the MSS, header length and
payload length in the sideband. It keeps a count of the beats still owed to
the cipher port and of the cycles until the port is free. When a segment's
last payload beat is accepted, the count is raised by that segment's beat
count, ``(hdr_len + P + pad + 2) / 64`` rounded up, and each cipher beat
lowers it by one. A beat that may end a segment is taken only when the skid
buffer is empty or holds one beat, not a send's first, in its last realigner
pass, so the decision always sees every earlier segment. That is judged from a
count of the realigner cycles promised to beats already taken: one for each
beat, one more for a cut and for a second line cycle, none for a send's first
beat, and one at ``host_tlast`` that a flush of the send's last segment and
the next send's first beat share.

The counts are exact for full beats within a send. After beats that the host
shortened, after a send whose length disagrees and at the first segments of a
send that closely follows others, they can overstate the realigner's work or
the port's backlog by a cycle or two. A segment end is then taken late and
the port can idle, while the 10-cycle bound still holds. The stall costs no
throughput, because the cipher port stays the bottleneck and the stalls only
absorb the host's gain.

The segment-end tracker follows the realigner's cuts, which are made in the
payload that actually arrives. A send longer than its sideband declares is
cut on at every MSS bytes past the declared end, and the segment that
``host_tlast`` cuts short is counted from its real size in the cycle after
that beat, during which a beat that may end a segment is held. The counts
therefore stay true bounds after a send whose length disagrees, and the
following sends keep the 10-cycle bound.

The hold is also applied while an SA counter command waits for the
allocator, because back-to-back two-beat segments keep the counter table busy
in every cycle. The port then drains the segments already taken, and the
command finds its cycle.

A send's template is written to the header store while the beat that
completes it waits at the ingest input. Only a write that a header read
displaces is left pending, and only such a write holds the next send's first
beat.

4. Memories
===========

4.1 Macros
----------

All memories are ASAP7 fakeram macros on ``core_clk``, each inside a wrapper.
The header-store wrappers are instances of ``u_hdr_store``, the staging
wrappers of ``u_stage`` and the SA tables of ``u_seq_alloc``, and each wrapper
names its macro ``u_macro``. The ten macros are listed below with the sizes of
their LEF views.

============== ================ ===== ============= ========= ===================================
Use            Macro            Count Size (um)     Area um2  Instances
============== ================ ===== ============= ========= ===================================
Header store   fakeram7_64x256  4     33.25 x 46.80 6,224.4   u_part0 to u_part3
Staging buffer fakeram7_256x256 4     33.25 x 84.00 11,172.0  u_bank0_low, u_bank0_high,
                                                              u_bank1_low, u_bank1_high
SA keys        fakeram_256x64   1     16.72 x 42.00 702.2     u_key_table
SA counters    fakeram_256x64   1     16.72 x 42.00 702.2     u_counter_table
Total                           10                  18,800.9
============== ================ ===== ============= ========= ===================================

One macro of each kind takes 33.25 x 46.8 = 1,556.1 um2, 33.25 x 84.0 =
2,793.0 um2 and 16.72 x 42.0 = 702.24 um2, so the ten take 4 x 1,556.1 +
4 x 2,793.0 + 2 x 702.24 = 18,800.9 um2.

The header store holds 64 templates of up to 128 bytes, one 1024-bit row per
template, and ``u_part<i>`` holds template bytes 32i to 32i+31. A send's slot
is its send number modulo 64.

4.2 Staging buffer
------------------

The staging buffer in the requirements is four 256x128 macros, 16 KB or two
segments of the largest MSS (8 KB). All ASAP7 fakerams have a single port, and
a payload line costs one macro cycle to write and another to read. With four
128-bit macros side by side the buffer moves 512 bits in a cycle, one line in
or one line out. A 64 KB send is at least 1,024 lines, so it would occupy the
macros for about 2,050 cycles, well over the 1,200 allowed.

The buffer is therefore built from four 256x256 macros in two banks of two.
Each bank is a 512-bit line by 256 lines, and the two banks carry 1,024 bits a
cycle, so one line can be written into one bank while the merge reads a line
from the other. A 256-bit macro of 128 words is not in the kit, so the
256-word one is used and the capacity doubles to 32 KB, four slots of 8 KB. A
segment's slot is its segment number modulo 4. Lines take the two banks in
turn, in the order in which they arrive, and a slot keeps the bank of its
line 0. Line L of a slot is in that bank when L is even and in the other one
when L is odd, at address 64 x slot + L / 2 (rounded down). The ``_low``
macro of a bank holds bytes 0 to 31 of each line.

A read takes its bank for the cycle and has priority, so each bank has a
write register of its own, and a line waits there while its bank is read.
The merge reads a segment's lines in consecutive cycles, so its reads also
alternate between the banks, and at least one cycle without a read separates
two segments, because every segment has more beats than lines. No bank is
read in two cycles in a row, a line waits at most one cycle, and the
realigner never waits for the buffer.

4.3 SA tables
-------------

The key table holds the SPI and salt of 256 SAs, and the counter table their
64-bit extended sequence numbers. Neither macro has a second port or a write
mask, so only the sequence allocator writes the counter table. A counter write
from the configuration port is gathered into a single 64-bit command, which
passes down the allocator's pipeline, writes the macro and overwrites the
forwarding register if the SA is the one in flight. Each segment reads the
key and counter tables and later writes its counter back, so operations that
touch the counter table (segments, counter writes and reads) are issued at
least two cycles apart. A key command touches only the key table, so it takes
any cycle in which no segment issues and holds nothing off, and a segment
never waits for one. A counter command issues only in a cycle in which no
segment request is made or pending, so a segment's ESN grant always comes in
the cycle after its request.

Back-to-back segments of two beats could keep the counter table busy in
every cycle, so while a counter command waits, the host input holds every
beat that may end a segment (section 3.2). The segments whose last beats were
taken before that hold have their first beats out within 10 cycles, and so
their grants, and one more segment whose payload is already arriving can
request once more. The allocator then has a free cycle within 16 cycles of
the command, and with the 8 cycles of the request and response crossings a
counter command is answered within 24 ``core_clk`` cycles. A key command
waits at most one cycle, because a segment request is never pending for two
cycles in a row, and is answered within 8.

A segment takes its key with its ESN, long before its first beat for a long
segment. A key write therefore also loads its SPI and salt into the header
register of ``tso_rebuild`` when the segment held there is of the written SA,
one cycle after the write and with priority over an allocator answer in the
same cycle. The merge takes SPI and salt together as a segment's first beat
enters the port register, which is after its credit has been reserved.
The resulting order against traffic is given in *sublette-tso interface*,
section 5.3.

4.4 Models and timing views
---------------------------

The kit's fakeram simulation models corrupt data on unknown inputs and OR a
write into the old contents, and some macros have none. Each wrapper therefore
has its own behavioural model, and the testbench uses only those. The kit's
Liberty views are typical-only. They give 218 ps from clock to output and
50 ps of setup and hold at each input, and sign-off uses them at all corners
with a 10% derate, so figures that rest on them are marked as estimates here.
Each read is registered before any logic.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The design has the two clocks listed below and no other.

============ ========== ========== ===========================================
Clock        Functional Shift      Drives
============ ========== ========== ===========================================
core_clk     943 ps     10 ns      every datapath register, all ten SRAMs
cfg_clk      1886 ps    10 ns      ``tso_cfg`` and its registers
============ ========== ========== ===========================================

``cfg_clk`` is divided from ``core_clk`` outside the block, and its rising
edges are aligned with every other rising edge of ``core_clk``. Because the
two clocks are synchronous, a path from one to the other is an ordinary
one-cycle path of 943 ps and needs no synchroniser. The insertion delay of the
``cfg_clk`` tree matches that of ``core_clk`` to within 30 ps.

Configuration flops see only alternate core edges. A one-cycle pulse from the
core can therefore be missed, and a one-cycle configuration pulse can be seen
twice, so signals between the domains are levels, or toggles that hold until
they are acknowledged. ``CREDIT_LIMIT`` and its written flag cross as levels.
An SA command crosses as a request toggle with its fields held stable, and its
result returns with an acknowledge toggle, and the core takes no command
while the configuration domain is in reset. Both toggles of each request pair
are cleared by a reset of either domain, so no reset creates or replays a
request.

5.2 Resets
----------

Each reset pin has a synchroniser of four flops on its own clock
(``tso_reset_sync``, instances ``u_core_reset`` and ``u_cfg_reset``), and a
third synchroniser on ``core_clk``, ``u_both_reset``, is fed by the OR of the
two pins, so that it is in reset only while both pins are low. None of the
twelve flops is scanned. The signals are listed below, with edges of the
synchroniser's clock counted from the first after the pin's change reaches
the synchroniser. That change arrives at most half a ``core_clk`` period after
the pin's, so counted from the pin each figure can be one edge later.

=============== ===================== ============================= ============================================
Signal          Low at edges          From                          Drives
=============== ===================== ============================= ============================================
rst_n           3rd after the fall to ``u_core_reset``,             every synchronous reset, ready and valid
                4th after the rise    ``u_cfg_reset``               gates, beat issue, SRAM write and chip
                                                                    enables
both_rst (high) the same, for the     ``u_both_reset`` and the core credit counter and its loaded flag,
                pins' overlap         ``rst_n``                     ``cipher_credit`` input flop, in-send and
                                                                    in-segment flags
=============== ===================== ============================= ============================================

The first two flops of each synchroniser have an asynchronous clear and the
next two are plain, so ``rst_n`` changes only at an edge and is timed as an
ordinary one-cycle path. An asynchronous assertion therefore never reaches
state that must survive the reset, and a credit update, an SRAM write or a
counter is never half reset. A pulse that spans no edge still clears the
first two flops and gives a whole reset of two edges.

Every ready and response valid is its own flop ANDed with ``rst_n``, so it
changes only at an edge and is low at every edge at which the logic behind
it is reset. The host and the block, or the AXI4-Lite master and slave,
therefore always agree on each transfer. A ready can still be high at the
first and second edges after the fall, and such a transfer is taken by
logic that is then reset. The cipher port can still present a beat at each
of the first three edges after ``core_rst_n`` falls.

The two synchronised resets lag their pins by different amounts in core
cycles, so their overlap is not the pins' overlap. A reset of both is
therefore judged by ``u_both_reset`` alone, and ``both_rst`` acts only while
the core is in reset. The credit counter is not held by a core reset alone,
so it keeps counting returns and can be loaded while the core is in reset.
After a reset of both, the counter is loaded only by a
``CREDIT_LIMIT`` write taken after ``rst_n`` of the configuration domain has
been seen low and has risen again, so that a value written before the reset
is never loaded. Each reset pin is bounded by half a ``core_clk`` period to
the synchroniser clears, so the pins' arrivals at the OR gate differ by less
than that. An overlap of one core cycle at the pins is then always a reset
of both, and a gap of one core cycle always leaves two resets alone.

The in-send and in-segment flags let a core reset alone close both streams
cleanly, and the configuration slave answers SLVERR to an SA access that a
core reset cuts. The behaviour at the ports is given in *sublette-tso
interface*, section 6.

5.3 Modes
---------

The design has two modes, named ``func`` and ``shift``. In ``func``,
``scan_en`` is 0 and the clocks run at their functional periods. In ``shift``,
case analysis sets ``scan_en`` to 1, both clocks run at 10 ns and every port
has 40% of the period outside the block.

6. Timing budgets
=================

6.1 Ports
---------

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF, both with 5%
OCV. SLVT cells are at most 28% of the cell count. The internal time at each
port is the period less the outside delay and the 28 ps setup uncertainty, as
listed below. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive
3 fF. The scan ports have 40% of the period outside in both modes.

============== ============ ======== ======= ======= ========================
Interface      Ports        Clock    Period  Outside Inside
============== ============ ======== ======= ======= ========================
Host stream    ``host_*``   core_clk 943 ps  425 ps  943 - 425 - 28 = 490 ps
Cipher lanes   ``cipher_*`` core_clk 943 ps  613 ps  943 - 613 - 28 = 302 ps
AXI4-Lite      ``axil_*``   cfg_clk  1886 ps 755 ps  1886 - 755 - 28 = 1103 ps
============== ============ ======== ======= ======= ========================

With 302 ps left at the cipher lanes, each of their inputs and outputs
connects directly to a flop at the east edge. The merge shifter drives this
row of port flops from the preceding stage. The reset pins reach only the
synchroniser clears, and that path has no clock, so it is bounded by a
``set_max_delay`` of half a ``core_clk`` period whose reason is written
beside it in the constraints.

Registers on port paths are not clock-gated. At sign-off their clock arrivals
must lie within 30 ps of the group's mean at all corners, and an ``ICGx1``
delays the clock by 33 to 93 ps at SS and does not track a buffer from SS to
FF. A gated port register could not then sit next to the ungated valid and
credit flops, so port registers use enable multiplexers.

6.2 Early SRAM clock
--------------------

Each macro input needs 50 ps of hold at every corner (estimate, typical-only
view). The macros have no write mask, so the ten have 2,268 inputs besides the
clock (4 x 264 + 4 x 266 + 2 x 74). At FF a scan flop gives about 38 ps from
clock to output, so each input would need 20 to 35 ps more, or 330 to 830 um2
of hold buffers. That is 5 to 12% of the cell area before any other hold fix,
against B0's allowance of 8%.

Instead, the clock of each macro arrives about 50 ps before that of the
registers driving it, through a dedicated buffer above the leaf level. Write
paths still have about 700 ps of setup slack, and read paths gain the 50 ps
(estimates, typical-only view).

The lead is measured on the final database with extracted parasitics, as the
mean clock arrival of the registers whose outputs reach the macro's inputs
less the arrival at its clock pin. It must lie between 20 and 100 ps at SS.
The tree and the lead shrink together towards FF, where the lead must stay
positive.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle 1.3 times as wide as it is high, filled to 53%. The
utilisation counts standard cells as placed after scan insertion, with no
clock tree or repair buffers yet, adds the macros and divides by the core
area, which is how the OpenROAD floorplan step counts it. About 7,000 um2 of
cells (estimate) and 18,800.9 um2 of macros give a core area of 25,800 / 0.53
= 48,700 um2. The height is the square root of 48,700 / 1.3, or 193.5 um, and
the width 251.6 um, so the core is about 252 x 194 um. The outline is set from
the first synthesis and frozen at RTL freeze.

The first synthesis gave about 9,985 um2 of cells after the scan swap, so the
core became (9,985 + 18,800.9) / 0.53 = 54,313 um2, or 265.734 x 204.390 um,
with a 1.08 um margin to the die on every side. These figures are the
settings of the flow and are checked in CI within one point of 53%. Four
header-store macros and their channels need about 169 um, more than half the
width, so the header store starts at the south-west corner and the SA tables
sit east of it, around x = 194 to 245 um.

7.2 Placement
-------------

The datapath runs from west to east in a band through the middle of the core,
and the macros line the north and south edges, so that no bus has to pass over
a macro. The regions are listed below.

=================== ======================================================================
Region              Contents
=================== ======================================================================
North edge, centre  staging buffer as a row of two mirrored macro pairs (one per bank),
                    with its write and read registers where the channels meet the band
South edge, west    header store as two mirrored macro pairs, template read register
                    at the channel openings, header rebuilder to the north of them
South edge, centre  SA key and counter tables, next to the sequence allocator and the
                    AXI4-Lite slave
Band, west end      host port registers, ingest and descriptor queue, realigner,
                    checksum
Band, east end      merge shifter, credit counter, cipher port flops
=================== ======================================================================

The north row holds 4 x 33.25 = 133 um of macros, 84 um tall. The south row
holds 133 + 2 x 16.72 = 166.4 um of macros, 46.8 um tall under the header
store. Where the rows overlap, the band is 194 - 84 - 46.8 = 63 um tall before
halos.

All fakeram signal pins are on M4 along the macro's west side. In each pair
the west macro is flipped (MY) and the east one is not (R0), so that both face
the channel between them, and the channel opens into the band. Macro blockages
take M1 to M4, and M5 and M7 are vertical, which leaves M6 as the only layer
for an east-west bus over a macro. The roughly 1,130 nets between the west and
east zones would take about 70% of the M6 tracks left over a staging macro
after straps, so no bus is routed over a macro. Orientations, pin sides and
keep-outs are set by the floorplan script and checked in CI.

Ahead of the first placement, two or more macro arrangements are ranked by a
probabilistic congestion estimate that spreads each net over its one- and
two-bend routes (alpha about 0.6), and then by global routing.

7.3 Pins
--------

The pins are placed by edge as listed below. The pitch is the mean space per
pin along the edge.

===== ============================================= ===== ====== =============
Edge  Pins                                          Count Length Pitch
===== ============================================= ===== ====== =============
West  host stream                                   625   154 um 0.25 um
East  cipher lanes                                  666   194 um 0.29 um
South AXI4-Lite, clocks, resets, scan               141   252 um 1.79 um
===== ============================================= ===== ====== =============

The west edge is free of macros above the header store, from 50.4 um to
the north corner. The host pins are spread evenly over that length, on M4 and
M6 in turn, in the order that the pin placer gives them from their cells, so
that each layer has a pin every 0.49 um. Packed into the middle of the edge,
they overflowed every horizontal layer there with their wires, input and hold
buffers (run route-1). The cipher pins on the east edge, on M4 and M6, and
the south pins, on M5, are left where the pin placer puts them, the south
ones between and beside the south macros.

8. Clock tree
=============

The ``core_clk`` tree serves about 10,000 flops and the ten macro clock pins.
Left to itself, the tree builder would give the SRAMs a separate macro tree.
Their clock pins are therefore detached while the tree is built and attached
afterwards, each through a separate buffer that sets the 50 ps early clock of
section 6.2. The wide datapath registers (512-bit stages, template and header
registers) are clock-gated by ``ICGx1_ASAP7_75t_R`` cells with ``scan_en`` on
their SE pin.

The ``cfg_clk`` tree serves about 250 flops, so its own insertion delay is
about 170 ps against about 450 ps for ``core_clk`` at SS. A chain of BUFx2
cells at its root brings the mean arrival of its registers to that of
``core_clk`` within 30 ps at SS and at FF, because the two clocks are
synchronous and the configuration registers are read by core logic. The
chain's buffers and the core tree do not scale alike between the corners, so
the chain is balanced on the mean of the two gaps after the tree, measured
again at global routing, and trimmed with the extracted wires of the routed
database in the timing ECO. After the ECO's routing, the hold stage swaps the
chain's buffers between threshold flavours, which keeps their wires, one at a
time while each swap lowers the largest gap over the corners. A register
clock pin over 55 ps at TT is moved there behind the nearest clock buffer of
its net, or given a repeater where its net drives registers alone.

The constraints limit clock nets to 110 ps transition at SS. OpenSTA does
not apply a limit given with ``-clock_path``, so the project's slew check
holds every clock net to 110 ps with extracted wires. Sign-off limits clock
pins to 60 ps at TT, which is about 1.5 times faster than SS, so 110 ps at SS
would read about 73 ps at TT and fail. The tree is therefore built with
margin, as described below, and the flow reports clock slew at TT.

The tree builder joins up to fifteen leaf buffers with one wire at its last
level. Behind the wide clock gates of the header store and the rebuild unit
such a wire spanned up to 142 um, and its leaf-buffer inputs reached 205 ps at
SS once extracted (run route-2), because the flow's slew repair leaves clock
nets alone. The flow therefore splits every clock net whose worst load is over
75 ps in the session's estimate into runs of loads at most 30 um long, each
away from the driver fed by a buffer of the driver's type. This runs after the
tree and again in the timing ECO with the extracted wires. The ``cfg_clk`` pin gets a
``BUFx12f`` beside it, ahead of the delay chain, because the port's driving
cell cannot drive the wire to the tree's root within the limit.

9. Power grid
=============

The grid has M1 and M2 rails along the standard-cell rows, M5 straps that run
over the macros onto their M4 supply pins, M6 straps, and M7 straps that are
also the block's supply pins. No layer above M7 is used.

Static IR drop may not exceed 2% on either rail, 12.6 mV at 0.63 V, with 3 mW
assumed for each macro (30 mW for the ten). The grid is designed for 1.5%, or
9.5 mV. The cell power comes from the activity of the sustained workload in
the testbench. In a hierarchy the limit is shared between the levels, because
the parent's drop to the block's supply pins adds to the block's, so the 1.5%
design point leaves 0.5% for the grid of the level above.

10. Scan
========

There are eight scan chains. Seven hold ``core_clk`` flops and one holds
``cfg_clk`` flops, and no chain has flops of both clocks. The seven core
chains are balanced within 10% of one another, and the ``cfg_clk`` chain holds
every configuration flop. Reset synchroniser flops and macros stay off the
chains.

``scan_replace`` does not work on ASAP7, so an odb script in the flow swaps
the flops for SDFH cells and links the chains in order of location at
placement. After the clock tree the chains are linked again, leaf clock net
by leaf clock net, so that most neighbours in a chain share a leaf buffer and
their shift paths need no hold buffers. SDFH cells only have a QN output, so
the chains invert, and the scan shift simulation traces each chain's
polarity from the netlist.

11. Revisions A0 and B0
=======================

A0 is closed against its figures. B0 is a script run on the routed A0 database
that brings hold and transition within tighter figures while setup stays
clean. The targets that differ are listed below.

=========================== ====== ======
Target                      A0     B0
=========================== ====== ======
Hold uncertainty            5 ps   10 ps
Maximum transition          150 ps 110 ps
Clock net transition        110 ps 110 ps
=========================== ====== ======

The ECO must keep to the following rules:

* At most 4% of instances are added, resized or moved (section 11.1), and
  no instance moves more than 2 um.
* The RTL, clock tree, pins, macros and flops are frozen.
* B0 is proved equivalent to A0, with A0's final netlist as the reference.
* Hold buffers stay under 8% of cell area, about 690 um2 at 8,600 um2.

A0 is not closed to B0's figures, although its floorplan keeps free sites next
to hold-critical endpoints. An ``SDFHx1`` at SS gives 110 ps into about 6.7 fF
and 150 ps into about 9.6 fF, while a 40 um net loads 7.6 to 8.5 fF. Some
2,200 nets of that length would need one buffer each in B0, so in A0 a long
flop-driven net is driven by a strong flop or by a buffer beside it. B0 is
signed off with the same limits plus its targets and a frozen table, and its
hold-buffer area and changed-instance count are recorded in the runs record.

11.1 Changed instances
----------------------

The 4% is counted against the logic instances of A0's final database.
Fillers, decaps and taps are left out, because the ECO removes and places
them again around every change and they carry no logic. Macros are left out
too. A0's final database of run route-2 holds 81,425 logic instances, so B0
may add, resize or move at most 3,257. An instance that is both resized and
moved counts once. The move of an instance is the sum of its x and y shifts
between the two databases, and a new instance has no move.

The table below gives the figures that each part of the count is taken
from.

==================== ==================================================
Figure               Source
==================== ==================================================
A0 logic instances   A0's final database, run route-2
Added                in B0 only, matched by instance name
Resized              in both, with another master in B0
Moved                in both, with another place or orientation in B0
Removed              none may be, since the ECO only adds and resizes
==================== ==================================================

12. Sizing
==========

The sizing parameter is ``DESC_DEPTH``, the number of descriptor queue
entries, accepted from 8 to 24 with 16 planned. It is set once, after the
first synthesis, to bring the cell count nearest 50,000. A 64 KB send holds at
most two entries at a time, so the throughput is the same across the range.

The first synthesis (ORFS at the slow corner, run ``synth-1`` of the runs
record) measured the counts below. An entry costs about 525 cells, so the
range moves the count by about 4,200 cells either way.

============ ====== =============
DESC_DEPTH   Cells  Cell area
============ ====== =============
16           70,890 9,210 um2
8            66,690 8,567 um2
============ ====== =============

``DESC_DEPTH`` is therefore set to 8, the legal value nearest 50,000. The
count is still a third above the planned figure, because every 512-bit stage
of the datapath is a register of scan flops with only an inverted output, and
inverters and buffers make up about a fifth of the cells. The planned size of
the block is corrected to about 67,000 cells and 8,600 um2 of standard cells
before scan, with the function unchanged. With a write register for each
staging bank (section 4.2) the block synthesises to 70,445 cells (run
``signoff-15``), and the planned size is about 70,000.
