// ---------------------------------------------------------------------------
// dse_copy_engine_checks.sv  Assertions bound into the copy engine
// ---------------------------------------------------------------------------
module dse_copy_engine_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic read_complete_q,
  input  logic pending_q,
  input  logic full_write
);

  // Every flop starts random, so the properties wait until the module's
  // reset has been seen low once
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // At most one full beat waits for the window
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !(read_complete_q && pending_q && !full_write));

endmodule
