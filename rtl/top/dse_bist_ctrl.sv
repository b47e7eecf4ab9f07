// ---------------------------------------------------------------------------
// dse_bist_ctrl.sv  Memory BIST start, status and top engines
// ---------------------------------------------------------------------------
module dse_bist_ctrl (
  // TAP side
  input  logic         tck,
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail_any,
  output logic [59:0]  bist_fail,

  // Core side
  input  logic         clk,
  input  logic         rst_n,

  // Lanes
  output logic [3:0]   lane_bist_start,
  input  logic [3:0]   lane_bist_done,
  input  logic [55:0]  lane_bist_fail,

  // Context macros
  output logic         context_test_select,
  output logic         context_test_enable,
  output logic         context_test_write,
  output logic [10:0]  context_test_address,
  output logic [38:0]  context_test_write_data,
  input  logic [77:0]  context_read_data,

  // Staging buffers
  output logic         staging_test_select,
  output logic         staging_test_enable,
  output logic         staging_test_write,
  output logic [7:0]   staging_test_address,
  output logic [255:0] staging_test_write_data,
  input  logic [511:0] staging_read_data
);

  logic         run_core;
  logic         run_previous_q;
  logic         engine_start;
  logic         engine_rst_n;
  logic         context_done;
  logic [1:0]   context_fail;
  logic         staging_done;
  logic [1:0]   staging_fail;
  logic         done_all;
  logic [59:0]  fail_all;
  logic         done_delay_q;
  logic         status_done_q;
  logic         status_fail_any_q;
  logic [59:0]  status_fail_q;

  // -------------------------------------------------------------------------
  // Run level into the core
  // -------------------------------------------------------------------------
  // One synchronizer for each lane, placed at that lane, so that its output
  // flop is the link register and a TRST reaches every engine in few cycles
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_run
    dse_sync u_run_sync (
      .clk      (clk),
      .data_in  (bist_run),
      .data_out (lane_bist_start[lane])
    );
  end

  dse_sync u_run_sync (
    .clk      (clk),
    .data_in  (bist_run),
    .data_out (run_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_previous_q <= 1'b0;
    end else begin
      run_previous_q <= run_core;
    end
  end

  // The top engines are held in reset while the run level is low, which
  // stops a run when TRST clears it
  assign engine_start = run_core && !run_previous_q;
  assign engine_rst_n = rst_n && run_core;

  // -------------------------------------------------------------------------
  // Top engines
  // -------------------------------------------------------------------------
  dse_march_engine #(
    .COUNT      (2),
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39)
  ) u_context_engine (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .start           (engine_start),
    .busy            (),
    .done            (context_done),
    .fail            (context_fail),
    .test_select     (context_test_select),
    .test_enable     (context_test_enable),
    .test_write      (context_test_write),
    .test_address    (context_test_address),
    .test_write_data (context_test_write_data),
    .read_data       (context_read_data)
  );

  dse_march_engine #(
    .COUNT      (2),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (256)
  ) u_staging_engine (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .start           (engine_start),
    .busy            (),
    .done            (staging_done),
    .fail            (staging_fail),
    .test_select     (staging_test_select),
    .test_enable     (staging_test_enable),
    .test_write      (staging_test_write),
    .test_address    (staging_test_address),
    .test_write_data (staging_test_write_data),
    .read_data       (staging_read_data)
  );

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign done_all = (&lane_bist_done) && context_done && staging_done;
  assign fail_all = {staging_fail, context_fail, lane_bist_fail};

  // Done follows the fail bits by a cycle, so the TAP never sees done with
  // fail bits still on their way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay_q      <= 1'b0;
      status_done_q     <= 1'b0;
      status_fail_any_q <= 1'b0;
      status_fail_q     <= '0;
    end else begin
      done_delay_q      <= done_all;
      status_done_q     <= done_delay_q;
      status_fail_any_q <= |fail_all;
      status_fail_q     <= fail_all;
    end
  end

  dse_sync #(
    .WIDTH (62)
  ) u_status_sync (
    .clk      (tck),
    .data_in  ({status_fail_q, status_fail_any_q, status_done_q}),
    .data_out ({bist_fail, bist_fail_any, bist_done})
  );

endmodule
