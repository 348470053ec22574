// ----------------------------------------------------------------------------
// tso_host_rx.sv
// Host stream port registers, skid buffer and latency hold
// ----------------------------------------------------------------------------

module tso_host_rx #(
  // A segment's last beat is taken only when every earlier beat leaves the
  // cipher port within LATENCY_BOUND - 1 cycles, which keeps one cycle for a
  // grant that a counter command delays. PIPELINE_LATENCY is the path from
  // that beat to the segment's first cipher beat. A segment whose last line
  // the realigner emits in a second cycle takes one more.
  parameter int LATENCY_BOUND    = 10,
  parameter int PIPELINE_LATENCY = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         both_rst,

  input  logic         host_tvalid,
  output logic         host_tready,
  input  logic [511:0] host_tdata,
  input  logic [63:0]  host_tkeep,
  input  logic         host_tlast,
  input  logic [7:0]   host_tuser_sa,
  input  logic [13:0]  host_tuser_mss,
  input  logic [6:0]   host_tuser_hdr_len,
  input  logic [16:0]  host_tuser_payload_len,

  input  logic         cipher_beat,
  input  logic         counter_waiting,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_count,
  output logic         beat_last,
  output logic         beat_first,
  output logic         beat_ok,
  output logic [7:0]   beat_sa,
  output logic [13:0]  beat_mss,
  output logic [6:0]   beat_hdr_len,
  output logic [16:0]  beat_payload_len
);

  import tso_pkg::*;

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   count;
    logic         last;
    logic         first;
    logic         ok;
    logic [7:0]   sa;
    logic [13:0]  mss;
    logic [6:0]   hdr_len;
    logic [16:0]  payload_len;
  } beat_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         tready_q;
  logic         port_valid;
  logic [511:0] port_data;
  logic [6:0]   port_count;
  logic         port_last;
  logic [7:0]   port_sa;
  logic [13:0]  port_mss;
  logic [6:0]   port_hdr_len;
  logic [16:0]  port_payload_len;

  // Gated by the synchronised reset and not by the pin, to avoid a ready
  // that the host and the port register sample differently.
  assign host_tready = tready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= host_tvalid & host_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data        <= host_tdata;
    port_count       <= keep_count(host_tkeep);
    port_last        <= host_tlast;
    port_sa          <= host_tuser_sa;
    port_mss         <= host_tuser_mss;
    port_hdr_len     <= host_tuser_hdr_len;
    port_payload_len <= host_tuser_payload_len;
  end

  // --------------------------------------------------------------------------
  // Send framing
  // --------------------------------------------------------------------------

  // in_send survives a core reset alone, so the rest of a send cut by it is
  // recognised and dropped through its last beat. orphan takes the next
  // value of in_send, to count a beat still in the port register at the
  // first reset edge.
  logic        in_send;
  logic        in_send_next;
  logic        orphan;
  logic        port_first;
  logic        port_forward;
  logic        port_ok;
  logic        expecting_first;

  assign in_send_next = both_rst   ? 1'b0
                      : port_valid ? !port_last : in_send;

  always_ff @(posedge clk) begin
    in_send <= in_send_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan <= in_send_next;
    end else if (port_valid && port_last) begin
      orphan <= 1'b0;
    end
  end

  assign port_first      = port_valid & !in_send;
  assign port_forward    = port_valid & !orphan;
  assign expecting_first = port_valid ? port_last : !in_send;

  // Descriptor check
  // Checked at the port, so that ingest and the tracker start from flops
  always_ff @(posedge clk) begin
    port_ok <= (host_tuser_mss >= 14'(MSS_MIN)) && (host_tuser_mss <= 14'(MSS_MAX))
            && (host_tuser_hdr_len >= 7'(HDR_LEN_MIN)) && (host_tuser_hdr_len <= 7'(HDR_LEN_MAX))
            && (host_tuser_hdr_len[1:0] == 2'd2)
            && (host_tuser_payload_len != 17'd0) && (host_tuser_payload_len <= 17'(PAYLOAD_MAX))
            && !host_tlast;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Every beat from the port register is written into the free entry, and
  // only the pointer waits for the downstream ready. The entry enables then
  // do not hang on the long ready path from the staging buffer.

  beat_t       port_beat;
  beat_t       out_beat;
  beat_t       entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        buffered;

  assign port_beat.data        = port_data;
  assign port_beat.count       = port_count;
  assign port_beat.last        = port_last;
  assign port_beat.first       = port_first;
  assign port_beat.ok          = port_ok;
  assign port_beat.sa          = port_sa;
  assign port_beat.mss         = port_mss;
  assign port_beat.hdr_len     = port_hdr_len;
  assign port_beat.payload_len = port_payload_len;

  assign buffered   = count != 2'd0;
  assign beat_valid = buffered | port_forward;
  assign out_beat   = buffered ? entry[read_pointer] : port_beat;
  assign pop        = beat_valid & beat_ready;
  assign push       = port_forward & (buffered | !beat_ready);
  assign count_next = count + {1'b0, push} - {1'b0, pop & buffered};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop && buffered) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_forward) begin
      entry[write_pointer] <= port_beat;
    end
  end

  assign beat_data        = out_beat.data;
  assign beat_count       = out_beat.count;
  assign beat_last        = out_beat.last;
  assign beat_first       = out_beat.first;
  assign beat_ok          = out_beat.ok;
  assign beat_sa          = out_beat.sa;
  assign beat_mss         = out_beat.mss;
  assign beat_hdr_len     = out_beat.hdr_len;
  assign beat_payload_len = out_beat.payload_len;

  // --------------------------------------------------------------------------
  // Segment end tracker
  // --------------------------------------------------------------------------

  // distance is the stream index of the current segment's last payload byte
  // minus that of the first byte not yet seen in the port register, plus 64.
  // Past the declared length the realigner keeps cutting at the MSS, so the
  // tracker does the same (overrun) and counts the segment cut by host_tlast.
  logic               tracking;
  logic               priming;
  logic signed [19:0] distance;
  logic        [13:0] send_mss;
  logic        [6:0]  send_hdr_len;
  logic        [13:0] current_size;
  logic        [13:0] next_size;
  logic               overrun;
  logic        [16:0] rest;
  logic               has_next;
  logic        [7:0]  beats_current;
  logic        [5:0]  end_low;
  logic        [5:0]  next_end_low;
  logic signed [9:0]  owed_limit;
  logic signed [9:0]  free_limit;
  logic        [8:0]  owed;
  logic        [8:0]  free_cycles;

  logic               track_beat;
  logic               load;
  logic               keep_at;
  logic               payload_short;
  logic        [13:0] first_size;
  logic        [7:0]  beats_less;
  logic        [5:0]  distance_low;
  logic               below_64;
  logic               below_128;
  logic               below_192;
  logic               below_256;
  logic               advance;
  logic               extend;
  logic               counted;
  logic               step;
  logic        [5:0]  overshoot;
  logic               behind;
  logic        [13:0] size_following;
  logic        [16:0] rest_following;
  logic        [7:0]  beats_next;
  logic               short_send;
  logic               flush;
  logic               cut;

  assign track_beat   = port_valid & tracking;
  assign load         = port_first & port_ok;
  assign payload_short = port_payload_len <= {3'd0, port_mss};
  assign first_size    = payload_short ? port_payload_len[13:0] : port_mss;

  // tkeep is a run of ones, so a bit of it is a compare with the count
  assign keep_at      = {1'b0, distance_low} < port_count;
  assign distance_low = distance[5:0];
  assign below_64     = distance < 20'sd64;
  assign below_128    = distance < 20'sd128;
  assign below_192    = distance < 20'sd192;
  assign below_256    = distance < 20'sd256;

  // Segment end inside the beat in the port register
  assign advance   = track_beat & (below_64 | (below_128 & keep_at));
  assign step      = advance | priming;
  assign overshoot = distance_low - port_count[5:0];

  // Declared end with payload after it
  // The segment is not cut there but runs on to the MSS. An end that falls
  // in an earlier beat is counted a beat late, and 64 is taken off its
  // overshoot when the six-bit difference has wrapped.
  assign extend  = advance & !has_next & (below_64 | cut | !port_last);
  assign counted = advance & !extend;
  assign behind  = below_64 & keep_at;

  // Realigner cycles after the end
  // A segment longer than a line whose last beat carries more than its last
  // line emits that line in a second realigner cycle. Bytes after the end
  // take a further pass before the next beat is read. While priming, end_low
  // is still loading, so the first segment of a send is judged by next_size.
  assign next_end_low = (next_size > 14'd64) ? next_size[5:0] - 6'd1 : 6'd63;
  assign flush        = tracking & (distance_low > (priming ? next_end_low : end_low));
  assign cut          = {1'b0, distance_low} + 7'd1 < port_count;

  assign size_following = ((rest != 17'd0) && (rest <= {3'd0, send_mss})) ? rest[13:0] : send_mss;
  assign rest_following = (rest > {3'd0, send_mss}) ? rest - {3'd0, send_mss} : 17'd0;
  assign beats_next     = beat_total(send_hdr_len, next_size);
  assign short_send     = {10'd0, port_hdr_len} + port_payload_len <= 17'd128;

  // Cipher beats of one segment, header plus payload, padding and trailer
  function automatic logic [7:0] beat_total(input logic [6:0]  header,
                                            input logic [13:0] size);
    logic [13:0] padded;
    logic [13:0] total;
    padded = (size + 14'd5) & ~14'd3;
    total  = padded + {7'd0, header} + 14'd63;
    return 8'(total >> 6);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      priming  <= 1'b0;
    end else begin
      priming <= load;
      if (load) begin
        tracking <= 1'b1;
      end else if (track_beat && port_last) begin
        tracking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      send_mss     <= port_mss;
      send_hdr_len <= port_hdr_len;
      next_size    <= first_size;
      rest         <= payload_short ? 17'd0 : port_payload_len - {3'd0, port_mss};
      has_next     <= 1'b1;
      overrun      <= 1'b0;
      distance     <= payload_short ? 20'(port_hdr_len) + 20'(port_payload_len) - 20'sd1
                                    : 20'(port_hdr_len) + 20'(port_mss) - 20'sd1;
    end else begin
      if (step) begin
        current_size  <= next_size;
        beats_current <= beats_next;
        beats_less    <= beats_next - 8'd1;
        end_low       <= next_end_low;
        owed_limit    <= 10'(LATENCY_BOUND - 1) - 10'(beats_next);
        free_limit    <= 10'(LATENCY_BOUND) - 10'(beats_next);
        next_size     <= size_following;
        rest          <= rest_following;
        has_next      <= (rest != 17'd0) | overrun | extend;
      end
      if (extend) begin
        overrun <= 1'b1;
      end
      if (extend) begin
        distance <= distance + 20'(send_mss) - 20'(current_size) - 20'(port_count);
      end else if (advance) begin
        distance <= 20'(next_size) + 20'(overshoot) - {13'd0, behind, 6'd0};
      end else if (track_beat) begin
        distance <= distance - 20'(port_count);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cipher port estimates
  // --------------------------------------------------------------------------

  logic [8:0] owed_after;
  logic [8:0] free_started;

  // Segment cut by host_tlast
  // Its beats are added a cycle late, so a beat that may end a segment is
  // held in that cycle. Past an MSS it is sent as two segments.
  logic signed [19:0] past_end;
  logic signed [19:0] open_bytes;
  logic signed [19:0] tail_bytes;
  logic               tail_pending;
  logic        [13:0] tail_size;
  logic               tail_split;
  logic        [13:0] tail_first;
  logic        [13:0] tail_second;
  logic        [7:0]  tail_first_beats;
  logic        [7:0]  tail_second_beats;
  logic        [8:0]  tail_beats;
  logic        [8:0]  free_tail;

  assign past_end   = 20'(port_count) + 20'sd63 - distance;
  assign open_bytes = past_end + 20'(current_size);
  assign tail_bytes = counted ? past_end : open_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= track_beat & port_last & (tail_bytes > 20'sd0);
    end
  end

  always_ff @(posedge clk) begin
    tail_size <= tail_bytes[13:0];
  end

  assign tail_split  = tail_size > send_mss;
  assign tail_first  = tail_split ? send_mss : tail_size;
  assign tail_second = tail_size - send_mss;

  assign tail_first_beats  = beat_total(send_hdr_len, tail_first);
  assign tail_second_beats = beat_total(send_hdr_len, tail_second);
  assign tail_beats        = {1'b0, tail_first_beats} + (tail_split ? {1'b0, tail_second_beats} : 9'd0);

  // Both outcomes of a segment end are summed before the select, because
  // advance settles late. A segment has at least two beats, so a count that
  // takes one never reaches zero here.
  logic [8:0] owed_plus;
  logic [8:0] owed_plus_sent;
  logic [8:0] owed_sent;
  logic [8:0] free_advance;
  logic [8:0] free_down;
  logic [8:0] free_next;

  assign owed_plus      = owed + {1'b0, beats_current};
  assign owed_plus_sent = owed + {1'b0, beats_less};
  assign owed_sent      = (owed != 9'd0) ? owed - {8'd0, cipher_beat} : 9'd0;
  assign owed_after     = tail_pending ? owed_sent + tail_beats
                        : !counted     ? owed_sent
                        : cipher_beat  ? owed_plus_sent : owed_plus;

  // A segment's first beat leaves after its pipeline or after the previous
  // segment, whichever is later
  logic [8:0] path_cycles;

  assign path_cycles  = 9'(PIPELINE_LATENCY - 1) + {8'd0, flush};
  assign free_started = (free_cycles > path_cycles) ? free_cycles : path_cycles;
  assign free_advance = free_started + {1'b0, beats_less};
  assign free_down    = (free_cycles != 9'd0) ? free_cycles - 9'd1 : 9'd0;
  assign free_tail    = ((free_cycles > 9'(PIPELINE_LATENCY - 1)) ? free_cycles : 9'(PIPELINE_LATENCY - 1))
                      + tail_beats - 9'd1;
  assign free_next    = tail_pending ? free_tail
                      : counted      ? free_advance : free_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 9'd0;
      free_cycles <= 9'd0;
    end else begin
      owed        <= owed_after;
      free_cycles <= free_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A beat that may hold a segment end is decided one cycle ahead, so the
  // beat taken in between is unseen. The risky beat is held a cycle when that
  // beat may also end a segment or may keep the realigner busy.
  logic risky;
  logic stall;
  logic owed_ok;
  logic free_ok;
  logic hold;
  logic room;
  logic gap;
  logic within_one;
  logic within_two;
  logic following_small;
  logic rest_small;

  assign within_one = below_128 | (below_192 & track_beat & keep_at);
  assign within_two = below_192 | (below_256 & track_beat & keep_at);

  // Short segments ahead
  assign rest_small      = (rest != 17'd0) & ((rest < 17'd128) | (send_mss < 14'd128));
  assign following_small = priming ? rest_small : has_next & (next_size < 14'd128);

  always_comb begin
    risky = 1'b0;
    stall = 1'b0;
    if (load) begin
      risky = short_send;
    end else if (tracking && !priming && advance) begin
      risky = has_next & (tready_q ? next_size < 14'd192 : next_size < 14'd128);
      stall = tready_q ? (cut | flush | ((next_size < 14'd128) & rest_small)) : (cut & flush);
    end else if (tracking) begin
      risky = tready_q ? within_two : within_one;
      stall = tready_q & within_one & following_small;
    end
  end

  // Realigner passes ahead
  // Counts the realigner cycles promised to beats already taken, with a cut
  // and a second line cycle each costing one more. A first beat takes no
  // realigner cycle, so it is charged none and the count stops while it
  // waits in ingest. tlast pays one cycle, shared by a possible flush of the
  // last segment and the next first beat, and a second line cycle known to
  // end the send falls into that same cycle. A risky beat may then follow a
  // buffered beat that is in its last pass, since it reaches the realigner
  // just after that pass.
  logic [3:0] realign_busy;
  logic [3:0] realign_cost;
  logic [3:0] realign_busy_next;
  logic       send_end_known;
  logic       first_stalled;
  logic       waiting_first;
  logic       last_pass;
  logic       skid_clear;

  assign send_end_known    = port_last & !cut & !below_64;
  assign realign_cost      = port_forward ? {3'd0, !port_first} + {3'd0, advance & cut} + {3'd0, advance & flush & !send_end_known} + {3'd0, port_last} : 4'd0;
  assign first_stalled     = beat_valid & beat_first & !beat_ready;
  assign realign_busy_next = (realign_busy + realign_cost != 4'd0) ? realign_busy + realign_cost - {3'd0, !first_stalled} : 4'd0;
  assign waiting_first     = push ? port_first : pop ? entry[!read_pointer].first : entry[read_pointer].first;
  assign last_pass         = (count_next == 2'd1) & !waiting_first & (realign_busy_next == 4'd1);
  assign skid_clear        = (count_next == 2'd0) | (!tready_q & last_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_busy <= 4'd0;
    end else begin
      realign_busy <= realign_busy_next;
    end
  end

  // A segment whose last beat also fills a second realigner cycle needs
  // PIPELINE_LATENCY + 1 cycles and keeps no spare, because its grant comes
  // at least a cycle before its sum. Such a segment is released a cycle
  // earlier when its end is in the next beat, whether that end is found
  // before (flush) or while (flush_following) the previous segment ends.
  logic [5:0] following_low;
  logic       flush_following;
  logic       start_fits;

  assign following_low     = next_size[5:0] + overshoot;
  assign flush_following   = !tready_q & (following_low > next_end_low);
  assign start_fits        = {1'b0, beats_current} + {8'd0, flush} <= 9'(LATENCY_BOUND + 1 - PIPELINE_LATENCY) + {8'd0, flush_following};

  assign owed_ok = advance ? $signed({1'b0, owed_sent}) <= owed_limit + $signed({9'd0, flush_following})
                           : owed_sent <= 9'(LATENCY_BOUND - 1) + {8'd0, flush};
  assign free_ok = advance ? start_fits & ($signed({1'b0, free_cycles}) <= free_limit + $signed({9'd0, flush_following}))
                           : free_cycles <= 9'(LATENCY_BOUND) + {8'd0, flush};
  assign hold    = risky & (stall | !owed_ok | !free_ok | tail_pending | counter_waiting | !skid_clear);
  assign room    = ({1'b0, count_next} + {2'd0, tready_q}) <= 3'd1;
  assign gap     = host_tvalid & tready_q & expecting_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= room & !gap & !hold;
    end
  end

endmodule
