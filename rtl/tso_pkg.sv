// ----------------------------------------------------------------------------
// tso_pkg.sv
// Shared types and constants of the segmentation engine
// ----------------------------------------------------------------------------

package tso_pkg;

  // Descriptor limits
  localparam int MSS_MIN      = 64;
  localparam int MSS_MAX      = 8192;
  localparam int HDR_LEN_MIN  = 106;
  localparam int HDR_LEN_MAX  = 126;
  localparam int PAYLOAD_MAX  = 65536;

  // Descriptor queue entry
  typedef struct packed {
    logic [7:0]  sa;
    logic [13:0] mss;
    logic [6:0]  hdr_len;
    logic [5:0]  slot;
    logic [16:0] payload_len;
    logic [15:0] outer_id;
    logic [15:0] inner_id;
    logic [31:0] tcp_seq;
    logic [7:0]  tcp_offset;
    logic [7:0]  tcp_flags;
    logic [15:0] outer_sum;
    logic [15:0] inner_sum;
    logic [15:0] pseudo_sum;
    logic [15:0] tcp_sum;
  } desc_t;

  // One's complement arithmetic
  // A carry out of bit 15 is worth 1 modulo 0xFFFF, so every carry vector
  // below is rotated left by one bit instead of being widened.
  function automatic logic [31:0] ones_compress(input logic [15:0] a,
                                                input logic [15:0] b,
                                                input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a,
                                           input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  // Sixteen words to two carry-save vectors
  function automatic logic [31:0] ones_reduce16(input logic [255:0] words);
    logic [15:0] level1 [11];
    logic [15:0] level2 [8];
    logic [15:0] level3 [6];
    logic [15:0] level4 [4];
    logic [15:0] level5 [3];
    for (int i = 0; i < 5; i++) begin
      {level1[2 * i], level1[2 * i + 1]} = ones_compress(words[48 * i +: 16], words[48 * i + 16 +: 16], words[48 * i + 32 +: 16]);
    end
    level1[10] = words[240 +: 16];
    for (int i = 0; i < 3; i++) begin
      {level2[2 * i], level2[2 * i + 1]} = ones_compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      {level3[2 * i], level3[2 * i + 1]} = ones_compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2 * i], level4[2 * i + 1]} = ones_compress(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    {level5[0], level5[1]} = ones_compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return ones_compress(level5[0], level5[1], level5[2]);
  endfunction

  // Byte count of a tkeep run
  function automatic logic [6:0] keep_count(input logic [63:0] keep);
    logic [6:0] count;
    count = '0;
    for (int i = 0; i < 64; i++) begin
      if (keep[i] && (i == 63 || !keep[i + 1])) begin
        count = count | 7'(i + 1);
      end
    end
    return count;
  endfunction

  // Thermometer mask, bit i set for i below the limit
  function automatic logic [63:0] below_mask(input logic [6:0] limit);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = 7'(i) < limit;
    end
    return mask;
  endfunction

endpackage
