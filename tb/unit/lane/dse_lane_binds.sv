// ---------------------------------------------------------------------------
// dse_lane_binds.sv  Binds the assertion checkers into the lane units
// ---------------------------------------------------------------------------

// Input staging
bind dse_input_staging dse_input_staging_checks #(
  .CIN_DEPTH   (CIN_DEPTH),
  .COUNT_WIDTH (COUNT_WIDTH)
) u_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .count_q  (count_q)
);

// Bit aligner
bind dse_bit_aligner dse_bit_aligner_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .clear      (clear),
  .flush      (flush),
  .hold       (hold),
  .count_next (count_next)
);

// Huffman decoder
bind dse_huffman_decoder dse_huffman_decoder_checks #(
  .QUEUE_DEPTH (QUEUE_DEPTH)
) u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .stream_start  (stream_start),
  .restore_valid (restore_valid),
  .restoring     (restoring),
  .decoder_idle  (decoder_idle),
  .in_valid      (in_valid),
  .in_data       (in_data),
  .in_bytes      (in_bytes),
  .in_last       (in_last),
  .in_ready      (in_ready),
  .late_valid    (late_valid),
  .match_valid   (match_valid),
  .push          (push),
  .queue_pop     (queue_pop),
  .queue_used    (queue_used)
);

// Copy engine
bind dse_copy_engine dse_copy_engine_checks u_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .read_complete_q (read_complete_q),
  .pending_q       (pending_q),
  .full_write      (full_write)
);
