// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift check of the tso gate netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam int  MAX_BITS = 8192;
  localparam int  SHOWN    = 5;
  localparam real PERIOD   = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         scan_en  = 1'b1;
  logic [7:0]   scan_in  = '0;
  wire  [7:0]   scan_out;

  tso dut (
    .core_clk               (core_clk),
    .core_rst_n             (1'b1),
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (1'b1),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .host_tvalid            (1'b0),
    .host_tready            (),
    .host_tdata             (512'd0),
    .host_tkeep             (64'd0),
    .host_tlast             (1'b0),
    .host_tuser_sa          (8'd0),
    .host_tuser_mss         (14'd0),
    .host_tuser_hdr_len     (7'd0),
    .host_tuser_payload_len (17'd0),
    .cipher_tvalid          (),
    .cipher_tdata           (),
    .cipher_tkeep           (),
    .cipher_tlast           (),
    .cipher_tuser_sa        (),
    .cipher_tuser_salt      (),
    .cipher_tuser_esn_hi    (),
    .cipher_tuser_length    (),
    .cipher_tuser_abort     (),
    .cipher_credit          (1'b0),
    .axil_awvalid           (1'b0),
    .axil_awready           (),
    .axil_awaddr            (16'd0),
    .axil_awprot            (3'd0),
    .axil_wvalid            (1'b0),
    .axil_wready            (),
    .axil_wdata             (32'd0),
    .axil_wstrb             (4'd0),
    .axil_bvalid            (),
    .axil_bready            (1'b0),
    .axil_bresp             (),
    .axil_arvalid           (1'b0),
    .axil_arready           (),
    .axil_araddr            (16'd0),
    .axil_arprot            (3'd0),
    .axil_rvalid            (),
    .axil_rready            (1'b0),
    .axil_rdata             (),
    .axil_rresp             ()
  );

  // Both domains shift on one 10 ns clock
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    cfg_clk  = ~cfg_clk;
  end

  // ==========================================================================
  // Chain table and patterns
  // ==========================================================================

  int  length   [CHAINS];
  bit  invert   [CHAINS];
  bit  selected [CHAINS];
  bit  pattern  [CHAINS][MAX_BITS];
  int  checked  [CHAINS];
  int  errors   [CHAINS];

  int  table_errors;
  int  margin = 64;

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_invert;
    int    count;
    string only;

    for (int i = 0; i < CHAINS; i++) begin
      length[i]   = 0;
      selected[i] = 1'b1;
    end
    void'($value$plusargs("margin=%d", margin));
    // +only takes a list of one-digit chain indices, such as 0,4
    if ($value$plusargs("only=%s", only)) begin
      for (int i = 0; i < CHAINS; i++)
        selected[i] = 1'b0;
      for (int k = 0; k < only.len(); k++) begin
        if (only[k] >= "0" && only[k] < "0" + CHAINS)
          selected[only[k] - "0"] = 1'b1;
        else if (only[k] != ",") begin
          $display("ERROR +only=%0s is not a list of chain indices", only);
          table_errors++;
          return;
        end
      end
    end

    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains=FILE given");
      table_errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR chain table %0s unreadable", path);
      table_errors++;
      return;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", index, chain_length, chain_invert);
      if (count == -1)
        break;
      if (count != 3 || index < 0 || index >= CHAINS || chain_length < 1 ||
          chain_length + margin > MAX_BITS) begin
        $display("ERROR chain table %0s has an unusable line", path);
        table_errors++;
        break;
      end
      length[index] = chain_length;
      invert[index] = chain_invert[0];
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (selected[i] && length[i] == 0) begin
        $display("ERROR chain %0d missing from %0s", i, path);
        table_errors++;
      end
    end
  endtask

  // xorshift32, one stream for each chain
  task automatic make_patterns();
    bit [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 * (i + 1);
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][bit_index] = state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int  cycles;
  int  longest;
  int  total_checked;
  int  chain_count;
  int  failed_chains;
  logic expected;

  initial begin
    read_table();
    make_patterns();
    if (table_errors != 0) begin
      $display("scan-shift: FAIL chain table unusable");
      $finish;
    end

    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (selected[i] && length[i] > longest)
        longest = length[i];
    cycles = longest + margin;

    // scan_en is high from time 0, so every clock gate is open by the first edge
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      // Chains left out by +only shift in 0, which keeps the data path quiet
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = selected[i] && pattern[i][edge_count - 1];
      @(posedge core_clk);
      #(PERIOD / 4);

      // The bit at scan_out after edge n entered before edge n - length + 1
      for (int i = 0; i < CHAINS; i++) begin
        if (!selected[i] || edge_count < length[i])
          continue;
        expected = pattern[i][edge_count - length[i]] ^ invert[i];
        checked[i]++;
        if (scan_out[i] !== expected) begin
          errors[i]++;
          if (errors[i] <= SHOWN)
            $display("MISMATCH chain %0d edge %0d at %0t: scan_out %b, expected %b",
                     i, edge_count, $time, scan_out[i], expected);
        end
      end
    end

    $display("chain  length  polarity       checked  mismatches");
    for (int i = 0; i < CHAINS; i++) begin
      if (!selected[i])
        continue;
      $display("%5d  %6d  %-13s  %7d  %10d", i, length[i],
               invert[i] ? "inverting" : "non-inverting", checked[i], errors[i]);
      total_checked += checked[i];
      chain_count++;
      if (errors[i] != 0 || checked[i] == 0)
        failed_chains++;
    end

    if (failed_chains == 0)
      $display("scan-shift: PASS %0d chains, %0d shift cycles, %0d bits checked, 0 mismatches",
               chain_count, cycles, total_checked);
    else begin
      $write("scan-shift: FAIL mismatches on chain");
      for (int i = 0; i < CHAINS; i++)
        if (selected[i] && (errors[i] != 0 || checked[i] == 0))
          $write(" %0d (%0d of %0d)", i, errors[i], checked[i]);
      $display("");
    end
    $finish;
  end

endmodule
