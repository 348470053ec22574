.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and transfer rules of sublette-tso
.. ---------------------------------------------------------------------------

=========================
sublette-tso interface
=========================

1. Overview
===========

sublette-tso takes large TCP sends from host DMA on a 512-bit AXI4-Stream,
cuts each send's payload at the MSS and streams every segment, with its own
patched header and ESP trailer, to the AES-GCM cipher lanes. Configuration and
the SA tables are reached over a 32-bit AXI4-Lite slave. This document gives
everything that is seen at the ports and registers. Internal structure is in
the specification.

Byte 0 of a beat is ``tdata[7:0]`` and is the first byte on the wire. Every
multi-byte field inside a packet is big-endian. A ``tkeep`` value is always a
run of ones from bit 0, and a beat's byte count is the number of ones.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. They sit on the south edge.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
core_clk       in    1     core clock, 943 ps
core_rst_n     in    1     core reset, active low, asynchronous assertion
cfg_clk        in    1     configuration clock, 1886 ps, core clock divided by 2
cfg_rst_n      in    1     configuration reset, active low, asynchronous assertion
scan_en        in    1     scan shift enable, 0 in functional use
scan_in        in    8     scan chain inputs
scan_out       out   8     scan chain outputs
============== ===== ===== ==================================================

``cfg_clk`` rises with every other rising edge of ``core_clk``. The two
clocks are synchronous, and no synchroniser stands between them.

2.2 Host stream
---------------

The host stream is an AXI4-Stream slave on ``core_clk``, on the west edge.
The sideband is read on the first beat of a send only.

======================= ===== ===== ==========================================
Port                    Dir   Width Description
======================= ===== ===== ==========================================
host_tvalid             in    1     beat valid
host_tready             out   1     beat accepted when high with host_tvalid
host_tdata              in    512   beat data
host_tkeep              in    64    valid bytes, a run of ones from bit 0
host_tlast              in    1     last beat of a send
host_tuser_sa           in    8     SA index of the send
host_tuser_mss          in    14    maximum segment payload, bytes
host_tuser_hdr_len      in    7     header template length, bytes
host_tuser_payload_len  in    17    payload length of the send, bytes
======================= ===== ===== ==========================================

2.3 Cipher lanes
----------------

The cipher stream is an AXI4-Stream master on ``core_clk``, on the east edge,
with credits in place of a ready signal. The sideband is valid on the first
beat of a segment and is zero on every other beat, except
``cipher_tuser_abort``, which is valid with ``cipher_tlast``.

======================= ===== ===== ==========================================
Port                    Dir   Width Description
======================= ===== ===== ==========================================
cipher_tvalid           out   1     beat valid; each beat uses one credit
cipher_tdata            out   512   beat data
cipher_tkeep            out   64    valid bytes, a run of ones from bit 0
cipher_tlast            out   1     last beat of a segment
cipher_tuser_sa         out   8     SA index
cipher_tuser_salt       out   32    GCM salt of the SA
cipher_tuser_esn_hi     out   32    high word of the segment's extended sequence number
cipher_tuser_length     out   14    segment length in bytes as sent, without the ICV
cipher_tuser_abort      out   1     the segment was cut by a core reset; discard it
cipher_credit           in    1     one credit returned in each cycle that it is high
======================= ===== ===== ==========================================

2.4 Configuration
-----------------

The configuration port is an AXI4-Lite slave on ``cfg_clk``, on the south
edge, with all five channels. ``axil_awprot`` and ``axil_arprot`` are
accepted and ignored. Addresses are byte addresses, and bits 1:0 are ignored.

======================= ===== ===== ==========================================
Port                    Dir   Width Description
======================= ===== ===== ==========================================
axil_awvalid            in    1     write address valid
axil_awready            out   1     write address ready
axil_awaddr             in    16    write byte address
axil_awprot             in    3     ignored
axil_wvalid             in    1     write data valid
axil_wready             out   1     write data ready
axil_wdata              in    32    write data
axil_wstrb              in    4     byte strobes
axil_bvalid             out   1     write response valid
axil_bready             in    1     write response ready
axil_bresp              out   2     OKAY (0) or SLVERR (2)
axil_arvalid            in    1     read address valid
axil_arready            out   1     read address ready
axil_araddr             in    16    read byte address
axil_arprot             in    3     ignored
axil_rvalid             out   1     read data valid
axil_rready             in    1     read data ready
axil_rdata              out   32    read data
axil_rresp              out   2     OKAY (0) or SLVERR (2)
======================= ===== ===== ==========================================

3. Sends and segments
=====================

3.1 Send format
---------------

A send is a header template of ``hdr_len`` bytes followed directly by
``payload_len`` bytes of TCP payload, with no padding between them. The first
beat carries the sideband and must be full, and the second beat must hold the
rest of the template, so it carries at least ``hdr_len - 64`` bytes. Every
beat but a send's last is full, except where section 3.4 allows a shorter
one. ``host_tlast`` marks the beat that holds the send's last byte.

The template always has the layout below, with no IPv4 options. Offsets are
bytes from the start of the send.

====== ====== ================================================================
Offset Length Header
====== ====== ================================================================
0      20     outer IPv4
20     8      outer UDP
28     8      VXLAN
36     14     inner Ethernet
50     20     inner IPv4 (protocol 50, ESP)
70     8      ESP SPI and sequence number
78     8      ESP initialisation vector
86     T      TCP, T = hdr_len - 86, from 20 to 40 bytes
====== ====== ================================================================

A descriptor is valid when all of the following hold. Otherwise the whole
send, through the beat with ``host_tlast``, is accepted and dropped, no
segment is sent and ``DROP_COUNT`` counts it.

* ``host_tuser_mss`` is from 64 to 8192.
* ``host_tuser_hdr_len`` is from 106 to 126 and ``hdr_len mod 4`` is 2.
* ``host_tuser_payload_len`` is from 1 to 65536.
* ``host_tlast`` is not on the first beat.

Segments are cut from the payload bytes that actually arrive, at every
``mss`` bytes, and the send ends at ``host_tlast``. A send whose byte count
at ``host_tlast`` differs from ``hdr_len + payload_len`` is still segmented
as it arrived, and ``LENGTH_ERROR_COUNT`` counts it. A send with no payload
byte sends no segment and counts as a length error. A dropped send counts in
``DROP_COUNT`` alone. Header latency (section 3.5) is only guaranteed for
sends whose length agrees.

3.2 Segment format
------------------

Segment ``k`` of a send (from 0) carries payload bytes ``k*mss`` to
``min((k+1)*mss, L) - 1``, where ``L`` is the payload length, so its payload
length ``P`` is ``mss`` for every segment but the last. The segment leaves as
one packet of ``hdr_len + P + pad + 2`` bytes: the patched header, the
payload, ``pad`` padding bytes and the two ESP trailer bytes. The 16-byte
ICV is not sent. The cipher lanes append it, and it is counted in every
length field.

The padding length is ``pad = (2 - P) mod 4``, so that the TCP segment,
padding and trailer together are a multiple of four bytes. Padding bytes hold
1, 2, 3 in turn. The trailer is the pad length, then the next-header value 6.

3.3 Header patching
-------------------

Every header byte not listed below is copied from the template. The values
use ``T`` (TCP header length), ``P`` and ``pad`` from sections 3.1 and 3.2,
and ``k`` the segment's number in its send. All arithmetic on 16-bit and
32-bit fields wraps.

====== ====== ==================== ===========================================
Offset Length Field                Value
====== ====== ==================== ===========================================
2      2      outer IPv4 length    inner length + 50
4      2      outer IPv4 ID        template value + k
10     2      outer IPv4 checksum  computed over bytes 0 to 19
24     2      UDP length           inner length + 30
26     2      UDP checksum         0
52     2      inner IPv4 length    T + P + pad + 54 (inner length)
54     2      inner IPv4 ID        template value + k
60     2      inner IPv4 checksum  computed over bytes 50 to 69
70     4      ESP SPI              SPI of the SA from the key table
74     4      ESP sequence         ESN bits 31:0
78     8      IV                   ESN bits 63:0
90     4      TCP sequence         template value + k * mss
99     1      TCP flags            template flags, FIN (0x01) and PSH (0x08) cleared
                                   unless k is the last segment, CWR (0x80) cleared
                                   unless k is 0
102    2      TCP checksum         computed over the pseudo-header, TCP header and payload
====== ====== ==================== ===========================================

An IPv4 checksum is the one's complement of the one's complement sum of the
header's ten 16-bit words, taken with the checksum field at zero. The TCP
checksum is the one's complement of the one's complement sum of the
pseudo-header (inner source and destination address, zero and protocol 6,
TCP length ``T + P``), the patched TCP header with its checksum at zero, and
the payload, with an odd last byte padded by a zero byte. A sum of 0xFFFF
gives a checksum of 0x0000.

On the first beat of each segment the sideband carries the SA index, the
SA's salt from the key table, ESN bits 63:32 and the segment length
``hdr_len + P + pad + 2``. The ESP header always starts at byte 70, the IV at
byte 78 and the encrypted data at byte 86, so no offset is sent.

3.4 Segment ends inside one beat
--------------------------------

No host beat may hold the last payload byte of two segments. Where a full
beat would, the host ends the beat after the first of those bytes, with a
shorter ``host_tkeep``, and sends the rest in the next beat. With an MSS of
64 or more this arises only where the send's last segment is shorter than
64 bytes. The host may shorten any beat after the template. The segments and
the latency bound are the same.

3.5 Throughput and header latency
---------------------------------

While the cipher lanes return every credit at once, a segment's first beat
follows the previous segment's last beat with no idle cycle between them,
unless the host had not yet offered the beat that holds the segment's last
payload byte 10 cycles before, or an SA counter command is in progress
(below). The hold's estimates are cautious after beats that the host
shortened (section 3.4), after a send whose length disagrees with its
sideband, and at the first segments of a send that closely follows others,
and the port can then idle for a cycle or two between segments. A 64 KB send at an MSS
of 1,400 with a 106-byte header leaves in at most 1,200 cycles, counted from
the first accepted host beat to the last cipher beat.

The first beat of every segment leaves at most 10 cycles after the host beat
that holds its last payload byte is accepted. The bound holds while no beat
waits for a credit. To keep this bound, ``host_tready`` is held low before a
beat that may end a segment until the cipher port has few enough beats still
to send ahead of that segment. The host can tell no difference but the stall.
``host_tready`` is also low for one cycle after each send's first beat, and
for one cycle after a send's last beat when a header read has delayed that
send's template write. It is held low before a beat that may end a segment
in the cycle after the last beat of a send whose length disagrees, and while
an SA counter command waits for the allocator. ``host_tready`` can also be
low for a cycle or two before the beat ahead of one that may end a segment,
and in up to two of the three cycles after a beat that ends a segment inside
a send. A counter command can
therefore leave the cipher port idle for a few cycles, up to 10 cycles after
its response.

3.6 Order
---------

Segments leave in the order of their payload, sends in the order in which
they arrived, and no segment of one send is interleaved with another's.

4. Credits
==========

The cipher lanes' receive space is held in a credit counter. A beat is sent
only while the counter is above zero, and each beat takes one credit. Each
cycle with ``cipher_credit`` high returns one credit, including cycles in
which a beat leaves.

The counter starts at zero. After a reset of both domains, the first write
to ``CREDIT_LIMIT`` that is taken once the configuration domain has left
reset adds the register's new value to it. Later writes change the register
but never the counter, so that credits stay equal to the receiver's free
space across a reset of either domain alone. The counter and the register
that samples ``cipher_credit`` are cleared only by a reset of both domains
(section 6.1). The counter holds 10 bits, and returns beyond 1,023
credits are a fault of the receiver.

5. Registers
============

5.1 Map
-------

The registers are 32 bits wide. A write honours ``axil_wstrb`` on RW
registers. A write to an RO register gets OKAY and has no effect. Reserved
bits read 0, and any address not listed gives SLVERR.

======= ================== ==== ==============================================
Address Name               Type Description
======= ================== ==== ==============================================
0x0000  ID                 RO   0x54534F01
0x0004  CREDIT_LIMIT       RW   bits 9:0, credits of the receiver, reset 0
0x0008  CREDIT_COUNT       RO   bits 9:0, credits now held
0x000C  STATUS             RO   bit 0 credits loaded, bit 1 SA command busy,
                                bit 2 core in reset
0x0010  SEND_COUNT         RO   sends accepted with a valid descriptor
0x0014  SEGMENT_COUNT      RO   segments sent, counted at each segment's last
                                beat, the abort beat included
0x0018  DROP_COUNT         RO   sends dropped for an invalid descriptor
0x001C  LENGTH_ERROR_COUNT RO   sends whose length disagreed with the sideband
0x0040  SA_INDEX           RW   bits 7:0, SA that SA_COMMAND acts on
0x0044  SA_SPI             RW   SPI to write, or SPI read back
0x0048  SA_SALT            RW   salt to write, or salt read back
0x004C  SA_ESN_LOW         RW   ESN bits 31:0 to write, or read back
0x0050  SA_ESN_HIGH        RW   ESN bits 63:32 to write, or read back
0x0054  SA_COMMAND         WO   bits 2:0, command, bits 31:3 ignored, reads 0
======= ================== ==== ==============================================

The four counters are 32 bits wide, wrap, and are cleared by a core reset.
The send, drop and length error counts may trail the host handshake while the
staging buffer is full.
``STATUS`` bit 1 is high from the ``SA_COMMAND`` write until its response.
``CREDIT_LIMIT`` and the ``SA_*`` registers are cleared by a configuration
reset.

5.2 SA commands
---------------

Each SA has a key entry (SPI and salt) and a counter entry (the 64-bit ESN
that its next segment will use). Neither table is cleared by any reset, and
software must write both entries of every SA that it uses. A write to
``SA_COMMAND`` starts the command below on ``SA_INDEX``, and its write
response is given only when the command has completed in the core. A read
command's result is in the ``SA_*`` registers by then. A key command's
response follows within 8 ``core_clk`` cycles of the edge at which its write
is taken, whatever the traffic. A counter command can also wait for the ESN
requests of segments that the host input has already taken, and its
response follows within 24 cycles.

===== ============= ==========================================================
Value Command       Action
===== ============= ==========================================================
1     write key     SA_SPI and SA_SALT into the key entry
2     write counter SA_ESN_HIGH and SA_ESN_LOW into the counter entry
3     read key      key entry into SA_SPI and SA_SALT
4     read counter  counter entry into SA_ESN_HIGH and SA_ESN_LOW
===== ============= ==========================================================

Any other value, or a write without ``axil_wstrb`` bit 0, completes at once
with SLVERR and does nothing. A write to ``SA_COMMAND`` while ``STATUS`` bit 1
is high is not possible on this port, because the slave takes no new write
until the previous response has been accepted.

5.3 Order against traffic
-------------------------

Each segment takes its ESN from the counter entry of its SA once its first
payload byte has been accepted and before its first beat leaves, and the
entry then holds ESN + 1.
Segments of one SA therefore take consecutive numbers in their order, even
back to back. ESN + 1 wraps to 0 after all ones. Software must rekey the SA
before that, because ESP forbids a sequence counter that cycles. The
allocator serves segments and SA commands one at a time in a single order.
A counter write is placed between two segments'
allocations: every segment allocated before it keeps its number, and the
first segment of that SA allocated after it uses the written value. Which
segment that is depends on timing, but no number is used twice and none is
lost unless software writes it so. A counter read returns the number that
the next segment of that SA would use. A key write affects every segment
whose first beat leaves after the write response, including one that took
its ESN before the write. A segment whose first beat leaves before the
response may carry either key, but its SPI and salt always come from the
same key.

The header store is written once per send and read once per segment, on one
macro port. A read has priority, and the order is otherwise free, because a
slot is never read before its send's template has been written.

6. Resets
=========

6.1 Reset of both domains
-------------------------

A reset of both domains is taken when both pins are low together for at
least one ``core_clk`` cycle. It clears every register of the block, the
credit counter included, and the counter, its loaded flag, the register that
samples ``cipher_credit`` and the flags of an open send and an open segment
change at the same edges. No abort beat follows it. The SA tables and the
staging and header memories keep whatever they held.

Two resets are taken alone when one pin falls at least one ``core_clk`` cycle
after the other has risen. A shorter overlap or gap acts either as a reset
of both or as two resets alone, each applied whole. These two limits on the
pins are the only ones, and a pulse on either pin may be of any length.

6.2 Core reset alone
--------------------

Edges below are rising edges of ``core_clk``, counted from the first after
the pin's change reaches the block's synchroniser, at most half a
``core_clk`` period after the pin. Counted from the pin, each figure can be
one edge later. ``host_tready`` changes only at an edge. It can still be
high at the first and second edges after ``core_rst_n`` falls, and a beat
taken there belongs to the send that the reset cuts. A host that shares a
reset pin with the block holds ``host_tvalid`` low from the pin's fall
through the third edge of ``core_clk`` after it, however short the pulse.
The core logic is reset
at every edge from the third after the fall through the fourth after the
rise, however short the pulse, and ``host_tready`` is low at each of them.
It can be high again from the sixth edge after the rise. The cipher port can
still present a beat at each of the first three edges after the fall, and
each such beat takes a credit. Every send and segment inside the block is
then lost, the status counters clear, and the ESNs already taken by lost
segments are never used again.

The credit counter keeps counting returns through the reset. Two facts are
also kept, so that both streams are closed cleanly afterwards:

* If a send was open at the host port (its first beat accepted and its last
  not), the beats after the reset are accepted and dropped through
  ``host_tlast``. A send that starts after the reset is processed normally.
* If a segment was open at the cipher port (its first beat sent and its last
  not), the first beat after the reset is a single abort beat: ``tlast`` 1,
  ``tkeep`` and ``tdata`` 0, ``cipher_tuser_abort`` 1 and the other sideband
  fields 0. It takes a credit like any beat.

An SA command that starts while the core is in reset, or that is still
outstanding four ``core_clk`` cycles after ``core_rst_n`` falls, completes
with SLVERR. A command that was in progress when the reset fell can complete
either way, and a write command that ends with SLVERR may have been carried
out. The configuration registers keep their values and stay accessible.

6.3 Configuration reset alone
-----------------------------

Edges below are rising edges of ``cfg_clk``, counted as in section 6.2. The
AXI4-Lite readies and response valids change only at an edge. They can still
be high at the first and second edges after ``cfg_rst_n`` falls, and are low
at every edge from the third after the fall through the fourth after the
rise. The readies can be high again from the sixth edge after the rise. A
transfer taken at the first or second edge after the fall may be carried
out, and its response is dropped unless it is accepted by the second edge. A
master that shares a reset pin with the block holds its valids low from the
pin's fall through the third edge of ``cfg_clk`` after it, however short the
pulse, and takes no response there. The registers return to their reset values at the third edge, and
``axil_bresp`` and ``axil_rresp`` read OKAY at every edge from the fourth
after the fall until the next response. The core keeps running and traffic
continues. An SA command that the core has already taken completes in the
core within three ``core_clk`` cycles, without a response. The credit counter
keeps its value, and the next ``CREDIT_LIMIT`` write does not reload it.

6.4 First cycle after reset
---------------------------

A port may accept a transfer in the first cycle in which its ready is high
after the edges at which the ready is low for a reset, and that transfer is
processed normally. Each ready rises
only when the logic behind it has left reset, and is low at every edge at
which that logic is reset.
