// ----------------------------------------------------------------------------
// tso_reset_sync.sv
// Reset synchroniser with a timed output
// ----------------------------------------------------------------------------

module tso_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic [1:0] sync_stage;
  logic [1:0] timed_stage;

  // Asserts at once, releases on the second edge
  // A pulse that spans no clock edge still clears both flops, so it gives a
  // whole reset.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Timed copy for synchronous use
  always_ff @(posedge clk) begin
    timed_stage <= {timed_stage[0], sync_stage[1]};
  end

  assign rst_n = timed_stage[1];

endmodule
