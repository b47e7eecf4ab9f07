// ---------------------------------------------------------------------------
// dse_lane_link.sv  Root clock gate, link registers and clamps of a lane
// ---------------------------------------------------------------------------
module dse_lane_link (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clamp_n,
  input  logic          lane_clock_enable,
  output logic          link_active,

  // Core side
  input  logic          core_cin_valid,
  input  logic [255:0]  core_cin_data,
  input  logic [5:0]    core_cin_bytes,
  input  logic          core_cin_last,
  output logic          core_cin_credit,
  input  logic          core_page_cmd_valid,
  input  logic [1:0]    core_page_cmd_op,
  input  logic [10:0]   core_page_cmd_flow,
  input  logic          core_page_cmd_evict,
  input  logic          core_page_wr_valid,
  input  logic [10:0]   core_page_wr_index,
  input  logic [255:0]  core_page_wr_data,
  input  logic          core_page_rd_valid,
  input  logic [10:0]   core_page_rd_index,
  output logic          core_page_rd_data_valid,
  output logic [255:0]  core_page_rd_data,
  output logic          core_match_valid,
  output logic [63:0]   core_match_data,
  input  logic          core_match_credit,
  input  logic [7:0]    core_cfg_rule_gen,
  output logic          core_status_idle,
  output logic          core_status_rules_valid,
  output logic [1:0]    core_status_stream,
  input  logic          core_bist_start,
  output logic          core_bist_done,
  output logic [13:0]   core_bist_fail,
  output logic [3:0]    scan_out,

  // Lane side
  output logic          lane_clk,
  output logic          lane_cin_valid,
  output logic [255:0]  lane_cin_data,
  output logic [5:0]    lane_cin_bytes,
  output logic          lane_cin_last,
  input  logic          lane_cin_credit,
  output logic          lane_page_cmd_valid,
  output logic [1:0]    lane_page_cmd_op,
  output logic [10:0]   lane_page_cmd_flow,
  output logic          lane_page_cmd_evict,
  output logic          lane_page_wr_valid,
  output logic [10:0]   lane_page_wr_index,
  output logic [255:0]  lane_page_wr_data,
  output logic          lane_page_rd_valid,
  output logic [10:0]   lane_page_rd_index,
  input  logic          lane_page_rd_data_valid,
  input  logic [255:0]  lane_page_rd_data,
  input  logic          lane_match_valid,
  input  logic [63:0]   lane_match_data,
  output logic          lane_match_credit,
  output logic [7:0]    lane_cfg_rule_gen,
  input  logic          lane_status_idle,
  input  logic          lane_status_rules_valid,
  input  logic [1:0]    lane_status_stream,
  output logic          lane_bist_start,
  input  logic          lane_bist_done,
  input  logic [13:0]   lane_bist_fail,
  input  logic [3:0]    lane_scan_out
);

  localparam int CLAMP_WIDTH = 346;

  logic [CLAMP_WIDTH-1:0] lane_outputs;
  logic [CLAMP_WIDTH-1:0] clamped;
  logic                   cin_credit;
  logic                   page_rd_data_valid;
  logic [255:0]           page_rd_data;
  logic                   match_valid;
  logic [63:0]            match_data;
  logic                   status_idle;
  logic                   status_rules_valid;
  logic [1:0]             status_stream;
  logic                   bist_done;
  logic [13:0]            bist_fail;
  logic                   cin_clk;
  logic                   page_wr_clk;
  logic                   return_enable;
  logic                   lane_clock_enable_q;
  logic                   return_clk;

  // -------------------------------------------------------------------------
  // Lane root clock gate
  // -------------------------------------------------------------------------
  dse_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // -------------------------------------------------------------------------
  // Clamps on every lane output
  // -------------------------------------------------------------------------
  assign lane_outputs = {lane_scan_out, lane_bist_fail, lane_bist_done, lane_status_stream,
                         lane_status_rules_valid, lane_status_idle, lane_match_data,
                         lane_match_valid, lane_page_rd_data, lane_page_rd_data_valid,
                         lane_cin_credit};

  dse_isolation #(
    .WIDTH (CLAMP_WIDTH)
  ) u_isolation (
    .clamp_n  (clamp_n),
    .data_in  (lane_outputs),
    .data_out (clamped)
  );

  assign {scan_out, bist_fail, bist_done, status_stream, status_rules_valid, status_idle,
          match_data, match_valid, page_rd_data, page_rd_data_valid, cin_credit} = clamped;

  // -------------------------------------------------------------------------
  // Towards the lane
  // -------------------------------------------------------------------------
  // Valids and levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cin_valid      <= 1'b0;
      lane_page_cmd_valid <= 1'b0;
      lane_page_wr_valid  <= 1'b0;
      lane_page_rd_valid  <= 1'b0;
      lane_match_credit   <= 1'b0;
      lane_cfg_rule_gen   <= '0;
    end else begin
      lane_cin_valid      <= core_cin_valid;
      lane_page_cmd_valid <= core_page_cmd_valid;
      lane_page_wr_valid  <= core_page_wr_valid;
      lane_page_rd_valid  <= core_page_rd_valid;
      lane_match_credit   <= core_match_credit;
      lane_cfg_rule_gen   <= core_cfg_rule_gen;
    end
  end

  // Narrow fields, loaded with their valid
  always_ff @(posedge clk) begin
    if (core_page_cmd_valid) begin
      lane_page_cmd_op    <= core_page_cmd_op;
      lane_page_cmd_flow  <= core_page_cmd_flow;
      lane_page_cmd_evict <= core_page_cmd_evict;
    end
    if (core_page_rd_valid) begin
      lane_page_rd_index  <= core_page_rd_index;
    end
  end

  // Input beat
  dse_clock_gate u_cin_gate (
    .clk         (clk),
    .enable      (core_cin_valid),
    .test_enable (scan_en),
    .gated_clk   (cin_clk)
  );

  always_ff @(posedge cin_clk) begin
    lane_cin_data  <= core_cin_data;
    lane_cin_bytes <= core_cin_bytes;
    lane_cin_last  <= core_cin_last;
  end

  // Page beat
  dse_clock_gate u_page_wr_gate (
    .clk         (clk),
    .enable      (core_page_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (page_wr_clk)
  );

  always_ff @(posedge page_wr_clk) begin
    lane_page_wr_index <= core_page_wr_index;
    lane_page_wr_data  <= core_page_wr_data;
  end

  // BIST start comes from its own synchronizer flop placed here
  assign lane_bist_start = core_bist_start;

  // The lane clock must run in the cycle a link register shows traffic
  assign link_active = core_cin_valid || core_page_cmd_valid || core_page_wr_valid
                    || core_page_rd_valid || core_match_credit || core_bist_start;

  // -------------------------------------------------------------------------
  // From the lane, behind the clamps
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_cin_credit         <= 1'b0;
      core_page_rd_data_valid <= 1'b0;
      core_match_valid        <= 1'b0;
      core_status_idle        <= 1'b0;
      core_status_rules_valid <= 1'b0;
      core_status_stream      <= '0;
      core_bist_done          <= 1'b0;
      core_bist_fail          <= '0;
    end else begin
      core_cin_credit         <= cin_credit;
      core_page_rd_data_valid <= page_rd_data_valid;
      core_match_valid        <= match_valid;
      core_status_idle        <= status_idle;
      core_status_rules_valid <= status_rules_valid;
      core_status_stream      <= status_stream;
      core_bist_done          <= bist_done;
      core_bist_fail          <= bist_fail;
    end
  end

  // Lane outputs change only on a lane clock edge, so their registers here
  // run while the lane clock runs and for one cycle after it stops
  always_ff @(posedge clk) begin
    lane_clock_enable_q <= lane_clock_enable;
  end

  assign return_enable = lane_clock_enable || lane_clock_enable_q;

  dse_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    core_page_rd_data <= page_rd_data;
    core_match_data   <= match_data;
  end

endmodule
