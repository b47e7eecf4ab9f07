// ---------------------------------------------------------------------------
// dse_bit_aligner_checks.sv  Assertions bound into the bit aligner
// ---------------------------------------------------------------------------
module dse_bit_aligner_checks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       flush,
  input  logic       hold,
  input  logic [6:0] count_next
);

  // Every flop starts random, so the properties wait until the module's
  // reset has been seen low once
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // No step takes more bits than the reservoir held
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || clear || flush || hold) count_next <= 7'd96);

endmodule
