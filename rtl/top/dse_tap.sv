// ---------------------------------------------------------------------------
// dse_tap.sv  IEEE 1149.1 TAP controller and data registers
// ---------------------------------------------------------------------------
module dse_tap (
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Memory BIST
  output logic        bist_run,
  input  logic        bist_done,
  input  logic        bist_fail_any,
  input  logic [59:0] bist_fail
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1D5E_0001;
  localparam int          DR_BITS       = 62;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t          state_q;
  tap_state_t          state_next;
  logic [3:0]          ir_q;
  logic [3:0]          ir_shift_q;
  logic [DR_BITS-1:0]  dr_shift_q;
  logic [DR_BITS-1:0]  dr_capture;
  logic [5:0]          dr_top;
  logic                bist_run_q;

  // -------------------------------------------------------------------------
  // State machine
  // -------------------------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Asynchronous reset is the exception to the synchronous style here:
  // IEEE 1149.1 requires TRST to reset the controller, the instruction and
  // the BIST control without TCK running
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // -------------------------------------------------------------------------
  // Instruction register
  // -------------------------------------------------------------------------
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // -------------------------------------------------------------------------
  // Data registers
  // -------------------------------------------------------------------------
  // One shift register serves every instruction; tdi enters at the top bit
  // of the selected register
  always_comb begin
    dr_capture = '0;
    case (ir_q)
      IR_IDCODE: begin
        dr_top            = 6'd31;
        dr_capture[31:0]  = IDCODE_VALUE;
      end
      IR_MBIST_CTRL: begin
        dr_top            = 6'd1;
        dr_capture[1:0]   = {1'b0, bist_run_q};
      end
      IR_MBIST_STAT: begin
        dr_top            = 6'd61;
        dr_capture        = {bist_fail, bist_fail_any, bist_done};
      end
      default: begin
        dr_top            = 6'd0;
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      for (int bit_index = 0; bit_index < DR_BITS - 1; bit_index++) begin
        dr_shift_q[bit_index] <= (6'(bit_index) == dr_top) ? tdi : dr_shift_q[bit_index + 1];
      end
      dr_shift_q[DR_BITS-1] <= tdi;
    end
  end

  // BIST control, cleared by TRST as above and in Test-Logic-Reset, where
  // IEEE 1149.1 leaves the system logic free of the test logic
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      bist_run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL) begin
      bist_run_q <= dr_shift_q[0];
    end
  end

  assign bist_run = bist_run_q;

  // -------------------------------------------------------------------------
  // Test data out, on the falling edge
  // -------------------------------------------------------------------------
  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_shift_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
