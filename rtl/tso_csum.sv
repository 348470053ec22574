// ----------------------------------------------------------------------------
// tso_csum.sv
// Payload one's complement sum per segment
// ----------------------------------------------------------------------------

module tso_csum (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         line_fire,
  input  logic [511:0] line_data,
  input  logic         line_segment_first,
  input  logic         line_segment_last,

  output logic         sum_valid,
  output logic [15:0]  sum
);

  import tso_pkg::*;

  // --------------------------------------------------------------------------
  // Line to four carry-save vectors
  // --------------------------------------------------------------------------

  logic [15:0] words  [32];
  logic [15:0] level1 [22];
  logic [15:0] level2 [15];
  logic [15:0] level3 [10];
  logic [15:0] level4 [7];
  logic [15:0] level5 [5];
  logic [15:0] level6 [4];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      words[i] = {line_data[16 * i +: 8], line_data[16 * i + 8 +: 8]};
    end
    for (int i = 0; i < 10; i++) begin
      {level1[2 * i], level1[2 * i + 1]} = ones_compress(words[3 * i], words[3 * i + 1], words[3 * i + 2]);
    end
    level1[20] = words[30];
    level1[21] = words[31];
    for (int i = 0; i < 7; i++) begin
      {level2[2 * i], level2[2 * i + 1]} = ones_compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[14] = level1[21];
    for (int i = 0; i < 5; i++) begin
      {level3[2 * i], level3[2 * i + 1]} = ones_compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    for (int i = 0; i < 3; i++) begin
      {level4[2 * i], level4[2 * i + 1]} = ones_compress(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level4[6] = level3[9];
    for (int i = 0; i < 2; i++) begin
      {level5[2 * i], level5[2 * i + 1]} = ones_compress(level4[3 * i], level4[3 * i + 1], level4[3 * i + 2]);
    end
    level5[4] = level4[6];
    {level6[0], level6[1]} = ones_compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    level6[3] = level5[4];
  end

  logic        line_valid_q;
  logic        segment_first_q;
  logic        segment_last_q;
  logic [15:0] vector [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= line_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (line_fire) begin
      segment_first_q <= line_segment_first;
      segment_last_q  <= line_segment_last;
      for (int i = 0; i < 4; i++) begin
        vector[i] <= level6[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segment accumulation
  // --------------------------------------------------------------------------

  logic [15:0] accumulator [2];
  logic [15:0] merge1 [4];
  logic [15:0] merge2 [3];
  logic [15:0] merged [2];
  logic [15:0] carried [2];

  always_comb begin
    carried[0] = segment_first_q ? 16'd0 : accumulator[0];
    carried[1] = segment_first_q ? 16'd0 : accumulator[1];
    {merge1[0], merge1[1]} = ones_compress(carried[0], carried[1], vector[0]);
    {merge1[2], merge1[3]} = ones_compress(vector[1], vector[2], vector[3]);
    {merge2[0], merge2[1]} = ones_compress(merge1[0], merge1[1], merge1[2]);
    merge2[2] = merge1[3];
    {merged[0], merged[1]} = ones_compress(merge2[0], merge2[1], merge2[2]);
  end

  always_ff @(posedge clk) begin
    if (line_valid_q) begin
      accumulator[0] <= merged[0];
      accumulator[1] <= merged[1];
    end
    if (line_valid_q && segment_last_q) begin
      sum <= ones_add(merged[0], merged[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= line_valid_q & segment_last_q;
    end
  end

endmodule
