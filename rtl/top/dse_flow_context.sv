// ---------------------------------------------------------------------------
// dse_flow_context.sv  Flow records in the two context macros
// ---------------------------------------------------------------------------
module dse_flow_context
  import dse_pkg::*;
(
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

  // Stale states, for the pager
  input  logic          stale_walk_start,
  output logic          stale_walk_busy,
  input  logic          stale_read_valid,
  input  logic [10:0]   stale_read_flow,
  output logic          stale_read_grant,
  output logic          stale_read_data,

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
  // Constants
  // -------------------------------------------------------------------------
  // Record bit 42 marks an open flow whose page was written before the
  // last wrap of the rule generation
  localparam int STALE_BIT = 42;

  // Steps of the stale walk
  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] WALK_READ  = 2'd1;
  localparam logic [1:0] WALK_CHECK = 2'd2;
  localparam logic [1:0] WALK_MARK  = 2'd3;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  logic          clearing_q;
  logic [10:0]   walk_address_q;
  logic          ready_q;
  logic [1:0]    walk_step_q;
  logic          walk_access;
  logic          walk_hit;
  logic          walk_last;

  logic          macro_enable;
  logic          macro_write;
  logic [10:0]   macro_address;
  logic [77:0]   macro_write_data;
  logic [77:0]   macro_read_data;

  // -------------------------------------------------------------------------
  // Record walks
  // -------------------------------------------------------------------------
  // The clear after reset writes every record, one a cycle. The stale walk
  // runs when the rule generation wraps: it reads every record and marks
  // the open ones, so that no page written under an earlier use of a
  // generation continues under its next use. It takes the macros only in
  // cycles that no other access wants, and reads a record again when the
  // dispatcher writes it between the read and the mark. The two walks
  // share the address counter.
  assign walk_access = ((walk_step_q == WALK_READ) || (walk_step_q == WALK_MARK))
                       && !lookup_valid && !write_valid && !stale_read_valid;
  assign walk_hit    = write_grant && (write_flow == walk_address_q);
  assign walk_last   = walk_address_q == 11'h7FF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      ready_q    <= 1'b0;
    end else if (clearing_q && walk_last) begin
      clearing_q <= 1'b0;
      ready_q    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_step_q    <= WALK_IDLE;
      walk_address_q <= '0;
    end else if (clearing_q) begin
      walk_address_q <= walk_address_q + 11'd1;
    end else begin
      case (walk_step_q)
        WALK_IDLE: begin
          if (stale_walk_start) begin
            walk_step_q <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (walk_access) begin
            walk_step_q <= WALK_CHECK;
          end
        end
        WALK_CHECK: begin
          if (walk_hit) begin
            walk_step_q <= WALK_READ;
          end else if (macro_read_data[1:0] == STREAM_OPEN) begin
            walk_step_q <= WALK_MARK;
          end else begin
            walk_step_q    <= walk_last ? WALK_IDLE : WALK_READ;
            walk_address_q <= walk_address_q + 11'd1;
          end
        end
        default: begin
          if (walk_hit) begin
            walk_step_q <= WALK_READ;
          end else if (walk_access) begin
            walk_step_q    <= walk_last ? WALK_IDLE : WALK_READ;
            walk_address_q <= walk_address_q + 11'd1;
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Access arbitration
  // -------------------------------------------------------------------------
  // A lookup always wins: writes wait for a cycle without one, the pager's
  // reads for a cycle without either, and the walk for a free cycle.
  assign write_grant      = ready_q && write_valid && !lookup_valid;
  assign stale_read_grant = ready_q && stale_read_valid && !lookup_valid && !write_valid;

  always_comb begin
    macro_enable     = clearing_q || walk_access;
    macro_write      = clearing_q || (walk_step_q == WALK_MARK);
    macro_address    = walk_address_q;
    macro_write_data = '0;
    if (walk_step_q == WALK_MARK) begin
      macro_write_data[STALE_BIT] = 1'b1;
      macro_write_data[1:0]       = STREAM_OPEN;
    end
    if (ready_q && (lookup_valid || write_valid || stale_read_valid)) begin
      macro_enable     = 1'b1;
      macro_write      = write_grant;
      macro_write_data = {36'd0, write_record};
      if (lookup_valid) begin
        macro_address = lookup_flow;
      end else if (write_valid) begin
        macro_address = write_flow;
      end else begin
        macro_address = stale_read_flow;
      end
    end
  end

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
  assign stale_walk_busy       = walk_step_q != WALK_IDLE;
  assign stale_read_data       = macro_read_data[STALE_BIT];
  assign record_low_read_data  = macro_read_data[38:0];
  assign record_high_read_data = macro_read_data[77:39];

endmodule
