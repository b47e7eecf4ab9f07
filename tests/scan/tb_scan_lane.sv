// ---------------------------------------------------------------------------
// tb_scan_lane.sv  Scan shift through the placed lane's chains
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_scan_lane;

  localparam real HALF_PERIOD = 5.0;

  logic        clk = 1'b0;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  bit          finished;
  int          errors;

  always #(HALF_PERIOD) clk = ~clk;

  // Functional inputs rest at 0; the reset pin is released
  dse_lane dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cin_valid          (1'b0),
    .cin_data           ('0),
    .cin_bytes          ('0),
    .cin_last           (1'b0),
    .cin_credit         (),
    .page_cmd_valid     (1'b0),
    .page_cmd_op        ('0),
    .page_cmd_flow      ('0),
    .page_cmd_evict     (1'b0),
    .page_wr_valid      (1'b0),
    .page_wr_index      ('0),
    .page_wr_data       ('0),
    .page_rd_valid      (1'b0),
    .page_rd_index      ('0),
    .page_rd_data_valid (),
    .page_rd_data       (),
    .match_valid        (),
    .match_data         (),
    .match_credit       (1'b0),
    .cfg_rule_gen       ('0),
    .status_idle        (),
    .status_rules_valid (),
    .status_stream      (),
    .bist_start         (1'b0),
    .bist_done          (),
    .bist_fail          ()
  );

  scan_shifter #(
    .WIDTH (4)
  ) u_shifter (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .finished  (finished),
    .errors    (errors)
  );

  initial begin
    wait (finished);
    if (errors == 0) begin
      $display("PASS scan shift lane: every bit left its chain after exactly the chain's length");
    end else begin
      $fatal(1, "FAIL scan shift lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
