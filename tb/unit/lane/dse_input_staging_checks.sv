// ---------------------------------------------------------------------------
// dse_input_staging_checks.sv  Assertions bound into the input staging
// ---------------------------------------------------------------------------
module dse_input_staging_checks #(
  parameter int CIN_DEPTH   = 4,
  parameter int COUNT_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [COUNT_WIDTH-1:0] count_q
);

  // Every flop starts random, so the properties wait until the module's
  // reset has been seen low once
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top holds CIN_DEPTH credits, so a beat never meets a full queue
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !(in_valid && (count_q == COUNT_WIDTH'(CIN_DEPTH))));

endmodule
