// ---------------------------------------------------------------------------
// dse_flow_context.sv  Flow records in the two context macros
// ---------------------------------------------------------------------------
module dse_flow_context (
  input  logic          clk,
  input  logic          rst_n,

  // Record port of the dispatcher
  input  logic          lookup_valid,
  input  logic [10:0]   lookup_flow,
  output logic [41:0]   lookup_record,
  input  logic          write_valid,
  input  logic [10:0]   write_flow,
  input  logic [41:0]   write_record,
  output logic          write_grant,
  output logic          sts_ready,

  // Memory test
  input  logic          record_low_test_select,
  input  logic          record_low_test_enable,
  input  logic          record_low_test_write,
  input  logic [10:0]   record_low_test_address,
  input  logic [38:0]   record_low_test_write_data,
  output logic [38:0]   record_low_read_data,
  input  logic          record_high_test_select,
  input  logic          record_high_test_enable,
  input  logic          record_high_test_write,
  input  logic [10:0]   record_high_test_address,
  input  logic [38:0]   record_high_test_write_data,
  output logic [38:0]   record_high_read_data
);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  logic          clearing_q;
  logic [10:0]   clear_address_q;
  logic          ready_q;

  logic          macro_enable;
  logic          macro_write;
  logic [10:0]   macro_address;
  logic [77:0]   macro_write_data;
  logic [77:0]   macro_read_data;

  // -------------------------------------------------------------------------
  // Record clear after reset
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q      <= 1'b1;
      clear_address_q <= '0;
      ready_q         <= 1'b0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 11'd1;
      if (clear_address_q == 11'h7FF) begin
        clearing_q <= 1'b0;
        ready_q    <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Access arbitration
  // -------------------------------------------------------------------------
  // A lookup always wins: writes wait for a cycle without one.
  assign write_grant = ready_q && write_valid && !lookup_valid;

  assign macro_enable     = clearing_q || (ready_q && (lookup_valid || write_valid));
  assign macro_write      = clearing_q || write_grant;
  assign macro_address    = clearing_q ? clear_address_q
                          : (lookup_valid ? lookup_flow : write_flow);
  assign macro_write_data = clearing_q ? '0 : {36'd0, write_record};

  // -------------------------------------------------------------------------
  // Context macros
  // -------------------------------------------------------------------------
  dse_sram_2048x39 u_record_low (
    .clk             (clk),
    .enable          (macro_enable),
    .write           (macro_write),
    .address         (macro_address),
    .write_data      (macro_write_data[38:0]),
    .read_data       (macro_read_data[38:0]),
    .test_select     (record_low_test_select),
    .test_enable     (record_low_test_enable),
    .test_write      (record_low_test_write),
    .test_address    (record_low_test_address),
    .test_write_data (record_low_test_write_data)
  );

  dse_sram_2048x39 u_record_high (
    .clk             (clk),
    .enable          (macro_enable),
    .write           (macro_write),
    .address         (macro_address),
    .write_data      (macro_write_data[77:39]),
    .read_data       (macro_read_data[77:39]),
    .test_select     (record_high_test_select),
    .test_enable     (record_high_test_enable),
    .test_write      (record_high_test_write),
    .test_address    (record_high_test_address),
    .test_write_data (record_high_test_write_data)
  );

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign lookup_record         = macro_read_data[41:0];
  assign sts_ready             = ready_q;
  assign record_low_read_data  = macro_read_data[38:0];
  assign record_high_read_data = macro_read_data[77:39];

endmodule
