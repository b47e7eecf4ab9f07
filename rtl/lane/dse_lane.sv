// ---------------------------------------------------------------------------
// dse_lane.sv  Inflate-and-scan lane partition
// ---------------------------------------------------------------------------
module dse_lane (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,

  // Input link
  input  logic           cin_valid,
  input  logic [255:0]   cin_data,
  input  logic [5:0]     cin_bytes,
  input  logic           cin_last,
  output logic           cin_credit,

  // Page link
  input  logic           page_cmd_valid,
  input  logic [1:0]     page_cmd_op,
  input  logic [10:0]    page_cmd_flow,
  input  logic           page_cmd_evict,
  input  logic           page_wr_valid,
  input  logic [10:0]    page_wr_index,
  input  logic [255:0]   page_wr_data,
  input  logic           page_rd_valid,
  input  logic [10:0]    page_rd_index,
  output logic           page_rd_data_valid,
  output logic [255:0]   page_rd_data,

  // Report link
  output logic           match_valid,
  output logic [63:0]    match_data,
  input  logic           match_credit,

  // Configuration and status
  input  logic [7:0]     cfg_rule_gen,
  output logic           status_idle,
  output logic           status_rules_valid,
  output logic [1:0]     status_stream,

  // Memory test
  input  logic           bist_start,
  output logic           bist_done,
  output logic [13:0]    bist_fail
);

  import dse_pkg::*;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  logic          reset_n;

  // Pin registers
  logic          cin_valid_q;
  logic [255:0]  cin_data_q;
  logic [5:0]    cin_bytes_q;
  logic          cin_last_q;
  logic          page_cmd_valid_q;
  logic [1:0]    page_cmd_op_q;
  logic [10:0]   page_cmd_flow_q;
  logic          page_cmd_evict_q;
  logic          page_wr_valid_q;
  logic [10:0]   page_wr_index_q;
  logic [255:0]  page_wr_data_q;
  logic          page_rd_valid_q;
  logic [10:0]   page_rd_index_q;
  logic          match_credit_q;
  logic [7:0]    cfg_rule_gen_q;
  logic          bist_start_q;

  // Output pin registers
  logic          cin_credit_q;
  logic          page_rd_data_valid_q;
  logic [255:0]  page_rd_data_q;
  logic          page_rd_clk;
  logic          match_valid_q;
  logic [63:0]   match_data_q;
  logic          match_clk;
  logic          status_idle_q;
  logic          status_rules_valid_q;
  logic [1:0]    status_stream_q;
  logic          bist_done_q;
  logic [13:0]   bist_fail_q;

  // Input staging to decoder
  logic          staging_empty;
  logic          staging_taken;
  logic          input_hold;
  logic          in_valid;
  logic [255:0]  in_data;
  logic [5:0]    in_bytes;
  logic          in_last;
  logic          in_ready;

  // Decoder
  logic          decoder_idle;
  logic [1:0]    stream_status;
  logic          token_valid;
  logic [1:0]    token_kind;
  logic [7:0]    token_literal;
  logic [8:0]    token_length;
  logic [15:0]   token_distance;
  logic [7:0]    token_error;
  logic          token_ready;
  logic          decoder_start;
  logic          restore_valid;
  logic [2:0]    restore_index;
  logic          restore_done;
  logic [2:0]    save_index;
  logic [255:0]  save_data;

  // Copy engine
  logic          pointer_load;
  logic [14:0]   pointer_value;
  logic          reload_start;
  logic          evict_active;
  logic [10:0]   evict_limit;
  logic [14:0]   pointer;
  logic          copy_busy;
  logic          copy_idle;
  logic          window_read;
  logic [1:0]    window_read_pair;
  logic [7:0]    window_read_row;
  logic          window_write;
  logic [1:0]    window_write_pair;
  logic [7:0]    window_write_row;
  logic [255:0]  window_read_data;
  logic          byte_valid;
  logic [1:0]    byte_kind;
  logic [7:0]    byte_value;
  logic          byte_ready;

  // Scanner
  logic          rule_write;
  logic [8:0]    rule_index;
  logic          scan_hold;
  logic          state_load;
  logic [7:0]    state_value;
  logic          offset_load;
  logic [39:0]   offset_value;
  logic [7:0]    state;
  logic [39:0]   offset;
  logic          scanner_idle;
  logic          report_valid;
  logic [63:0]   report_data;
  logic [10:0]   flow;
  logic          page_busy;
  logic          page_read_valid;
  logic [255:0]  page_read_data;
  logic          rules_clear;
  logic          rules_set;

  // Memory test results
  logic          test_done;
  logic [13:0]   test_fail;

  // Memory test
  logic          window_test_select;
  logic          window_test_enable;
  logic          window_test_write;
  logic [7:0]    window_test_address;
  logic [127:0]  window_test_data;
  logic [1023:0] window_test_read;
  logic          transition_test_select;
  logic          transition_test_enable;
  logic          transition_test_write;
  logic [7:0]    transition_test_address;
  logic [63:0]   transition_test_data;
  logic [255:0]  transition_test_read;
  logic          table_test_select;
  logic          table_test_enable;
  logic          table_test_write;
  logic [7:0]    table_test_address;
  logic [31:0]   table_test_data;
  logic [63:0]   table_test_read;

  // -------------------------------------------------------------------------
  // Reset
  // -------------------------------------------------------------------------
  dse_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // -------------------------------------------------------------------------
  // Input pin registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cin_valid_q      <= 1'b0;
      page_cmd_valid_q <= 1'b0;
      page_wr_valid_q  <= 1'b0;
      page_rd_valid_q  <= 1'b0;
      match_credit_q   <= 1'b0;
      bist_start_q     <= 1'b0;
    end else begin
      cin_valid_q      <= cin_valid;
      page_cmd_valid_q <= page_cmd_valid;
      page_wr_valid_q  <= page_wr_valid;
      page_rd_valid_q  <= page_rd_valid;
      match_credit_q   <= match_credit;
      bist_start_q     <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    cin_data_q       <= cin_data;
    cin_bytes_q      <= cin_bytes;
    cin_last_q       <= cin_last;
    page_cmd_op_q    <= page_cmd_op;
    page_cmd_flow_q  <= page_cmd_flow;
    page_cmd_evict_q <= page_cmd_evict;
    page_wr_index_q  <= page_wr_index;
    page_wr_data_q   <= page_wr_data;
    page_rd_index_q  <= page_rd_index;
    cfg_rule_gen_q   <= cfg_rule_gen;
  end

  // -------------------------------------------------------------------------
  // Input staging
  // -------------------------------------------------------------------------
  dse_input_staging u_staging (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_en),
    .in_valid    (cin_valid_q),
    .in_data     (cin_data_q),
    .in_bytes    (cin_bytes_q),
    .in_last     (cin_last_q),
    .taken       (staging_taken),
    .out_valid   (in_valid),
    .out_data    (in_data),
    .out_bytes   (in_bytes),
    .out_last    (in_last),
    .out_ready   (in_ready),
    .hold        (input_hold),
    .empty       (staging_empty)
  );

  // -------------------------------------------------------------------------
  // Decoder
  // -------------------------------------------------------------------------
  dse_huffman_decoder u_decoder (
    .clk             (clk),
    .rst_n           (reset_n),
    .stream_start    (decoder_start),
    .restore_valid   (restore_valid),
    .restore_index   (restore_index),
    .restore_data    (page_wr_data_q),
    .restore_done    (restore_done),
    .save_index      (save_index),
    .save_data       (save_data),
    .decoder_idle    (decoder_idle),
    .stream_status   (stream_status),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_last         (in_last),
    .in_ready        (in_ready),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_literal   (token_literal),
    .token_length    (token_length),
    .token_distance  (token_distance),
    .token_error     (token_error),
    .token_ready     (token_ready),
    .bist_select     (table_test_select),
    .bist_enable     (table_test_enable),
    .bist_write      (table_test_write),
    .bist_address    (table_test_address),
    .bist_write_data (table_test_data),
    .bist_read_data  (table_test_read)
  );

  // -------------------------------------------------------------------------
  // Copy engine
  // -------------------------------------------------------------------------
  dse_copy_engine u_copy (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_enable      (scan_en),
    .token_valid      (token_valid),
    .token_kind       (token_kind),
    .token_literal    (token_literal),
    .token_length     (token_length),
    .token_distance   (token_distance),
    .token_error      (token_error),
    .token_ready      (token_ready),
    .pointer_load     (pointer_load),
    .pointer_value    (pointer_value),
    .reload_start     (reload_start),
    .evict_active     (evict_active),
    .evict_limit      (evict_limit),
    .pointer          (pointer),
    .busy             (copy_busy),
    .idle             (copy_idle),
    .page_read        (window_read),
    .page_read_pair   (window_read_pair),
    .page_read_row    (window_read_row),
    .page_write       (window_write),
    .page_write_pair  (window_write_pair),
    .page_write_row   (window_write_row),
    .page_write_data  (page_wr_data_q),
    .page_read_data   (window_read_data),
    .out_valid        (byte_valid),
    .out_kind         (byte_kind),
    .out_value        (byte_value),
    .out_ready        (byte_ready),
    .mbist_select     (window_test_select),
    .mbist_enable     (window_test_enable),
    .mbist_write      (window_test_write),
    .mbist_address    (window_test_address),
    .mbist_write_data (window_test_data),
    .mbist_read_data  (window_test_read)
  );

  // -------------------------------------------------------------------------
  // Scanner
  // -------------------------------------------------------------------------
  dse_scanner u_scanner (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_enable      (scan_en),
    .in_valid         (byte_valid),
    .in_kind          (byte_kind),
    .in_value         (byte_value),
    .in_ready         (byte_ready),
    .keep_rows        (copy_busy),
    .hold             (scan_hold),
    .rule_write       (rule_write),
    .rule_index       (rule_index),
    .rule_data        (page_wr_data_q),
    .state_load       (state_load),
    .state_value      (state_value),
    .offset_load      (offset_load),
    .offset_value     (offset_value),
    .state            (state),
    .offset           (offset),
    .idle             (scanner_idle),
    .flow             (flow),
    .match_credit     (match_credit_q),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .mbist_select     (transition_test_select),
    .mbist_enable     (transition_test_enable),
    .mbist_write      (transition_test_write),
    .mbist_address    (transition_test_address),
    .mbist_write_data (transition_test_data),
    .mbist_read_data  (transition_test_read)
  );

  // -------------------------------------------------------------------------
  // Page port
  // -------------------------------------------------------------------------
  dse_page_port u_page (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_enable       (scan_en),
    .cmd_valid         (page_cmd_valid_q),
    .cmd_op            (page_cmd_op_q),
    .cmd_flow          (page_cmd_flow_q),
    .cmd_evict         (page_cmd_evict_q),
    .write_valid       (page_wr_valid_q),
    .write_index       (page_wr_index_q),
    .write_data        (page_wr_data_q),
    .read_valid        (page_rd_valid_q),
    .read_index        (page_rd_index_q),
    .rule_generation   (cfg_rule_gen_q),
    .read_data_valid   (page_read_valid),
    .read_data         (page_read_data),
    .flow              (flow),
    .stream_status     (stream_status),
    .rules_clear       (rules_clear),
    .rules_set         (rules_set),
    .busy              (page_busy),
    .input_hold        (input_hold),
    .decoder_start     (decoder_start),
    .restore_valid     (restore_valid),
    .restore_index     (restore_index),
    .restore_done      (restore_done),
    .save_index        (save_index),
    .save_data         (save_data),
    .pointer_load      (pointer_load),
    .pointer_value     (pointer_value),
    .reload_start      (reload_start),
    .evict_active      (evict_active),
    .evict_limit       (evict_limit),
    .window_read       (window_read),
    .window_read_pair  (window_read_pair),
    .window_read_row   (window_read_row),
    .window_write      (window_write),
    .window_write_pair (window_write_pair),
    .window_write_row  (window_write_row),
    .window_read_data  (window_read_data),
    .pointer           (pointer),
    .rule_write        (rule_write),
    .rule_index        (rule_index),
    .scan_hold         (scan_hold),
    .state_load        (state_load),
    .state_value       (state_value),
    .offset_load       (offset_load),
    .offset_value      (offset_value),
    .state             (state),
    .offset            (offset)
  );

  // -------------------------------------------------------------------------
  // Memory test
  // -------------------------------------------------------------------------
  dse_lane_bist u_bist (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .bist_start            (bist_start_q),
    .bist_done             (test_done),
    .bist_fail             (test_fail),
    .window_select         (window_test_select),
    .window_enable         (window_test_enable),
    .window_write          (window_test_write),
    .window_address        (window_test_address),
    .window_write_data     (window_test_data),
    .window_read_data      (window_test_read),
    .transition_select     (transition_test_select),
    .transition_enable     (transition_test_enable),
    .transition_write      (transition_test_write),
    .transition_address    (transition_test_address),
    .transition_write_data (transition_test_data),
    .transition_read_data  (transition_test_read),
    .table_select          (table_test_select),
    .table_enable          (table_test_enable),
    .table_write           (table_test_write),
    .table_address         (table_test_address),
    .table_write_data      (table_test_data),
    .table_read_data       (table_test_read)
  );

  // -------------------------------------------------------------------------
  // Idle
  // -------------------------------------------------------------------------
  // The decoder's idle output already counts a beat it takes in that cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_idle_q <= 1'b0;
    end else begin
      status_idle_q <= staging_empty && !cin_valid_q && !page_busy && decoder_idle
                       && !token_valid && copy_idle && scanner_idle;
    end
  end

  // -------------------------------------------------------------------------
  // Output pin registers
  // -------------------------------------------------------------------------
  // Every output leaves from a register of its own, so that the register can
  // stand at the pin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cin_credit_q         <= 1'b0;
      page_rd_data_valid_q <= 1'b0;
      match_valid_q        <= 1'b0;
      status_rules_valid_q <= 1'b0;
      status_stream_q      <= STREAM_NONE;
      bist_done_q          <= 1'b0;
      bist_fail_q          <= '0;
    end else begin
      cin_credit_q         <= staging_taken;
      page_rd_data_valid_q <= page_read_valid;
      match_valid_q        <= report_valid;
      status_stream_q      <= stream_status;
      bist_done_q          <= test_done;
      bist_fail_q          <= test_fail;

      if (rules_clear) begin
        status_rules_valid_q <= 1'b0;
      end else if (rules_set) begin
        status_rules_valid_q <= 1'b1;
      end
    end
  end

  // The wide registers load only with their valid, and once in reset
  dse_clock_gate u_page_rd_gate (
    .clk         (clk),
    .enable      (page_read_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (page_rd_clk)
  );

  always_ff @(posedge page_rd_clk) begin
    if (!reset_n) begin
      page_rd_data_q <= '0;
    end else begin
      page_rd_data_q <= page_read_data;
    end
  end

  dse_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (report_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (!reset_n) begin
      match_data_q <= '0;
    end else begin
      match_data_q <= report_data;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign cin_credit         = cin_credit_q;
  assign page_rd_data_valid = page_rd_data_valid_q;
  assign page_rd_data       = page_rd_data_q;
  assign match_valid        = match_valid_q;
  assign match_data         = match_data_q;
  assign status_idle        = status_idle_q;
  assign status_rules_valid = status_rules_valid_q;
  assign status_stream      = status_stream_q;
  assign bist_done          = bist_done_q;
  assign bist_fail          = bist_fail_q;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
