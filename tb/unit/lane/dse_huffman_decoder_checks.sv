// ---------------------------------------------------------------------------
// dse_huffman_decoder_checks.sv  Assertions bound into the Huffman decoder
// ---------------------------------------------------------------------------
module dse_huffman_decoder_checks #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // Port contract
  input  logic          stream_start,
  input  logic          restore_valid,
  input  logic          restoring,
  input  logic          decoder_idle,
  input  logic          in_valid,
  input  logic [255:0]  in_data,
  input  logic [5:0]    in_bytes,
  input  logic          in_last,
  input  logic          in_ready,

  // Token pipeline
  input  logic          late_valid,
  input  logic          match_valid,
  input  logic          push,
  input  logic          queue_pop,
  input  logic [3:0]    queue_used
);

  // Every flop starts random, so the properties wait until the module's
  // reset has been seen low once
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Port contract
  // -------------------------------------------------------------------------
  // A stream starts and a restore begins only while idle, no beat is offered
  // from the first state beat until restore_done, and an offered beat stays
  // unchanged until it is taken.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!stream_start || decoder_idle);
      assert (!restore_valid || restoring || decoder_idle);
      assert (!(restore_valid || restoring) || !in_valid);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (in_valid && !in_ready) |=> (in_valid && $stable({in_data, in_bytes, in_last})));

  // -------------------------------------------------------------------------
  // Token pipeline
  // -------------------------------------------------------------------------
  // A token finished a cycle ago never meets one decided two cycles ago
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(late_valid && match_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !queue_pop && queue_used == 4'(QUEUE_DEPTH)));

endmodule
