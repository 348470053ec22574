// ----------------------------------------------------------------------------
// tso_reset_sync.sv
// Reset synchroniser with a pulse catcher
// ----------------------------------------------------------------------------

module tso_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic       held_n;
  logic [1:0] stage;

  // Pulse catcher
  // Set again only once rst_n has fallen, because a pulse that spans no
  // clock edge must still give a whole reset.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= held_n | !rst_n;
    end
  end

  // Synchroniser
  always_ff @(posedge clk) begin
    stage <= {stage[0], held_n};
  end

  assign rst_n = stage[1];

endmodule
