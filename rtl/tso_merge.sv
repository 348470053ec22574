// ----------------------------------------------------------------------------
// tso_merge.sv
// Header and payload merge onto the cipher lanes
// ----------------------------------------------------------------------------

module tso_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,
  input  logic          both_rst,
  input  logic          scan_en,

  input  logic          launch,
  input  logic [1:0]    launch_slot,
  input  logic          launch_single,
  input  logic [6:0]    last_line,
  input  logic [7:0]    last_beat,
  input  logic [3:0]    trailer_word,
  input  logic [1:0]    pad,
  input  logic [5:0]    shift,
  input  logic [1007:0] header,
  input  logic [7:0]    header_sa,
  input  logic [31:0]   header_salt,
  input  logic [31:0]   header_esn_hi,
  input  logic [13:0]   header_length,
  output logic          beat1_issue,

  output logic          seg_pop,
  output logic          rd_valid,
  output logic [1:0]    rd_slot,
  output logic [6:0]    rd_line,
  input  logic [511:0]  rd_data,

  output logic          cipher_tvalid,
  output logic [511:0]  cipher_tdata,
  output logic [63:0]   cipher_tkeep,
  output logic          cipher_tlast,
  output logic [7:0]    cipher_tuser_sa,
  output logic [31:0]   cipher_tuser_salt,
  output logic [31:0]   cipher_tuser_esn_hi,
  output logic [13:0]   cipher_tuser_length,
  output logic          cipher_tuser_abort,
  input  logic          cipher_credit,
  output logic          cipher_beat,

  input  logic [9:0]    credit_limit,
  input  logic          credit_written,
  output logic [9:0]    credit_count,
  output logic          credit_loaded,
  output logic [31:0]   segment_count
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Beat slots are reserved when issued, four cycles ahead of the port, but a
  // credit is only spent when the beat reaches the port register. A core reset
  // then drops the reservations without losing a credit.
  logic       credit_in;
  logic       credit_load;
  logic       limit_stale;
  logic       port_load;
  logic [1:0] in_flight;
  logic       credit_ok;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;

  // After a reset of both domains, CREDIT_LIMIT is loaded only once the
  // configuration domain has been seen in reset, and never while it is,
  // because the core's part of that reset can end before the configuration
  // registers are cleared.
  assign credit_load = credit_written & !credit_loaded & !limit_stale & cfg_rst_n;

  always_ff @(posedge clk) begin
    if (both_rst) begin
      credit_in     <= 1'b0;
      credit_count  <= 10'd0;
      credit_loaded <= 1'b0;
      limit_stale   <= 1'b1;
    end else begin
      credit_in     <= cipher_credit;
      credit_count  <= credit_count + {9'd0, credit_in} - {9'd0, port_load}
                     + (credit_load ? credit_limit : 10'd0);
      credit_loaded <= credit_loaded | credit_load;
      limit_stale   <= limit_stale & cfg_rst_n;
    end
  end

  assign in_flight = {1'b0, stage1_valid} + {1'b0, stage2_valid} + {1'b0, stage3_valid};
  assign credit_ok = credit_count > {8'd0, in_flight};

  // --------------------------------------------------------------------------
  // Beat issue
  // --------------------------------------------------------------------------

  logic       active;
  logic       pending;
  logic [1:0] pending_slot;
  logic       pending_single;
  logic [1:0] slot;
  logic [7:0] beat;
  logic       awaiting_beat1;
  logic       in_segment;
  logic       abort_due;
  logic       start;
  logic       follow;
  logic       issue;
  logic       params_load;
  logic [6:0] use_last_line;
  logic [7:0] use_last_beat;
  logic [3:0] use_trailer_word;
  logic [1:0] use_pad;
  logic [5:0] use_shift;
  logic [6:0] saved_last_line;
  logic [7:0] saved_last_beat;
  logic [3:0] saved_trailer_word;
  logic [1:0] saved_pad;
  logic [5:0] saved_shift;
  logic       follow_last;
  logic       follow_penult;
  logic       stage1_first;

  // A segment cut by a core reset is closed before anything else leaves
  assign abort_due = in_segment & !active & !stage1_valid & !stage2_valid & !stage3_valid;

  assign start  = rst_n & (launch | pending) & !active & !abort_due & credit_ok;
  assign follow = rst_n & active & credit_ok;
  assign issue  = start | follow;

  // The rebuilder's launch registers hold a segment's parameters until its
  // second beat is issued, so they are copied in the cycle after its first.
  assign params_load      = stage1_valid & stage1_first;
  assign use_last_line    = params_load ? last_line    : saved_last_line;
  assign use_last_beat    = params_load ? last_beat    : saved_last_beat;
  assign use_trailer_word = params_load ? trailer_word : saved_trailer_word;
  assign use_pad          = params_load ? pad          : saved_pad;
  assign use_shift        = params_load ? shift        : saved_shift;

  always_ff @(posedge clk) begin
    if (params_load) begin
      saved_last_line    <= last_line;
      saved_last_beat    <= last_beat;
      saved_trailer_word <= trailer_word;
      saved_pad          <= pad;
      saved_shift        <= shift;
    end
  end

  assign follow_last   = beat == use_last_beat;
  assign follow_penult = beat + 8'd1 == use_last_beat;

  assign rd_valid    = start | (follow & (beat <= {1'b0, use_last_line}));
  assign rd_line     = start ? 7'd0 : beat[6:0];
  assign rd_slot     = !start ? slot : pending ? pending_slot : launch_slot;
  assign seg_pop     = start ? (pending ? pending_single : launch_single)
                             : follow & (beat == {1'b0, use_last_line});
  assign beat1_issue = follow & awaiting_beat1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      pending        <= 1'b0;
      awaiting_beat1 <= 1'b0;
    end else begin
      active         <= start | (active & !(follow & follow_last));
      pending        <= (launch | pending) & !start;
      awaiting_beat1 <= start | (awaiting_beat1 & !follow);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pending_slot   <= launch_slot;
      pending_single <= launch_single;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= rd_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat <= start ? 8'd1 : beat + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat pipeline control
  // --------------------------------------------------------------------------

  logic       stage1_second;
  logic       stage1_last;
  logic       stage1_penult;
  logic       stage2_first;
  logic       stage2_second;
  logic       stage2_last;
  logic       stage2_penult;
  logic [3:0] stage2_trailer_word;
  logic [1:0] stage2_pad;
  logic [5:0] stage2_shift;
  logic       stage3_last;
  logic       stage3_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first        <= start;
    stage1_second       <= follow & awaiting_beat1;
    stage1_last         <= follow & follow_last;
    stage1_penult       <= follow & follow_penult;
    stage2_first        <= stage1_valid & stage1_first;
    stage2_second       <= stage1_valid & stage1_second;
    stage2_last         <= stage1_valid & stage1_last;
    stage2_penult       <= stage1_valid & stage1_penult;
    stage2_trailer_word <= use_trailer_word;
    stage2_pad          <= use_pad;
    stage2_shift        <= use_shift;
    stage3_first        <= stage2_valid & stage2_first;
    stage3_last         <= stage2_valid & stage2_last;
  end

  // Select copies, one per group of eight byte lanes
  (* keep *) logic [7:0] coarse_six;
  (* keep *) logic [7:0] coarse_seven;
  (* keep *) logic [7:0] fine_six;
  (* keep *) logic [7:0] lane_first;
  (* keep *) logic [7:0] lane_second;
  (* keep *) logic [7:0] lane_pad_high;
  (* keep *) logic [7:0] lane_pad_low;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      coarse_six[g]    <= use_shift[5:3] == 3'd6;
      coarse_seven[g]  <= use_shift[5:3] == 3'd7;
      fine_six[g]      <= stage2_shift[2];
      lane_first[g]    <= stage2_valid & stage2_first;
      lane_second[g]   <= stage2_valid & stage2_second;
      lane_pad_high[g] <= stage2_pad[1];
      lane_pad_low[g]  <= stage2_pad[0];
    end
  end

  // Lanes 42 to 61 lie below the header end in some segments only
  logic [61:42] below_shift;

  always_ff @(posedge clk) begin
    for (int b = 42; b < 62; b++) begin
      below_shift[b] <= 6'(b) < stage2_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Word kinds
  // --------------------------------------------------------------------------

  // The segment length is 2 modulo 4, so the trailer always starts a 4-byte
  // word and the pad bytes end the word before it.
  logic [15:0] payload_word;
  logic [15:0] pad_word;
  logic [15:0] trailer_word_hit;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (!stage2_valid) begin
        payload_word[w]     <= 1'b0;
        pad_word[w]         <= 1'b0;
        trailer_word_hit[w] <= 1'b0;
      end else if (stage2_last) begin
        payload_word[w]     <= 5'(w) + 5'd1 < {1'b0, stage2_trailer_word};
        pad_word[w]         <= 5'(w) + 5'd1 == {1'b0, stage2_trailer_word};
        trailer_word_hit[w] <= 4'(w) == stage2_trailer_word;
      end else begin
        payload_word[w]     <= !(stage2_penult && stage2_trailer_word == 4'd0 && w == 15);
        pad_word[w]         <= stage2_penult && stage2_trailer_word == 4'd0 && w == 15;
        trailer_word_hit[w] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload shifter
  // --------------------------------------------------------------------------

  // A payload line moves right by the header length modulo 64. That is 42 to
  // 62 and always 2 modulo 4, so the first stage picks among three 8-byte
  // steps and the second between 2 and 6 bytes.
  logic         coarse_clk;
  logic         fine_clk;
  logic [511:0] coarse_next;
  logic [511:0] coarse;
  logic [511:0] current_next;
  logic [511:0] current;
  logic [495:0] previous;

  tso_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  tso_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (fine_clk)
  );

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      if (coarse_seven[b / 8]) begin
        coarse_next[8 * b +: 8] = rd_data[8 * ((b + 8) % 64) +: 8];
      end else if (coarse_six[b / 8]) begin
        coarse_next[8 * b +: 8] = rd_data[8 * ((b + 16) % 64) +: 8];
      end else begin
        coarse_next[8 * b +: 8] = rd_data[8 * ((b + 24) % 64) +: 8];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      if (fine_six[b / 8]) begin
        current_next[8 * b +: 8] = coarse[8 * ((b + 58) % 64) +: 8];
      end else begin
        current_next[8 * b +: 8] = coarse[8 * ((b + 62) % 64) +: 8];
      end
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_next;
  end

  always_ff @(posedge fine_clk) begin
    current  <= current_next;
    previous <= current[495:0];
  end

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  logic [511:0] lane_data;
  logic [63:0]  lane_keep;
  logic [31:0]  first_spi;
  logic [495:0] header_second;

  // The SPI is taken with the salt at the first beat, so that a key write
  // between the two header beats cannot pair the old salt with the new SPI.
  always_ff @(posedge clk) begin
    if (stage3_first) begin
      first_spi <= header[591:560];
    end
  end

  assign header_second = {header[1007:592], first_spi, header[559:512]};

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      logic [7:0] source;
      logic [7:0] filler;
      logic       keep_source;
      logic [1:0] pad_count;

      // Header, previous line or current line
      if (lane_first[b / 8]) begin
        source = header[8 * b +: 8];
      end else if (b >= 62) begin
        source = current[8 * b +: 8];
      end else if (b >= 42 && !below_shift[b]) begin
        source = current[8 * b +: 8];
      end else if (lane_second[b / 8]) begin
        source = header_second[8 * b +: 8];
      end else begin
        source = previous[8 * b +: 8];
      end

      // Pad and trailer bytes
      pad_count = {lane_pad_high[b / 8], lane_pad_low[b / 8]};
      filler    = 8'd0;
      if (trailer_word_hit[b / 4] && b % 4 == 0) begin
        filler = {6'd0, pad_count};
      end
      if (trailer_word_hit[b / 4] && b % 4 == 1) begin
        filler = 8'd6;
      end
      if (pad_word[b / 4] && b % 4 == 1 && pad_count == 2'd3) begin
        filler = 8'd1;
      end
      if (pad_word[b / 4] && b % 4 == 2 && pad_count[1]) begin
        filler = {6'd0, pad_count - 2'd1};
      end
      if (pad_word[b / 4] && b % 4 == 3) begin
        filler = {6'd0, pad_count};
      end

      keep_source = payload_word[b / 4] | (pad_word[b / 4] & (3'(b % 4) < 3'd4 - {1'b0, pad_count}));
      lane_data[8 * b +: 8] = keep_source ? source : filler;
      lane_keep[b] = payload_word[b / 4] | pad_word[b / 4] | (trailer_word_hit[b / 4] & (b % 4 < 2));
    end
  end

  // --------------------------------------------------------------------------
  // Cipher port registers
  // --------------------------------------------------------------------------

  logic abort_fire;
  logic beat_last;

  assign abort_fire = rst_n & abort_due & credit_ok;
  assign port_load  = rst_n & (stage3_valid | abort_fire);
  assign beat_last  = (stage3_valid & stage3_last) | abort_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cipher_tvalid <= 1'b0;
      cipher_beat   <= 1'b0;
    end else begin
      cipher_tvalid <= port_load;
      cipher_beat   <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cipher_tdata        <= lane_data;
    cipher_tkeep        <= lane_keep;
    cipher_tlast        <= beat_last;
    cipher_tuser_sa     <= stage3_first ? header_sa : 8'd0;
    cipher_tuser_salt   <= stage3_first ? header_salt : 32'd0;
    cipher_tuser_esn_hi <= stage3_first ? header_esn_hi : 32'd0;
    cipher_tuser_length <= stage3_first ? header_length : 14'd0;
    cipher_tuser_abort  <= abort_fire;
  end

  // --------------------------------------------------------------------------
  // Segment state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (both_rst) begin
      in_segment <= 1'b0;
    end else if (port_load) begin
      in_segment <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_count <= 32'd0;
    end else if (port_load && beat_last) begin
      segment_count <= segment_count + 32'd1;
    end
  end

endmodule
