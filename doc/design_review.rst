.. ---------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the sublette-tso plan
.. ---------------------------------------------------------------------------

==========================
sublette-tso design review
==========================

Before design work began, the architecture plan of sublette-tso was reviewed
against the requirements by reviewers who had no part in it and were given
only the requirements and the plan. Concrete cases were worked through the
plan step by step and its budgets were recomputed, and a fault was reported
only where a failing case could be shown. The first reading grouped its
findings by kind: ordinary operation (O), limits, errors and mode changes (L)
and budgets (B). A second reading of the plan gave the cases R1 to R6, on
resets, the clock crossing and the host sideband. The staging-buffer change of
*sublette-tso specification*, section 4.2, was made before the review, and no
fault was found in its bandwidth. Every finding below was fixed in the plan,
and the specification and *sublette-tso interface* describe the design as
fixed.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the bench run or flow run that covers it. A run marked planned has not been
made yet.

+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| ID   | Failing case                           | Severity | Fix                                  | Covered by                   |
+======+========================================+==========+======================================+==============================+
| O1   | A 64 KB send at an MSS of 1,400 with   | high     | The host input holds ``host_tready`` | bench runs ``workload`` and  |
|      | credits returned at once. The host     |          | low before a segment's last payload  | ``latency``, worst header    |
|      | gains about two cycles a segment on    |          | beat until the merge is within       | latency over all segments at |
|      | the cipher port (21.9 beats in, 24     |          | 8 cycles of that segment's header.   | MSS 1,400 and 8,192          |
|      | out), so from segment 2 on the header  |          | The condition of an idle cipher port |                              |
|      | leaves 11 to 13 cycles after the last  |          | was removed, and every segment is    |                              |
|      | payload beat.                          |          | measured.                            |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| O2   | A one-segment send of 50 payload bytes | medium   | The staging buffer forwards a read   | bench run ``short_sends``,   |
|      | into an idle port. Staging write,      |          | of a line still in its write         | one-segment sends of 1 to    |
|      | macro write, read, read register, zone |          | register. The latency table counts   | 64 payload bytes with the    |
|      | crossing and two shifter stages put    |          | the zone-crossing register and comes | latency checked per segment  |
|      | the first beat at cycle 9 to 10, with  |          | to 9 of the 10 cycles.               |                              |
|      | no room left for arbitration.          |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| O3   | Fakeram signal pins are on M4 at the   | medium   | The floorplan was redrawn (B4). The  | CI floorplan check           |
|      | west edge, so an unmirrored west macro |          | west macro of each pair is placed MY | (orientation and pin sides), |
|      | faces away from its channel. M5 and M7 |          | and the east one R0, and the         | and planned: first global    |
|      | run north to south, so a bus over a    |          | floorplan script and a CI check hold | route                        |
|      | macro column has only M6.              |          | this.                                |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| L1   | SA 5 streams at ESN 1,000. The         | high     | The allocator is the only writer of  | bench run ``sa_counter``,    |
|      | allocator reads 1,000, a counter write |          | the counter table. A counter write   | counter writes during        |
|      | of 0x1_0000_0000 lands a cycle later   |          | is assembled into one 64-bit command | back-to-back segments of     |
|      | and the allocator writes 1,001 over    |          | that enters the allocator pipeline   | that SA with each ESN        |
|      | it. With 32-bit half writes and no     |          | and replaces the forwarding register | checked against the model    |
|      | write mask, a read-merge-write races   |          | on an SA match. The interface states |                              |
|      | the allocator and 1,001 goes out       |          | which segment first uses the written |                              |
|      | twice, a GCM nonce reuse.              |          | value.                               |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| L2   | A one-cycle read-valid pulse launched  | medium   | Each request and response between    | bench run ``sa_phases``,     |
|      | on a core edge that coincides with a   |          | the domains is a level or a toggle   | SA-table reads and writes    |
|      | ``cfg_clk`` edge is not sampled, so    |          | held until acknowledged.             | granted at both phases of    |
|      | RVALID stays low and about half of the |          |                                      | ``cfg_clk``                  |
|      | SA-table reads hang. A request held    |          |                                      |                              |
|      | for one ``cfg_clk`` cycle is granted   |          |                                      |                              |
|      | twice in the core.                     |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| L3   | ``core_rst_n`` falls 300 ps after an   | medium   | Each ready output is gated by its    | bench run ``resets``, each   |
|      | edge at which ``host_tvalid`` and      |          | domain's synchronised reset, which   | reset alone in mid-traffic   |
|      | ``host_tready`` are high. The          |          | asserts asynchronously. The path is  | with no transfer accepted    |
|      | synchronously reset ready flop is      |          | bounded by ``set_max_delay``.        | from the reset edge on       |
|      | still high at the next edge, and the   |          |                                      |                              |
|      | beat is accepted and lost. The         |          |                                      |                              |
|      | AXI4-Lite readies fail in the same way |          |                                      |                              |
|      | in a configuration reset.              |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| L4   | A core reset of 4 cycles with 20 of 24 | high     | The credit counter and its input     | bench run ``credits_reset``, |
|      | credits unreturned. Restarting the     |          | flop are cleared only while both     | a core reset in mid-segment  |
|      | counter from the register gives 44     |          | resets are asserted, and they count  | with credits outstanding,    |
|      | credits for a 24-beat buffer, and      |          | returns through a core reset. The    | then a full send checked     |
|      | restarting from 0 deadlocks.           |          | interface states how the segment cut | against the receiver's space |
|      |                                        |          | by the reset ends.                   |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| L5   | An ESN read waits for the SA-table     | high     | The configuration slave watches the  | bench run ``sa_reset`` (core |
|      | port when ``core_rst_n`` falls. The    |          | core's synchronised reset and ends   | reset during a pending       |
|      | core-side request is cleared and no    |          | an outstanding access with SLVERR.   | SA-table access), and bench  |
|      | response comes, and a late response    |          | Responses carry the request toggle,  | run ``resets`` (access in    |
|      | could complete the next access.        |          | so a stale one is discarded.         | the first cycle after each   |
|      |                                        |          |                                      | reset)                       |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| B1   | At SS an SDFHx1 reaches 110 ps at      | high     | No bus crosses a macro (B4). In A0 a | planned: routed A0 (slew     |
|      | about 6.7 fF and 150 ps at 9.6 fF, and |          | long flop-driven net is driven by a  | histogram of nets between    |
|      | a 40 um net is 7.6 to 8.5 fF. About    |          | strong flop or by a buffer beside    | 110 and 150 ps at SS), and   |
|      | 2,200 such nets pass A0 but would each |          | it, and the flow repairs slew with a | planned: B0 ECO              |
|      | need a buffer in B0, about 4% of       |          | margin.                              | (changed-instance count)     |
|      | instances before any hold fix.         |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| B2   | Sign-off holds port-path registers     | high     | No register on a port path is        | planned: routed A0 (clocks   |
|      | within 30 ps of their mean clock       |          | clock-gated. Those registers load    | check of sign-off), and a CI |
|      | arrival at every corner. An ICGx1 adds |          | through enable multiplexers.         | check that no port-path      |
|      | 33 to 93 ps at SS and scales           |          |                                      | register is behind a clock   |
|      | differently at FF, so gated wall       |          |                                      | gate                         |
|      | registers cannot sit beside the        |          |                                      |                              |
|      | ungated valid and credit flops.        |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| B3   | About 2,270 macro inputs need 50 ps of | high     | Each macro is clocked about 50 ps    | planned: routed A0 and       |
|      | hold. At FF a scan flop gives 38 ps    |          | ahead of its driving registers from  | planned: B0 ECO (hold-buffer |
|      | from clock to output, so each input    |          | a buffer above the leaves. The write | area and slack at FF)        |
|      | needs 20 to 35 ps more, 330 to 830 um2 |          | paths keep about 700 ps of setup     |                              |
|      | of buffers or 5 to 12% of cell area    |          | slack, and the read paths gain       |                              |
|      | before any other hold fix, against     |          | 50 ps.                               |                              |
|      | B0's 8%.                               |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| B4   | In the first floorplan the staging     | medium   | The macros sit along the north and   | planned: first placement     |
|      | macros formed a column over 168 of the |          | south edges as mirrored pairs, with  | (congestion estimate), and   |
|      | 194 um height. About 1,130 nets had to |          | channels opening into a west-to-east | planned: first global route  |
|      | cross it on M6 alone, about 70% of the |          | datapath band, so no bus crosses a   | (overflow)                   |
|      | tracks left after straps, and each     |          | macro.                               |                              |
|      | needed a flop at the column edge.      |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| B5   | Sign-off limits clock-pin slew to      | medium   | The tree is built and repaired to    | planned: routed A0 (clocks   |
|      | 60 ps at TT, about 1.5 times faster    |          | 90 ps at SS, each macro clock pin    | check of sign-off)           |
|      | than SS. A 100 ps leaf at SS, legal    |          | has a buffer of its own, and the     |                              |
|      | under the planned 110 ps, reads about  |          | flow reports clock slew at TT.       |                              |
|      | 65 ps at TT and fails.                 |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| R1   | A core reset alone clears the core's   | high     | Both toggles of every request pair   | bench run ``review_cases``,  |
|      | acknowledge toggle but not the request |          | are cleared by a reset of either     | directed test (case 1)       |
|      | toggle, so after the reset the core    |          | domain, so no reset creates or       |                              |
|      | sees a request and executes the last   |          | replays a request.                   |                              |
|      | SA command again. A replayed counter   |          |                                      |                              |
|      | write rewinds the ESN, and sequence    |          |                                      |                              |
|      | numbers are used twice.                |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| R2   | A core reset alone in mid-send and     | high     | In-send and in-segment flags are     | bench run ``review_cases``,  |
|      | mid-segment. The rest of the open host |          | kept through a reset of one domain.  | directed test (case 2), and  |
|      | send is taken as a new send's          |          | The host beats of an open send are   | bench run ``resets``         |
|      | template, and the open cipher segment  |          | dropped through ``host_tlast``, and  |                              |
|      | never gets ``cipher_tlast`` and runs   |          | an abort beat closes the open cipher |                              |
|      | into the next one.                     |          | segment.                             |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| R3   | The asynchronous assertion of a reset  | high     | The assertion is synchronised too,   | bench run ``review_cases``,  |
|      | lands anywhere in the cycle and        |          | by two more flops. Every synchronous | directed test (case 3), and  |
|      | reaches the synchronous resets of      |          | reset, credit update and SRAM enable | planned: routed A0 (reset    |
|      | different flops on either side of a    |          | comes from that timed signal, and    | paths timed)                 |
|      | clock edge, so a credit update, an     |          | only the readies use the early one.  |                              |
|      | SRAM write or a counter is half reset. |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| R4   | After a configuration reset alone,     | high     | The counter is loaded only by the    | bench run ``review_cases``,  |
|      | software writes ``CREDIT_LIMIT``       |          | first ``CREDIT_LIMIT`` write after a | directed test (case 4), and  |
|      | again. Reloading the counter from it   |          | reset of both domains.               | bench run ``credits_reset``  |
|      | adds credits that the receiver does    |          |                                      |                              |
|      | not have, and the cipher lanes         |          |                                      |                              |
|      | overflow.                              |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| R5   | MSS 100, a 106-byte header and         | medium   | Fixed in the interface. The host     | bench run ``review_cases``,  |
|      | 130 payload bytes. The last payload    |          | ends such a beat at the segment      | directed test (case 5), and  |
|      | bytes of both segments fall in host    |          | boundary with a shorter              | bench run ``short_sends``    |
|      | beat 3, and the realigner can close    |          | ``host_tkeep``, and the realigner    |                              |
|      | only one segment a cycle.              |          | accepts a shortened beat at any      |                              |
|      |                                        |          | point of a send.                     |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
| R6   | The input learns where a send ends     | high     | ``host_tuser_payload_len`` is added  | bench run ``review_cases``,  |
|      | only at ``host_tlast``, so it cannot   |          | to the sideband, so the input knows  | directed test (case 6), and  |
|      | tell which beat ends the last segment. |          | in advance which beats can end a     | bench run ``workload``       |
|      | The hold on ``host_tready`` must then  |          | segment. A send whose length         |                              |
|      | stall before every beat, or the last   |          | disagrees is counted in              |                              |
|      | segment's header can miss the 10-cycle |          | ``LENGTH_ERROR_COUNT``.              |                              |
|      | bound.                                 |          |                                      |                              |
+------+----------------------------------------+----------+--------------------------------------+------------------------------+
