// ---------------------------------------------------------------------------
// dse_reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------------
module dse_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan drives the reset straight from the pin. A low pin has already
  // cleared stage2, so an OR gives the bypass, and the pin reaches the
  // output only through the gate that test_mode holds off. A mux let
  // synthesis add a term that passes the raw pin in functional mode.
  assign reset_n_out = stage2 || (test_mode && reset_n_in);

endmodule
