// ----------------------------------------------------------------------------
// tso_rebuild.sv
// Per-segment header patching and checksums
// ----------------------------------------------------------------------------

module tso_rebuild (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  desc_valid,
  input  tso_pkg::desc_t        desc,
  output logic                  desc_pop,

  input  logic                  seg_valid,
  input  logic                  seg_done,
  input  logic [1:0]            seg_slot,
  input  logic [13:0]           seg_bytes,
  input  logic [15:0]           seg_sum,
  input  logic                  seg_first,
  input  logic                  seg_last,
  input  logic                  seg_pop,

  output logic                  hs_rd_valid,
  output logic [5:0]            hs_rd_slot,
  input  logic [1023:0]         hs_rd_data,

  output logic                  alloc_request,
  output logic                  alloc_valid,
  output logic [7:0]            alloc_sa,
  input  logic                  alloc_grant,
  input  logic                  alloc_done,
  input  logic [63:0]           alloc_esn,
  input  logic [31:0]           alloc_spi,
  input  logic [31:0]           alloc_salt,
  input  logic                  key_written,
  input  logic [7:0]            key_sa,
  input  logic [31:0]           key_spi,
  input  logic [31:0]           key_salt,

  input  logic                  beat1_issue,
  output logic                  launch,
  output logic [1:0]            launch_slot,
  output logic                  launch_single,
  output logic [6:0]            last_line,
  output logic [7:0]            last_beat,
  output logic [3:0]            trailer_word,
  output logic [1:0]            pad,
  output logic [5:0]            shift,
  output logic [1007:0]         header,
  output logic [7:0]            header_sa,
  output logic [31:0]           header_salt,
  output logic [31:0]           header_esn_hi,
  output logic [13:0]           header_length
);

  import tso_pkg::*;

  // --------------------------------------------------------------------------
  // Head segment state
  // --------------------------------------------------------------------------

  // The header register is claimed from a segment's ESN request until the
  // merge issues that segment's second beat, the last one to read it.
  logic requested;
  logic granted;
  logic launched;
  logic header_claimed;
  logic request;

  assign request = seg_valid & desc_valid & !requested & (!header_claimed | beat1_issue);
  assign alloc_request = request;
  assign launch  = seg_valid & seg_done & (granted | alloc_grant) & !launched;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_pop) begin
      requested <= 1'b0;
      granted   <= 1'b0;
      launched  <= 1'b0;
    end else begin
      requested <= requested | request;
      granted   <= granted | alloc_grant;
      launched  <= launched | launch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_claimed <= 1'b0;
      alloc_valid    <= 1'b0;
    end else begin
      header_claimed <= request | (header_claimed & !beat1_issue);
      alloc_valid    <= request | (alloc_valid & !alloc_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      alloc_sa <= desc.sa;
    end
  end

  assign desc_pop      = launch & seg_last;
  assign hs_rd_valid   = launch;
  assign hs_rd_slot    = desc.slot;
  assign launch_slot   = seg_slot;
  assign launch_single = (seg_bytes[13:6] == 8'd0) | (seg_bytes == 14'd64);

  // --------------------------------------------------------------------------
  // Field values
  // --------------------------------------------------------------------------

  logic [15:0] outer_id_next;
  logic [15:0] inner_id_next;
  logic [31:0] tcp_sequence_next;
  logic [15:0] outer_id_now;
  logic [15:0] inner_id_now;
  logic [31:0] tcp_sequence_now;
  logic [7:0]  flags_now;
  logic [1:0]  pad_now;
  logic [13:0] padded_now;
  logic [13:0] trailer_now;
  logic [6:0]  last_line_now;

  assign outer_id_now  = seg_first ? desc.outer_id : outer_id_next;
  assign inner_id_now  = seg_first ? desc.inner_id : inner_id_next;
  assign tcp_sequence_now  = seg_first ? desc.tcp_seq : tcp_sequence_next;

  // CWR only on the first segment, FIN and PSH only on the last
  assign flags_now = desc.tcp_flags & {seg_first, 3'b111, seg_last, 2'b11, seg_last};

  assign pad_now       = 2'd2 - seg_bytes[1:0];
  assign padded_now    = seg_bytes + {12'd0, pad_now};
  assign trailer_now   = {7'd0, desc.hdr_len} + padded_now;
  assign last_line_now = 7'((seg_bytes - 14'd1) >> 6);

  logic launch_clk;

  tso_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    outer_id_next <= outer_id_now + 16'd1;
    inner_id_next <= inner_id_now + 16'd1;
    tcp_sequence_next <= tcp_sequence_now + {18'd0, desc.mss};
  end

  // --------------------------------------------------------------------------
  // Checksums
  // --------------------------------------------------------------------------

  // Lengths enter the IPv4 sums as separate terms (payload, pad and a
  // constant from the header length), so no adder stands in front of the
  // compressor tree.
  logic [15:0] outer_base;
  logic [15:0] inner_base;
  logic [15:0] tcp_base;
  logic [15:0] payload_term;
  logic [15:0] pad_term;
  logic [15:0] offset_flags;
  logic [31:0] outer_level1;
  logic [31:0] outer_level2;
  logic [31:0] outer_level3;
  logic [31:0] inner_level1;
  logic [31:0] inner_level2;
  logic [31:0] inner_level3;
  logic [31:0] tcp_level1a;
  logic [31:0] tcp_level1b;
  logic [31:0] tcp_level2a;
  logic [31:0] tcp_level2b;
  logic [31:0] tcp_level3;
  logic [31:0] tcp_level4;
  logic [15:0] outer_checksum_now;
  logic [15:0] inner_checksum_now;
  logic [15:0] tcp_checksum_now;

  assign outer_base   = {9'd0, desc.hdr_len} + 16'd18;
  assign inner_base   = {9'd0, desc.hdr_len} - 16'd32;
  assign tcp_base     = {9'd0, desc.hdr_len} - 16'd86;
  assign payload_term = {2'd0, seg_bytes};
  assign pad_term     = {14'd0, pad_now};
  assign offset_flags = {desc.tcp_offset, flags_now};

  // Outer IPv4
  assign outer_level1 = ones_compress(desc.outer_sum, outer_id_now, outer_base);
  assign outer_level2 = ones_compress(outer_level1[31:16], outer_level1[15:0], payload_term);
  assign outer_level3 = ones_compress(outer_level2[31:16], outer_level2[15:0], pad_term);
  assign outer_checksum_now = ~ones_add(outer_level3[31:16], outer_level3[15:0]);

  // Inner IPv4
  assign inner_level1 = ones_compress(desc.inner_sum, inner_id_now, inner_base);
  assign inner_level2 = ones_compress(inner_level1[31:16], inner_level1[15:0], payload_term);
  assign inner_level3 = ones_compress(inner_level2[31:16], inner_level2[15:0], pad_term);
  assign inner_checksum_now = ~ones_add(inner_level3[31:16], inner_level3[15:0]);

  // TCP over pseudo-header, header and payload
  assign tcp_level1a = ones_compress(desc.pseudo_sum, desc.tcp_sum, seg_sum);
  assign tcp_level1b = ones_compress(tcp_sequence_now[31:16], tcp_sequence_now[15:0], offset_flags);
  assign tcp_level2a = ones_compress(tcp_level1a[31:16], tcp_level1a[15:0], tcp_level1b[31:16]);
  assign tcp_level2b = ones_compress(tcp_level1b[15:0], payload_term, tcp_base);
  assign tcp_level3  = ones_compress(tcp_level2a[31:16], tcp_level2a[15:0], tcp_level2b[31:16]);
  assign tcp_level4  = ones_compress(tcp_level3[31:16], tcp_level3[15:0], tcp_level2b[15:0]);
  assign tcp_checksum_now = ~ones_add(tcp_level4[31:16], tcp_level4[15:0]);

  // --------------------------------------------------------------------------
  // Launch registers
  // --------------------------------------------------------------------------

  logic [15:0] outer_id;
  logic [15:0] inner_id;
  logic [31:0] tcp_sequence;
  logic [7:0]  flags;
  logic [15:0] outer_checksum;
  logic [15:0] inner_checksum;
  logic [15:0] tcp_checksum;
  logic [13:0] inner_length;
  logic [13:0] outer_length;
  logic [13:0] udp_length;
  logic [13:0] segment_length;
  logic [7:0]  segment_sa;
  logic        launch_delay1;
  logic        launch_delay2;

  always_ff @(posedge launch_clk) begin
    outer_id       <= outer_id_now;
    inner_id       <= inner_id_now;
    tcp_sequence       <= tcp_sequence_now;
    flags          <= flags_now;
    outer_checksum <= outer_checksum_now;
    inner_checksum <= inner_checksum_now;
    tcp_checksum   <= tcp_checksum_now;
    inner_length   <= padded_now + {7'd0, desc.hdr_len} - 14'd32;
    outer_length   <= padded_now + {7'd0, desc.hdr_len} + 14'd18;
    udp_length     <= padded_now + {7'd0, desc.hdr_len} - 14'd2;
    segment_length <= trailer_now + 14'd2;
    segment_sa     <= desc.sa;
    last_line      <= last_line_now;
    last_beat      <= trailer_now[13:6];
    trailer_word   <= trailer_now[5:2];
    pad            <= pad_now;
    shift          <= desc.hdr_len[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_delay1 <= 1'b0;
      launch_delay2 <= 1'b0;
    end else begin
      launch_delay1 <= launch;
      launch_delay2 <= launch_delay1;
    end
  end

  // --------------------------------------------------------------------------
  // Header register
  // --------------------------------------------------------------------------

  // The template row arrives two cycles after launch. Bytes 70 to 85 (SPI,
  // sequence and IV) and the salt are loaded on their own, when the allocator
  // answers, which may be before the launch.
  logic header_clk;
  logic crypto_clk;
  logic key_clk;

  tso_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (launch_delay2),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  tso_clock_gate u_crypto_gate (
    .clk         (clk),
    .enable      (alloc_done),
    .test_enable (scan_en),
    .gated_clk   (crypto_clk)
  );

  // A key write replaces the SPI and salt held for its SA, and wins over an
  // answer in the same cycle, which read the entry before the write. The SA
  // is taken at the grant, not at the claim, so that a write for the next
  // segment cannot reach the first beat of the one still leaving.
  logic [7:0]  header_key_sa;
  logic        key_update;
  logic [31:0] header_spi;
  logic [95:0] header_sequence;

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      header_key_sa <= alloc_sa;
    end
  end

  assign key_update = key_written & (key_sa == header_key_sa);

  tso_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (alloc_done | key_update),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  logic [559:0] header_front;
  logic [127:0] header_crypto;
  logic [319:0] header_back;

  assign header        = {header_back, header_crypto, header_front};
  assign header_crypto = {header_sequence, header_spi};

  always_ff @(posedge header_clk) begin
    header_front[15:0]    <= hs_rd_data[15:0];
    header_front[31:16]   <= {outer_length[7:0], 2'd0, outer_length[13:8]};
    header_front[47:32]   <= {outer_id[7:0], outer_id[15:8]};
    header_front[79:48]   <= hs_rd_data[79:48];
    header_front[95:80]   <= {outer_checksum[7:0], outer_checksum[15:8]};
    header_front[191:96]  <= hs_rd_data[191:96];
    header_front[207:192] <= {udp_length[7:0], 2'd0, udp_length[13:8]};
    header_front[223:208] <= 16'd0;
    header_front[415:224] <= hs_rd_data[415:224];
    header_front[431:416] <= {inner_length[7:0], 2'd0, inner_length[13:8]};
    header_front[447:432] <= {inner_id[7:0], inner_id[15:8]};
    header_front[479:448] <= hs_rd_data[479:448];
    header_front[495:480] <= {inner_checksum[7:0], inner_checksum[15:8]};
    header_front[559:496] <= hs_rd_data[559:496];
    header_back[31:0]     <= hs_rd_data[719:688];
    header_back[63:32]    <= {tcp_sequence[7:0], tcp_sequence[15:8], tcp_sequence[23:16], tcp_sequence[31:24]};
    header_back[103:64]   <= hs_rd_data[791:752];
    header_back[111:104]  <= flags;
    header_back[127:112]  <= hs_rd_data[815:800];
    header_back[143:128]  <= {tcp_checksum[7:0], tcp_checksum[15:8]};
    header_back[319:144]  <= hs_rd_data[1007:832];
    header_sa             <= segment_sa;
    header_length         <= segment_length;
  end

  always_ff @(posedge key_clk) begin
    if (key_update) begin
      header_spi  <= {key_spi[7:0], key_spi[15:8], key_spi[23:16], key_spi[31:24]};
      header_salt <= key_salt;
    end else begin
      header_spi  <= {alloc_spi[7:0], alloc_spi[15:8], alloc_spi[23:16], alloc_spi[31:24]};
      header_salt <= alloc_salt;
    end
  end

  always_ff @(posedge crypto_clk) begin
    header_sequence[31:0]  <= {alloc_esn[7:0], alloc_esn[15:8], alloc_esn[23:16], alloc_esn[31:24]};
    header_sequence[95:32] <= {alloc_esn[7:0], alloc_esn[15:8], alloc_esn[23:16], alloc_esn[31:24],
                               alloc_esn[39:32], alloc_esn[47:40], alloc_esn[55:48], alloc_esn[63:56]};
    header_esn_hi          <= alloc_esn[63:32];
  end

endmodule
