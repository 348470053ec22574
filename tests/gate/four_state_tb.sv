// ----------------------------------------------------------------------------
// four_state_tb.sv
// Unknown values on tso control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD        = 10.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  IDLE_CYCLES   = 64;
  localparam int  CONTROLS      = 12;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  wire          host_tready;
  wire          cipher_tvalid;
  wire  [511:0] cipher_tdata;
  wire  [63:0]  cipher_tkeep;
  wire          cipher_tlast;
  wire  [7:0]   cipher_tuser_sa;
  wire  [31:0]  cipher_tuser_salt;
  wire  [31:0]  cipher_tuser_esn_hi;
  wire  [13:0]  cipher_tuser_length;
  wire          cipher_tuser_abort;
  wire          axil_awready;
  wire          axil_wready;
  wire          axil_bvalid;
  wire  [1:0]   axil_bresp;
  wire          axil_arready;
  wire          axil_rvalid;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire  [7:0]   scan_out;

  tso dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .scan_en                (1'b0),
    .scan_in                (8'd0),
    .scan_out               (scan_out),
    .host_tvalid            (1'b0),
    .host_tready            (host_tready),
    .host_tdata             (512'd0),
    .host_tkeep             (64'd0),
    .host_tlast             (1'b0),
    .host_tuser_sa          (8'd0),
    .host_tuser_mss         (14'd0),
    .host_tuser_hdr_len     (7'd0),
    .host_tuser_payload_len (17'd0),
    .cipher_tvalid          (cipher_tvalid),
    .cipher_tdata           (cipher_tdata),
    .cipher_tkeep           (cipher_tkeep),
    .cipher_tlast           (cipher_tlast),
    .cipher_tuser_sa        (cipher_tuser_sa),
    .cipher_tuser_salt      (cipher_tuser_salt),
    .cipher_tuser_esn_hi    (cipher_tuser_esn_hi),
    .cipher_tuser_length    (cipher_tuser_length),
    .cipher_tuser_abort     (cipher_tuser_abort),
    .cipher_credit          (1'b0),
    .axil_awvalid           (1'b0),
    .axil_awready           (axil_awready),
    .axil_awaddr            (16'd0),
    .axil_awprot            (3'd0),
    .axil_wvalid            (1'b0),
    .axil_wready            (axil_wready),
    .axil_wdata             (32'd0),
    .axil_wstrb             (4'd0),
    .axil_bvalid            (axil_bvalid),
    .axil_bready            (1'b0),
    .axil_bresp             (axil_bresp),
    .axil_arvalid           (1'b0),
    .axil_arready           (axil_arready),
    .axil_araddr            (16'd0),
    .axil_arprot            (3'd0),
    .axil_rvalid            (axil_rvalid),
    .axil_rready            (1'b0),
    .axil_rdata             (axil_rdata),
    .axil_rresp             (axil_rresp)
  );

  // cfg_clk rises with every other core_clk edge
  always #(PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Data buses (cipher_tdata, the cipher_tuser data fields, axil_rdata) and
  // scan_out are not listed. Each listed port is zero-extended to 64 bits.
  function automatic logic [63:0] control_value(int index);
    case (index)
      0:  return {63'd0, host_tready};
      1:  return {63'd0, cipher_tvalid};
      2:  return {63'd0, cipher_tlast};
      3:  return cipher_tkeep;
      4:  return {63'd0, cipher_tuser_abort};
      5:  return {63'd0, axil_awready};
      6:  return {63'd0, axil_wready};
      7:  return {63'd0, axil_bvalid};
      8:  return {62'd0, axil_bresp};
      9:  return {63'd0, axil_arready};
      10: return {63'd0, axil_rvalid};
      default: return {62'd0, axil_rresp};
    endcase
  endfunction

  function automatic string control_name(int index);
    case (index)
      0:  return "host_tready";
      1:  return "cipher_tvalid";
      2:  return "cipher_tlast";
      3:  return "cipher_tkeep";
      4:  return "cipher_tuser_abort";
      5:  return "axil_awready";
      6:  return "axil_wready";
      7:  return "axil_bvalid";
      8:  return "axil_bresp";
      9:  return "axil_arready";
      10: return "axil_rvalid";
      default: return "axil_rresp";
    endcase
  endfunction

  // ==========================================================================
  // Reset, idle and checks
  // ==========================================================================

  int          unknown_count [CONTROLS];
  realtime     first_unknown [CONTROLS];
  logic [63:0] first_value   [CONTROLS];
  int          samples;
  int          failed;
  bit          checking;

  // Sample in the middle of every core_clk cycle
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_value(i))) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            first_value[i]   = control_value(i);
          end
          unknown_count[i]++;
        end
      end
    end
  end

  initial begin
    // Every register is cleared from the third cfg_clk edge of a reset of both
    // domains on, so the check starts inside the reset.
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    checking = 1'b0;

    $display("port                 unknown samples  first at (ns)  value");
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] == 0)
        $display("%-20s %15d  %13s  -", control_name(i), 0, "-");
      else begin
        $display("%-20s %15d  %13.1f  %h", control_name(i), unknown_count[i],
                 first_unknown[i], first_value[i]);
        failed++;
      end
    end

    if (samples == 0)
      $display("four-state: FAIL no samples taken");
    else if (failed == 0)
      $display("four-state: PASS %0d control outputs known in %0d samples from %0d cfg_clk cycles into reset",
               CONTROLS, samples, SETTLE_CYCLES);
    else begin
      $write("four-state: FAIL unknown");
      for (int i = 0; i < CONTROLS; i++)
        if (unknown_count[i] != 0)
          $write(" %0s at %0.1f ns", control_name(i), first_unknown[i]);
      $display("");
    end
    $finish;
  end

endmodule
