// ----------------------------------------------------------------------------
// tso_reset_sync.sv
// Reset synchroniser with early and timed outputs
// ----------------------------------------------------------------------------

module tso_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic early_n,
  output logic rst_n
);

  logic [1:0] early_stage;
  logic [1:0] timed_stage;

  // Asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      early_stage <= 2'b00;
    end else begin
      early_stage <= {early_stage[0], 1'b1};
    end
  end

  assign early_n = early_stage[1];

  // Timed copy for synchronous use
  always_ff @(posedge clk) begin
    timed_stage <= {timed_stage[0], early_n};
  end

  assign rst_n = timed_stage[1];

endmodule
