// ----------------------------------------------------------------------------
// tso_ingest.sv
// Descriptor checks, template capture and descriptor queue
// ----------------------------------------------------------------------------

module tso_ingest #(
  parameter int DESC_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic [511:0]    beat_data,
  input  logic [6:0]      beat_count,
  input  logic            beat_last,
  input  logic            beat_first,
  input  logic            beat_ok,
  input  logic [7:0]      beat_sa,
  input  logic [13:0]     beat_mss,
  input  logic [6:0]      beat_hdr_len,
  input  logic [16:0]     beat_payload_len,

  output logic            chunk_valid,
  input  logic            chunk_ready,
  output logic [511:0]    chunk_data,
  output logic [6:0]      chunk_count,
  output logic [5:0]      chunk_start,
  output logic [13:0]     chunk_mss,
  output logic            chunk_send_first,
  output logic            chunk_send_last,

  output logic            template_write_valid,
  output logic [5:0]      template_write_slot,
  output logic [1023:0]   template_write_data,
  input  logic            template_write_accept,

  output logic            desc_valid,
  output tso_pkg::desc_t  desc,
  input  logic            desc_pop,

  output logic [31:0]     send_count,
  output logic [31:0]     drop_count,
  output logic [31:0]     length_error_count
);

  import tso_pkg::*;

  localparam int COUNT_BITS   = $clog2(DESC_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DESC_DEPTH);

  // --------------------------------------------------------------------------
  // Send state
  // --------------------------------------------------------------------------

  logic        active;
  logic        expect_template;
  logic        first_chunk_pending;
  logic [7:0]  send_sa;
  logic [13:0] send_mss;
  logic [6:0]  send_hdr_len;
  logic [16:0] send_payload_len;
  logic [5:0]  send_slot;
  logic [5:0]  send_number;
  logic [16:0] expected_length;
  logic [16:0] byte_count;

  logic [COUNT_BITS-1:0] queue_count;
  logic                  build_valid;
  logic                  sum_valid;

  logic        first_beat;
  logic        open_beat;
  logic        template_beat;
  logic        capacity_ok;
  logic        first_stall;
  logic        accept;
  logic [17:0] byte_total;
  logic [16:0] byte_count_next;

  assign first_beat   = beat_valid & beat_first;
  assign open_beat    = beat_valid & !beat_first & active;
  assign template_beat = open_beat & expect_template;
  assign capacity_ok  = ({1'b0, queue_count} + (COUNT_BITS + 1)'(build_valid) + (COUNT_BITS + 1)'(sum_valid))
                        < (COUNT_BITS + 1)'(DESC_DEPTH);
  assign first_stall  = beat_ok & (!capacity_ok | template_pending);

  // Payload chunk
  assign chunk_data       = beat_data;
  assign chunk_count      = beat_count;
  assign chunk_start      = expect_template ? send_hdr_len[5:0] : 6'd0;
  assign chunk_mss        = send_mss;
  assign chunk_send_first = first_chunk_pending;
  assign chunk_send_last  = beat_last;
  assign chunk_valid      = open_beat & (beat_count > {1'b0, chunk_start});

  assign beat_ready = beat_first ? !first_stall : (chunk_valid ? chunk_ready : 1'b1);
  assign accept     = beat_valid & beat_ready;

  assign byte_total      = {1'b0, byte_count} + {11'd0, beat_count};
  assign byte_count_next = byte_total[17] ? 17'h1FFFF : byte_total[16:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active              <= 1'b0;
      expect_template     <= 1'b0;
      first_chunk_pending <= 1'b0;
      send_number         <= 6'd0;
    end else if (accept) begin
      if (first_beat && beat_ok) begin
        active              <= 1'b1;
        expect_template     <= 1'b1;
        first_chunk_pending <= 1'b1;
        send_number         <= send_number + 6'd1;
      end else if (active && !first_beat) begin
        expect_template <= 1'b0;
        if (chunk_valid) begin
          first_chunk_pending <= 1'b0;
        end
        if (beat_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_beat && beat_ok) begin
      send_sa          <= beat_sa;
      send_mss         <= beat_mss;
      send_hdr_len     <= beat_hdr_len;
      send_payload_len <= beat_payload_len;
      send_slot        <= send_number;
      expected_length  <= {10'd0, beat_hdr_len} + beat_payload_len;
      byte_count       <= {10'd0, beat_count};
    end else if (accept && active) begin
      byte_count <= byte_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic length_check;
  logic length_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_check <= 1'b0;
    end else begin
      length_check <= accept & open_beat & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    length_mismatch <= byte_count_next != expected_length;
  end

  // The send and drop events are registered ahead of the counters, which
  // take them a cycle later, to keep the accept logic off the carry chains.
  logic send_event;
  logic drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      send_event <= accept & first_beat & beat_ok;
      drop_event <= accept & first_beat & !beat_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_count         <= 32'd0;
      drop_count         <= 32'd0;
      length_error_count <= 32'd0;
    end else begin
      if (send_event) begin
        send_count <= send_count + 32'd1;
      end
      if (drop_event) begin
        drop_count <= drop_count + 32'd1;
      end
      if (length_check && length_mismatch) begin
        length_error_count <= length_error_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Template registers
  // --------------------------------------------------------------------------

  logic         template_low_clk;
  logic         template_high_clk;
  logic [511:0] template_low;
  logic [511:0] template_high;
  logic         capture_low;
  logic         capture_high;

  // The gates load on every cycle in which their beat is offered, so that
  // the enables skip the ready and check logic. An offered beat holds its
  // data until it is taken, and no template is read while a beat is offered.
  assign capture_low  = first_beat & capacity_ok & !template_pending;
  assign capture_high = template_beat;

  tso_clock_gate u_template_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (scan_en),
    .gated_clk   (template_low_clk)
  );

  tso_clock_gate u_template_high_gate (
    .clk         (clk),
    .enable      (capture_high),
    .test_enable (scan_en),
    .gated_clk   (template_high_clk)
  );

  always_ff @(posedge template_low_clk) begin
    template_low <= beat_data;
  end

  always_ff @(posedge template_high_clk) begin
    template_high <= beat_data;
  end

  // Template write
  // The template is written from the offered beat while that beat waits, so
  // that the write is done before the next send's first beat. Only a write
  // that a header read displaces is left pending, from the registers. The
  // next send's first beat waits until it is done.
  logic template_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_pending <= 1'b0;
    end else if (accept && template_beat) begin
      template_pending <= !template_write_accept;
    end else if (template_write_accept) begin
      template_pending <= 1'b0;
    end
  end

  assign template_write_valid = template_pending | template_beat;
  assign template_write_slot  = send_slot;
  assign template_write_data  = {template_pending ? template_high : beat_data, template_low};

  // --------------------------------------------------------------------------
  // Descriptor build
  // --------------------------------------------------------------------------

  logic [1023:0] template;
  logic [255:0]  outer_words;
  logic [255:0]  inner_words;
  logic [255:0]  pseudo_words;
  logic [255:0]  tcp_words;
  logic [31:0]   outer_vectors;
  logic [31:0]   inner_vectors;
  logic [31:0]   pseudo_vectors;
  logic [31:0]   tcp_vectors;
  desc_t         partial;
  desc_t         complete;
  logic [15:0]   outer_carry;
  logic [15:0]   inner_carry;
  logic [15:0]   pseudo_carry;
  logic [15:0]   tcp_carry;

  assign template = {template_high, template_low};

  function automatic logic [15:0] word_at(input logic [1023:0] bytes, input int offset);
    return {bytes[8 * offset +: 8], bytes[8 * (offset + 1) +: 8]};
  endfunction

  always_comb begin
    outer_words  = '0;
    inner_words  = '0;
    pseudo_words = '0;

    // Outer IPv4 header without length, ID and checksum
    outer_words[0 +: 16] = word_at(template, 0);
    outer_words[16 +: 16] = word_at(template, 6);
    outer_words[32 +: 16] = word_at(template, 8);
    outer_words[48 +: 16] = word_at(template, 12);
    outer_words[64 +: 16] = word_at(template, 14);
    outer_words[80 +: 16] = word_at(template, 16);
    outer_words[96 +: 16] = word_at(template, 18);

    // Inner IPv4 header likewise
    inner_words[0 +: 16] = word_at(template, 50);
    inner_words[16 +: 16] = word_at(template, 56);
    inner_words[32 +: 16] = word_at(template, 58);
    inner_words[48 +: 16] = word_at(template, 62);
    inner_words[64 +: 16] = word_at(template, 64);
    inner_words[80 +: 16] = word_at(template, 66);
    inner_words[96 +: 16] = word_at(template, 68);

    // Pseudo-header addresses and protocol
    pseudo_words[0 +: 16] = word_at(template, 62);
    pseudo_words[16 +: 16] = word_at(template, 64);
    pseudo_words[32 +: 16] = word_at(template, 66);
    pseudo_words[48 +: 16] = word_at(template, 68);
    pseudo_words[64 +: 16] = 16'h0006;

    // TCP header without sequence, offset and flags, checksum
    tcp_words[0 +: 16] = word_at(template, 86);
    tcp_words[16 +: 16] = word_at(template, 88);
    tcp_words[32 +: 16] = word_at(template, 94);
    tcp_words[48 +: 16] = word_at(template, 96);
    tcp_words[64 +: 16] = word_at(template, 100);
    tcp_words[80 +: 16] = word_at(template, 104);
    for (int i = 0; i < 10; i++) begin
      tcp_words[16 * (6 + i) +: 16] = (7'(106 + 2 * i) < send_hdr_len) ? word_at(template, 106 + 2 * i) : 16'd0;
    end
  end

  assign outer_vectors  = ones_reduce16(outer_words);
  assign inner_vectors  = ones_reduce16(inner_words);
  assign pseudo_vectors = ones_reduce16(pseudo_words);
  assign tcp_vectors    = ones_reduce16(tcp_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      build_valid <= accept & template_beat & !(beat_last & !chunk_valid);
      sum_valid   <= build_valid;
    end
  end

  // Fields and carry-save sums
  always_ff @(posedge clk) begin
    if (build_valid) begin
      partial.sa          <= send_sa;
      partial.mss         <= send_mss;
      partial.hdr_len     <= send_hdr_len;
      partial.slot        <= send_slot;
      partial.payload_len <= send_payload_len;
      partial.outer_id    <= word_at(template, 4);
      partial.inner_id    <= word_at(template, 54);
      partial.tcp_seq     <= {word_at(template, 90), word_at(template, 92)};
      partial.tcp_offset  <= template[8 * 98 +: 8];
      partial.tcp_flags   <= template[8 * 99 +: 8];
      partial.outer_sum   <= outer_vectors[31:16];
      partial.inner_sum   <= inner_vectors[31:16];
      partial.pseudo_sum  <= pseudo_vectors[31:16];
      partial.tcp_sum     <= tcp_vectors[31:16];
      outer_carry         <= outer_vectors[15:0];
      inner_carry         <= inner_vectors[15:0];
      pseudo_carry        <= pseudo_vectors[15:0];
      tcp_carry           <= tcp_vectors[15:0];
    end
  end

  always_comb begin
    complete            = partial;
    complete.outer_sum  = ones_add(partial.outer_sum, outer_carry);
    complete.inner_sum  = ones_add(partial.inner_sum, inner_carry);
    complete.pseudo_sum = ones_add(partial.pseudo_sum, pseudo_carry);
    complete.tcp_sum    = ones_add(partial.tcp_sum, tcp_carry);
  end

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  desc_t                   head_next;
  desc_t                   queue_entry [DESC_DEPTH];

  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_entry
    logic  entry_clk;
    desc_t stored;

    tso_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= complete;
    end

    assign queue_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (sum_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DESC_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= read_pointer_next;
      queue_count <= queue_count + COUNT_BITS'(sum_valid) - COUNT_BITS'(desc_pop);
    end
  end

  // Registered head
  // The head entry is kept in a register. Its next value is chosen by
  // desc_pop only at the end, because the pop settles late in the cycle.
  logic [POINTER_BITS-1:0] read_pointer_plus;
  desc_t                   head_step;

  assign read_pointer_plus = (read_pointer == POINTER_BITS'(DESC_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign read_pointer_next = desc_pop ? read_pointer_plus : read_pointer;
  assign head_step         = (sum_valid && write_pointer == read_pointer_plus) ? complete
                           : queue_entry[read_pointer_plus];
  assign head_next         = desc_pop ? head_step
                           : (sum_valid && write_pointer == read_pointer) ? complete : desc;

  always_ff @(posedge clk) begin
    desc <= head_next;
  end

  assign desc_valid = queue_count != '0;

endmodule
