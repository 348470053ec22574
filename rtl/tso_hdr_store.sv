// ----------------------------------------------------------------------------
// tso_hdr_store.sv
// Header template store with read priority
// ----------------------------------------------------------------------------

module tso_hdr_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_valid,
  input  logic [5:0]    write_slot,
  input  logic [1023:0] write_data,
  output logic          write_accept,

  input  logic          hs_rd_valid,
  input  logic [5:0]    hs_rd_slot,
  output logic [1023:0] hs_rd_data
);

  logic          enable;
  logic [5:0]    address;
  logic [1023:0] macro_out;
  logic          read_pending;
  logic          read_clk;

  assign enable       = hs_rd_valid | write_valid;
  assign address      = hs_rd_valid ? hs_rd_slot : write_slot;
  assign write_accept = write_valid & !hs_rd_valid;

  // Template parts of 32 bytes
  tso_sram_64x256 u_part0 (
    .clk        (clk),
    .enable     (enable),
    .write      (!hs_rd_valid),
    .address    (address),
    .write_data (write_data[255:0]),
    .read_data  (macro_out[255:0])
  );

  tso_sram_64x256 u_part1 (
    .clk        (clk),
    .enable     (enable),
    .write      (!hs_rd_valid),
    .address    (address),
    .write_data (write_data[511:256]),
    .read_data  (macro_out[511:256])
  );

  tso_sram_64x256 u_part2 (
    .clk        (clk),
    .enable     (enable),
    .write      (!hs_rd_valid),
    .address    (address),
    .write_data (write_data[767:512]),
    .read_data  (macro_out[767:512])
  );

  tso_sram_64x256 u_part3 (
    .clk        (clk),
    .enable     (enable),
    .write      (!hs_rd_valid),
    .address    (address),
    .write_data (write_data[1023:768]),
    .read_data  (macro_out[1023:768])
  );

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= hs_rd_valid;
    end
  end

  tso_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hs_rd_data <= macro_out;
  end

endmodule
