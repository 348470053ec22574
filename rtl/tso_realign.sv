// ----------------------------------------------------------------------------
// tso_realign.sv
// Payload realignment into staging lines cut at the MSS
// ----------------------------------------------------------------------------

module tso_realign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [511:0] chunk_data,
  input  logic [6:0]   chunk_count,
  input  logic [5:0]   chunk_start,
  input  logic [13:0]  chunk_mss,
  input  logic         chunk_send_first,
  input  logic         chunk_send_last,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [6:0]   line_count,
  output logic         line_segment_first,
  output logic         line_segment_last,
  output logic         line_send_first,
  output logic         line_send_last
);

  import tso_pkg::*;

  logic advance;

  assign advance = !line_valid | line_ready;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // fill is kept in one copy per group of eight byte lanes, and each copy
  // drives only its own group's rotate selects.
  logic [5:0]  fill_copy [8];
  logic [5:0]  fill;
  logic        segment_open;
  logic [13:0] remaining;
  logic        second_pass;
  logic [5:0]  cut_start;
  logic        flush_pending;
  logic [5:0]  flush_count;
  logic        flush_send_last;
  logic        segment_send_first;
  logic        line_first_pending;

  logic        flush;
  logic        pass_valid;
  logic [5:0]  start;
  logic        new_segment;
  logic        first_of_send;
  logic [13:0] segment_left;
  logic [6:0]  end_position;
  logic        left_small;
  logic        left_line;
  logic [6:0]  reach;
  logic        cut;
  logic [6:0]  take_end;
  logic        segment_full;
  logic        segment_ends;
  logic [7:0]  total;
  logic        line_full;
  logic        emit;
  logic        wraps_end;
  logic        execute;

  assign fill          = fill_copy[0];
  assign flush         = flush_pending;
  assign pass_valid    = flush | chunk_valid;
  assign start         = second_pass ? cut_start : chunk_start;
  assign new_segment   = !segment_open;
  assign first_of_send = chunk_send_first & !second_pass;
  assign segment_left  = segment_open ? remaining : chunk_mss;
  assign end_position  = chunk_count;
  assign left_small    = segment_left < 14'd64;
  assign left_line     = segment_left <= 14'd64;
  assign reach         = {1'b0, start} + segment_left[6:0];
  assign cut           = left_small & (reach < end_position);
  assign take_end      = cut ? reach : end_position;
  assign segment_full  = left_line & (reach == end_position);
  assign segment_ends  = cut | segment_full | chunk_send_last;
  assign total         = {2'b00, fill} - {2'b00, start} + {1'b0, take_end};
  assign line_full     = total >= 8'd64;
  assign emit          = line_full | segment_ends;
  assign wraps_end     = segment_ends & (total > 8'd64);
  assign execute       = advance & !flush & chunk_valid;
  assign chunk_ready   = advance & !flush & !cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int group = 0; group < 8; group++) begin
        fill_copy[group] <= 6'd0;
      end
      segment_open       <= 1'b0;
      second_pass        <= 1'b0;
      flush_pending      <= 1'b0;
      line_first_pending <= 1'b0;
    end else if (advance && flush) begin
      flush_pending <= 1'b0;
      for (int group = 0; group < 8; group++) begin
        fill_copy[group] <= 6'd0;
      end
    end else if (execute) begin
      for (int group = 0; group < 8; group++) begin
        fill_copy[group] <= (segment_ends && !wraps_end) ? 6'd0 : total[5:0];
      end
      segment_open       <= !segment_ends;
      second_pass        <= cut;
      flush_pending      <= wraps_end;
      line_first_pending <= !emit & (new_segment | line_first_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      remaining       <= segment_left + {8'd0, start} - {7'd0, take_end};
      cut_start       <= take_end[5:0];
      flush_count     <= total[5:0];
      flush_send_last <= chunk_send_last & !cut;
      if (new_segment) begin
        segment_send_first <= first_of_send;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotate, high three bits
  // --------------------------------------------------------------------------

  logic         s1_valid;
  logic         s1_emit;
  logic [6:0]   s1_count;
  logic         s1_segment_first;
  logic         s1_segment_last;
  logic         s1_send_first;
  logic         s1_send_last;
  logic [2:0]   s1_low [8];
  logic [63:0]  s1_keep_acc;
  logic [63:0]  s1_mask;
  logic [511:0] s1_data;

  logic [5:0]   rotate [8];
  logic [63:0]  byte_mask;
  logic [63:0]  high_mask;
  logic [511:0] high_data;

  assign byte_mask = below_mask(take_end) & ~below_mask({1'b0, start});

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      rotate[group] = fill_copy[group] - start;
    end
    for (int lane = 0; lane < 64; lane++) begin
      high_data[8 * lane +: 8] = chunk_data[8 * ((lane - 8 * rotate[lane / 8][5:3]) & 63) +: 8];
      high_mask[lane]          = byte_mask[(lane - 8 * rotate[lane / 8][5:3]) & 63];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_emit          <= flush | emit;
      s1_count         <= flush ? {1'b0, flush_count} : (line_full ? 7'd64 : total[6:0]);
      s1_segment_first <= !flush & (new_segment | line_first_pending);
      s1_segment_last  <= flush | (segment_ends & !wraps_end);
      s1_send_first    <= (flush || !new_segment) ? segment_send_first : first_of_send;
      s1_send_last     <= flush ? flush_send_last : (chunk_send_last & !cut);
      s1_keep_acc      <= flush ? 64'hFFFF_FFFF_FFFF_FFFF : below_mask({1'b0, fill});
      s1_mask          <= flush ? 64'd0 : high_mask;
      for (int group = 0; group < 8; group++) begin
        s1_low[group] <= rotate[group][2:0];
      end
    end
  end

  logic s1_clk;

  tso_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (advance & pass_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= high_data;
  end

  // --------------------------------------------------------------------------
  // Rotate, low three bits, and merge into the line
  // --------------------------------------------------------------------------

  logic [511:0] accumulator;
  logic [511:0] low_data;
  logic [63:0]  low_mask;
  logic [511:0] line_next;
  logic [511:0] accumulator_next;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      low_data[8 * lane +: 8] = s1_data[8 * ((lane - int'(s1_low[lane / 8])) & 63) +: 8];
      low_mask[lane]          = s1_mask[(lane - int'(s1_low[lane / 8])) & 63];
    end
    for (int lane = 0; lane < 64; lane++) begin
      if (s1_keep_acc[lane]) begin
        line_next[8 * lane +: 8] = accumulator[8 * lane +: 8];
      end else if (low_mask[lane]) begin
        line_next[8 * lane +: 8] = low_data[8 * lane +: 8];
      end else begin
        line_next[8 * lane +: 8] = 8'd0;
      end
      if (!s1_emit) begin
        accumulator_next[8 * lane +: 8] = line_next[8 * lane +: 8];
      end else if (s1_keep_acc[lane] && low_mask[lane]) begin
        accumulator_next[8 * lane +: 8] = low_data[8 * lane +: 8];
      end else begin
        accumulator_next[8 * lane +: 8] = 8'd0;
      end
    end
  end

  logic accumulator_clk;
  logic line_clk;

  tso_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (advance & s1_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  tso_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (advance & s1_valid & s1_emit),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  always_ff @(posedge line_clk) begin
    line_data          <= line_next;
    line_count         <= s1_count;
    line_segment_first <= s1_segment_first;
    line_segment_last  <= s1_segment_last;
    line_send_first    <= s1_send_first;
    line_send_last     <= s1_send_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (advance) begin
      line_valid <= s1_valid & s1_emit;
    end
  end

endmodule
