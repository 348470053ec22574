.. ---------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the sublette-tso plan
.. ---------------------------------------------------------------------------

==========================
sublette-tso design review
==========================

Before design work began, the architecture plan of sublette-tso was reviewed
independently against the requirements, with only the requirements and the
plan as input. Concrete cases were worked through the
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
the bench runs or flow runs that cover it. A bench run is one test of the
testbench, selected by its name, and it reports each of its check groups on a
line of its own. A run marked planned has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 64 KB send at an MSS of 1,400 with credits returned at once. The host
       gains about two cycles a segment on the cipher port (21.9 beats in, 24
       out), so from segment 2 on the header leaves 11 to 13 cycles after the
       last payload beat.
     - high
     - The host input holds ``host_tready`` low before a segment's last payload
       beat until the merge is within 8 cycles of that segment's header. The
       condition of an idle cipher port was removed, and every segment is
       measured.
     - bench run ``workload`` (groups ``large_send_mss1400``,
       ``large_send_mss8192``)
   * - O2
     - A one-segment send of 50 payload bytes into an idle port. Staging write,
       macro write, read, read register, zone crossing and two shifter stages
       put the first beat at cycle 9 to 10, with no room left for arbitration.
     - medium
     - The staging buffer forwards a read of a line still in its write
       register. The latency table counts the zone-crossing register and comes
       to 9 of the 10 cycles.
     - bench run ``short_sends`` (groups ``one_segment_1_to_64_bytes``,
       ``segment_64_latency``, ``segment_65_latency``)
   * - O3
     - Fakeram signal pins are on M4 at the west edge, so an unmirrored west
       macro faces away from its channel. M5 and M7 run north to south, so a
       bus over a macro column has only M6.
     - medium
     - The floorplan was redrawn (B4). The west macro of each pair is placed MY
       and the east one R0, and the floorplan script and a CI check hold this.
     - CI floorplan check (orientation and pin sides), first placement (run
       place-1) for the macro orientations, and global and detailed routing of
       A0 (run route-2: overflow 29 before repair, no detailed-router
       violation, routing and DRC checks of the whole sign-off run passed)
   * - L1
     - SA 5 streams at ESN 1,000. The allocator reads 1,000, a counter write of
       0x1_0000_0000 lands a cycle later and the allocator writes 1,001 over
       it. With 32-bit half writes and no write mask, a read-merge-write races
       the allocator and 1,001 goes out twice, a GCM nonce reuse.
     - high
     - The allocator is the only writer of the counter table. A counter write
       is assembled into one 64-bit command that enters the allocator pipeline
       and replaces the forwarding register on an SA match. The interface
       states which segment first uses the written value.
     - bench run ``esn_write`` (groups ``counter_write_in_flight``,
       ``counter_write_two_sas``)
   * - L2
     - A one-cycle read-valid pulse launched on a core edge that coincides with
       a ``cfg_clk`` edge is not sampled, so RVALID stays low and about half of
       the SA-table reads hang. A request held for one ``cfg_clk`` cycle is
       granted twice in the core.
     - medium
     - Each request and response between the domains is a level or a toggle
       held until acknowledged.
     - bench run ``config`` (groups ``sa_table_phase_a``, ``sa_table_phase_b``)
   * - L3
     - ``core_rst_n`` falls 300 ps after an edge at which ``host_tvalid`` and
       ``host_tready`` are high. The synchronously reset ready flop is still
       high at the next edge, and the beat is accepted and lost. The AXI4-Lite
       readies fail in the same way in a configuration reset.
     - medium
     - Each ready is its own flop ANDed with its domain's timed reset, so it
       changes only at an edge and is low at every edge at which its logic
       is reset. A beat taken at the first two edges after the fall belongs
       to the send that the reset cuts, and the in-send flag records it.
     - bench run ``core_reset`` (groups ``core_reset_mid_send``,
       ``host_ready_at_core_reset``), bench run ``cfg_reset`` (group
       ``cfg_reset_mid_traffic``) and bench run ``reset_edges`` (groups
       ``core_pulse_between_edges``, ``core_reset_before_edge``,
       ``cfg_pulse_between_edges``)
   * - L4
     - A core reset of 4 cycles with 20 of 24 credits unreturned. Restarting
       the counter from the register gives 44 credits for a 24-beat buffer, and
       restarting from 0 deadlocks.
     - high
     - The credit counter and its input flop are cleared only while both resets
       are asserted, and they count returns through a core reset. The interface
       states how the segment cut by the reset ends.
     - bench run ``core_reset`` (groups ``credit_count_across_reset``,
       ``reset_offset_-400ps``, ``reset_offset_-150ps``,
       ``reset_offset_-40ps``, ``reset_offset_+40ps``, ``reset_offset_+150ps``,
       ``reset_offset_+400ps``)
   * - L5
     - An ESN read waits for the SA-table port when ``core_rst_n`` falls. The
       core-side request is cleared and no response comes, and a late response
       could complete the next access.
     - high
     - The configuration slave watches the core's synchronised reset and ends
       an outstanding access with SLVERR. Responses carry the request toggle,
       so a stale one is discarded.
     - bench run ``command_reset`` (groups ``core_reset_pending_command``,
       ``access_during_core_reset``, ``access_after_core_reset``,
       ``access_after_both_resets``) and bench run ``cfg_reset`` (group
       ``access_after_cfg_reset``)
   * - B1
     - At SS an SDFHx1 reaches 110 ps at about 6.7 fF and 150 ps at 9.6 fF, and
       a 40 um net is 7.6 to 8.5 fF. About 2,200 such nets pass A0 but would
       each need a buffer in B0, about 4% of instances before any hold fix.
     - high
     - No bus crosses a macro (B4). In A0 a long flop-driven net is driven by a
       strong flop or by a buffer beside it, and the flow repairs slew with a
       margin.
     - ``make check-slew`` on the routed A0 with extracted parasitics (run
       route-2: 689 signal nets between 110 and 150 ps at SS, and 26 over 150
       ps, which fail), and the B0 ECO for the changed-instance count (run
       b0-1, before routing: 1,754 cells changed, 2.15% of A0's logic cells)
   * - B2
     - Sign-off holds port-path registers within 30 ps of their mean clock
       arrival at every corner. An ICGx1 adds 33 to 93 ps at SS and scales
       differently at FF, so gated wall registers cannot sit beside the ungated
       valid and credit flops.
     - high
     - No register on a port path is clock-gated. Those registers load through
       enable multiplexers.
     - the CI check that no port-path register is behind a clock gate
       (``make check-port-gates``, 1,448 registers, none gated, also on the
       final database of run route-2), and the clocks check of the whole
       sign-off run on the routed A0 (run route-2, passed)
   * - B3
     - About 2,270 macro inputs need 50 ps of hold. At FF a scan flop gives 38
       ps from clock to output, so each input needs 20 to 35 ps more, 330 to
       830 um2 of buffers or 5 to 12% of cell area before any other hold fix,
       against B0's 8%.
     - high
     - Each macro is clocked about 50 ps ahead of its driving registers from a
       buffer above the leaves. The write paths keep about 700 ps of setup
       slack, and the read paths gain 50 ps.
     - ``make check-hold-area`` on the routed A0 (run route-2, 2.25% of cell
       area, 2,660 buffers), the slack check at FF of the whole sign-off run
       (run route-2, -1.3 ps on three scan-shift paths, none at a macro
       input), and the B0 ECO (run b0-1, before routing: hold buffers 2.27%
       of cell area with 10 ps of hold uncertainty)
   * - B4
     - In the first floorplan the staging macros formed a column over 168 of
       the 194 um height. About 1,130 nets had to cross it on M6 alone, about
       70% of the tracks left after straps, and each needed a flop at the
       column edge.
     - medium
     - The macros sit along the north and south edges as mirrored pairs, with
       channels opening into a west-to-east datapath band, so no bus crosses a
       macro.
     - first placement (run place-1) for the congestion estimate, and global
       routing of A0 (run route-2: overflow 29 before repair, most of it on
       M6 over ``u_hdr_store.u_part3``, where header-store read data crosses
       that macro, and detailed routing clean)
   * - B5
     - Sign-off limits clock-pin slew to 60 ps at TT, about 1.5 times faster
       than SS. A 100 ps leaf at SS, legal under the planned 110 ps, reads
       about 65 ps at TT and fails.
     - medium
     - Clock nets are split at 75 ps in the estimate after the tree and
       repeated down to 110 ps on extracted wires in the timing ECO, each
       macro clock pin has a buffer of its own, and the flow reports clock
       slew at TT.
     - the clocks check of the whole sign-off run on the routed A0 (run
       route-2, passed at TT), and its electrical check, which fails on the
       leaf buffers behind two clock gates (61 pins over 150 ps at SS)
   * - R1
     - A core reset alone clears the core's acknowledge toggle but not the
       request toggle, so after the reset the core sees a request and executes
       the last SA command again. A replayed counter write rewinds the ESN, and
       sequence numbers are used twice.
     - high
     - Both toggles of every request pair are cleared by a reset of either
       domain, so no reset creates or replays a request.
     - bench run ``command_reset`` (groups ``core_reset_no_replay_even``,
       ``core_reset_no_replay_odd``) and bench run ``cfg_reset`` (groups
       ``cfg_reset_no_false_req_odd``, ``cfg_reset_no_false_req_even``)
   * - R2
     - A core reset alone in mid-send and mid-segment. The rest of the open
       host send is taken as a new send's template, and the open cipher segment
       never gets ``cipher_tlast`` and runs into the next one.
     - high
     - In-send and in-segment flags are kept through a reset of one domain. The
       host beats of an open send are dropped through ``host_tlast``, and an
       abort beat closes the open cipher segment.
     - bench run ``core_reset`` (groups ``core_reset_mid_send``,
       ``core_reset_after_last_beat``)
   * - R3
     - The asynchronous assertion of a reset lands anywhere in the cycle and
       reaches the synchronous resets of different flops on either side of a
       clock edge, so a credit update, an SRAM write or a counter is half
       reset.
     - high
     - The assertion is synchronised too, by two more flops. Every synchronous
       reset, credit update, SRAM enable, ready and response valid comes from
       that timed signal.
     - bench run ``core_reset`` (groups ``reset_offset_-400ps``,
       ``reset_offset_-150ps``, ``reset_offset_-40ps``, ``reset_offset_+40ps``,
       ``reset_offset_+150ps``, ``reset_offset_+400ps``,
       ``credit_count_across_reset``), and the crossings check of the whole
       sign-off run on the routed A0 (run route-2, passed)
   * - R4
     - After a configuration reset alone, software writes ``CREDIT_LIMIT``
       again. Reloading the counter from it adds credits that the receiver does
       not have, and the cipher lanes overflow.
     - high
     - The counter is loaded only by the first ``CREDIT_LIMIT`` write after a
       reset of both domains.
     - bench run ``cfg_reset`` (group ``credit_limit_rewrite``)
   * - R5
     - MSS 100, a 106-byte header and 130 payload bytes. The last payload bytes
       of both segments fall in host beat 3, and the realigner can close only
       one segment a cycle.
     - medium
     - Fixed in *sublette-tso interface*, sections 3.1 and 3.4. The host ends
       such a beat at the segment boundary with a shorter ``host_tkeep``. The
       second beat of a send must hold the rest of the template, and a
       shortened beat is accepted anywhere after the template.
     - bench run ``short_sends`` (group ``send_1405_at_mss1400``) and bench run
       ``sa_mix`` (group ``short_beat_in_header``)
   * - R6
     - The input learns where a send ends only at ``host_tlast``, so it cannot
       tell which beat ends the last segment. The hold on ``host_tready`` must
       then stall before every beat, or the last segment's header can miss the
       10-cycle bound.
     - high
     - ``host_tuser_payload_len`` is added to the sideband, so the input knows
       in advance which beats can end a segment. A send whose length disagrees
       is counted in ``LENGTH_ERROR_COUNT``.
     - bench run ``workload`` (group ``segment_46_latency``)

2. Findings after the first layout
==================================

Tests at the ports of ``tso`` after A0 had been laid out found the faults P1
to P6 below against *sublette-tso interface*, the specification and the
requirements. Their repairs changed the reset structure, the allocator, the
key path and the hold on ``host_tready``, so the changed sections of the plan
were reviewed again in the same way, with only the requirements and the plan
as input. That review gave F1 to F3 and four points that the plan left open
(U1 to U4). P7 and P8 were found while the faults were repaired.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A key write answered before a segment's first beat leaves, after the
       segment has taken its ESN, leaves the segment with the old SPI and
       salt, because the key was read with the ESN.
     - high
     - A key write also loads the SPI and salt held for the segment in the
       rebuilder's header register when its SA matches, and the merge takes
       both together as the first beat enters the port register.
     - bench run ``esn_write`` (groups ``key_write_before_first_beat``,
       ``key_write_random``)
   * - P2
     - A reset pulse that spans no rising edge left a ready high at an edge at
       which its logic was reset, and a ready gated by the asynchronous
       reset could fall between the host's sampling and the block's own.
     - high
     - Every ready and response valid is a flop ANDed with the timed reset, so
       it changes only at an edge and is low at every reset edge. No
       asynchronous clear reaches a flop outside the synchronisers.
     - bench run ``reset_edges`` (groups ``core_pulse_between_edges``,
       ``cfg_pulse_between_edges``, ``core_reset_before_edge``,
       ``command_at_cfg_reset``)
   * - P3
     - Resets of the two domains close together were judged from the two
       synchronised resets, whose lags differ, so two resets alone cleared the
       credits, and a reset of both reloaded them from the old limit.
     - high
     - A third synchroniser on the OR of the pins judges a reset of both,
       applied whole, and the counter is loaded only by a write after the
       configuration reset. The pins are bounded by half a core period, and
       interface 6.1 gives one-cycle limits on overlap and gap.
     - bench run ``reset_edges`` (groups ``both_low_*``, ``core_then_cfg_*``,
       ``cfg_then_core_*``, ``credit_burst_*``)
   * - P4
     - A send at MSS 100 left 92 idle cycles at the cipher port, and
       back-to-back two-beat sends took four host cycles each.
     - medium
     - The hold follows the 9-cycle path, and 10 for a segment that needs the
       realigner's second cycle, takes a segment end behind a beat in its last
       realigner pass, and a template is written while its beat waits.
     - bench runs ``workload`` (group ``small_mss_send``) and ``short_sends``
       (groups ``two_beat_sends``, ``segment_ends_at_mss1400``,
       ``short_segment_sends``)
   * - P5
     - A command taken by the allocator just before a segment's ESN request,
       or a send longer than its sideband declares, put the next segment's
       header 11 or 12 cycles after its last payload beat.
     - high
     - Key commands no longer hold off a segment, a counter command never
       takes the cycle of a segment's request (P9), and the tracker follows
       the realigner's cuts past the declared length.
     - bench runs ``esn_write`` (group ``command_before_allocation``) and
       ``malformed`` (group ``overlong_send_then_short``)
   * - P6
     - The constraints gave clock paths a 90 ps limit that OpenSTA never
       applies and the block does not meet.
     - low
     - Both modes state the specification's 110 ps, which the project's slew
       check holds clock nets to.
     - the floorplan check in CI (item ``transition_limits``)
   * - P7
     - Back-to-back two-beat segments keep the counter table busy in every
       cycle, so a counter command could wait without bound.
     - medium
     - While a counter command waits, the host input holds beats that may end
       a segment.
     - bench run ``esn_write`` (groups ``counter_command_time``,
       ``key_command_time``)
   * - P8
     - Sends at MSS 65 to 82 and 129 to 146 with a 106-byte header left one
       idle cycle at most segment boundaries, because a segment end was taken
       only with the skid buffer empty.
     - medium
     - A segment end may follow a buffered beat that is in its last realigner
       pass, and the next segment's second realigner cycle is counted.
     - bench run ``short_sends`` (group ``short_segment_sends``)
   * - F1
     - A reset pin's change reaches the synchroniser up to half a period
       later, so every edge count of interface 6 can be one edge later.
     - medium
     - Edges are counted from the synchroniser, and the documents say that
       counted from the pin each figure can be one edge later.
     - interface 6.2 and 6.3 as written
   * - F2
     - The configuration domain leaves reset before the core and
       ``CREDIT_LIMIT`` is written while the core is in reset; if the core's
       reset held the load, no credit would ever be loaded.
     - high
     - The counter and its load are not held by a core reset alone; the
       specification's table no longer lists credit updates under ``rst_n``.
     - bench run ``reset_edges`` (groups ``credit_burst_*``)
   * - F3
     - A first beat that waits for a credit after taking its key would miss a
       later key write.
     - medium
     - No such wait exists: the first beat is issued only with a credit
       reserved, and SPI and salt are taken as it enters the port register.
     - bench run ``esn_write`` (group ``key_write_credit_starved``)
   * - U1
     - Whether "leave within 9 cycles" bounds the earlier beats or the
       segment's own header.
     - low
     - Specification 3.2 states the release by when the segment's header can
       leave.
     - all bench runs check the 10-cycle bound for every segment
   * - U2
     - Whether the core can take a command while the configuration domain is
       in reset.
     - medium
     - It cannot, which specification 5.1 now says.
     - bench run ``cfg_reset`` (groups ``cfg_reset_no_false_req_*``)
   * - U3
     - Whether credit returns count during a core reset alone.
     - medium
     - They do (interface 6.2), and specification 5.2 says so.
     - bench run ``core_reset`` (group ``credit_count_across_reset``)
   * - U4
     - Whether the cycle after a length-mismatched send holds every beat or
       only a beat that may end a segment.
     - low
     - Only a beat that may end a segment, which interface 3.5 now says.
     - bench run ``malformed`` (group ``overlong_send_then_short``)

3. Findings after the repaired layout
=====================================

Tests at the ports of ``tso`` after the repaired A0 had been laid out found
the two faults below, in which a segment of a send whose length agrees left
11 cycles after its last payload beat. The repairs changed the allocator's
issue rule, the staging buffer's write side and one estimate of the hold.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P9
     - A counter command taken in the cycle of a segment's ESN request put
       the grant a cycle after the checksum of a back-to-back short segment,
       so segments of 13-segment sends at MSS 65 and 73 took 11 cycles.
     - high
     - A counter command is not issued in the cycle of a segment's request,
       so every grant follows its request in the next cycle.
     - bench run ``short_sends`` (groups ``counter_command_*``,
       ``tail_past_mss_commands``)
   * - P10
     - After a send longer than declared, whose short last segment made the
       staging queue two deep, a read of the segment two ahead blocked the
       single write register, and the realigner stopped for a cycle after the
       next send's segment end had been taken (11 cycles).
     - high
     - Lines take the banks in turn, each bank has its own write register,
       and a two-beat tail no longer adds a cycle to the hold's estimate.
     - bench run ``short_sends`` (groups ``send_after_overlong_*``,
       ``tail_past_mss200_*``)
