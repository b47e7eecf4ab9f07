// ---------------------------------------------------------------------------
// tb_tap_bist.sv  TAP, TRST and memory BIST over macro models
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_tap_bist;

  localparam int CLK_HALF = 444;
  localparam int TCK_HALF = 20_000;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n = 1'b1;
  logic          trst_n = 1'b1;
  logic          core_rst_n;
  logic          tap_rst_n;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          bist_run;
  logic          bist_done;
  logic          bist_fail_any;
  logic [59:0]   bist_fail;
  logic [3:0]    lane_bist_start;
  logic [3:0]    lane_bist_done;
  logic [55:0]   lane_bist_fail;
  logic          context_select;
  logic          context_enable;
  logic          context_write;
  logic [10:0]   context_address;
  logic [38:0]   context_write_data;
  logic [77:0]   context_read_data;
  logic          staging_select;
  logic          staging_enable;
  logic          staging_write;
  logic [7:0]    staging_address;
  logic [255:0]  staging_write_data;
  logic [511:0]  staging_read_data;
  logic [77:0]   context_stuck_mask = '0;
  logic [511:0]  staging_stuck_mask = '0;

  dse_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_rst_n)
  );

  dse_reset_sync u_tap_reset (
    .clk         (tck),
    .reset_n_in  (trst_n),
    .test_mode   (1'b0),
    .reset_n_out (tap_rst_n)
  );

  dse_tap u_tap (
    .tck           (tck),
    .tap_rst_n     (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail_any (bist_fail_any),
    .bist_fail     (bist_fail)
  );

  dse_bist_ctrl u_bist (
    .tck                     (tck),
    .bist_run                (bist_run),
    .bist_done               (bist_done),
    .bist_fail_any           (bist_fail_any),
    .bist_fail               (bist_fail),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .lane_bist_start         (lane_bist_start),
    .lane_bist_done          (lane_bist_done),
    .lane_bist_fail          (lane_bist_fail),
    .context_test_select     (context_select),
    .context_test_enable     (context_enable),
    .context_test_write      (context_write),
    .context_test_address    (context_address),
    .context_test_write_data (context_write_data),
    .context_read_data       (context_read_data & ~context_stuck_mask),
    .staging_test_select     (staging_select),
    .staging_test_enable     (staging_enable),
    .staging_test_write      (staging_write),
    .staging_test_address    (staging_address),
    .staging_test_write_data (staging_write_data),
    .staging_read_data       (staging_read_data & ~staging_stuck_mask)
  );

  // Top macros behind their wrappers, functional ports idle
  for (genvar index = 0; index < 2; index++) begin : g_macros
    dse_sram_2048x39 u_context (
      .clk             (clk),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (11'd0),
      .write_data      (39'd0),
      .read_data       (context_read_data[39*index +: 39]),
      .test_select     (context_select),
      .test_enable     (context_enable),
      .test_write      (context_write),
      .test_address    (context_address),
      .test_write_data (context_write_data)
    );

    dse_sram_256x256 u_staging (
      .clk             (clk),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (8'd0),
      .write_data      (256'd0),
      .read_data       (staging_read_data[256*index +: 256]),
      .test_select     (staging_select),
      .test_enable     (staging_enable),
      .test_write      (staging_write),
      .test_address    (staging_address),
      .test_write_data (staging_write_data)
    );
  end

  always #(CLK_HALF) clk = ~clk;

  // -------------------------------------------------------------------------
  // Lane BIST models: done a while after a rising start, cleared by a low one
  // -------------------------------------------------------------------------
  logic [55:0] lane_fail_inject = '0;
  int          lane_cycles [4] = '{3000, 3400, 2600, 3800};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lanes
    logic start_q = 1'b0;
    int   count = 0;
    always @(posedge clk) begin
      start_q <= lane_bist_start[lane];
      if (!start_q) begin
        count                           <= 0;
        lane_bist_done[lane]            <= 1'b0;
        lane_bist_fail[14*lane +: 14]   <= '0;
      end else if (count < lane_cycles[lane]) begin
        count <= count + 1;
      end else begin
        lane_bist_done[lane]          <= 1'b1;
        lane_bist_fail[14*lane +: 14] <= lane_fail_inject[14*lane +: 14];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Reference TAP state machine, IEEE 1149.1 figure 6-1
  // -------------------------------------------------------------------------
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } reference_t;

  // Codes of the design's states in the order above
  int unsigned design_code [16] = '{15, 12, 7, 6, 2, 1, 3, 0, 5, 4, 14, 10, 9, 11, 8, 13};
  reference_t  reference = TLR;

  function automatic reference_t reference_next(input reference_t state, input bit mode);
    case (state)
      TLR:     return mode ? TLR    : RTI;
      RTI:     return mode ? SEL_DR : RTI;
      SEL_DR:  return mode ? SEL_IR : CAP_DR;
      CAP_DR:  return mode ? EX1_DR : SH_DR;
      SH_DR:   return mode ? EX1_DR : SH_DR;
      EX1_DR:  return mode ? UPD_DR : PAU_DR;
      PAU_DR:  return mode ? EX2_DR : PAU_DR;
      EX2_DR:  return mode ? UPD_DR : SH_DR;
      UPD_DR:  return mode ? SEL_DR : RTI;
      SEL_IR:  return mode ? TLR    : CAP_IR;
      CAP_IR:  return mode ? EX1_IR : SH_IR;
      SH_IR:   return mode ? EX1_IR : SH_IR;
      EX1_IR:  return mode ? UPD_IR : PAU_IR;
      PAU_IR:  return mode ? EX2_IR : PAU_IR;
      EX2_IR:  return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // TAP driver; tck is driven here so that it can be stopped
  // -------------------------------------------------------------------------
  task automatic tck_cycle(input bit mode, input bit data, output bit data_out);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    data_out = tdo;
    tck = 1'b1;
    if (tap_rst_n) begin
      reference = reference_next(reference, mode);
    end
    #(TCK_HALF);
    tck = 1'b0;
    check(int'(u_tap.state_q) == design_code[reference],
          $sformatf("TAP state %0d, expected %s", u_tap.state_q, reference.name()));
  endtask

  task automatic tck_idle(input int count);
    bit unused;
    repeat (count) tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
  endtask

  // With pause_at >= 0 the shift passes Pause-DR once before that bit
  task automatic shift_dr(input logic [63:0] data, input int length,
                          output logic [63:0] captured, input int pause_at = -1);
    bit bit_out;
    captured = '0;
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    for (int index = 0; index < length; index++) begin
      if (index == pause_at) begin
        tck_cycle(1'b1, data[index], bit_out);
        captured[index] = bit_out;
        tck_cycle(1'b0, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
      end else begin
        tck_cycle(index == length - 1, data[index], bit_out);
        captured[index] = bit_out;
      end
    end
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic read_status(output logic [63:0] status);
    logic [3:0] unused;
    shift_ir(IR_MBIST_STAT, unused);
    shift_dr('0, 62, status);
  endtask

  task automatic set_run(input bit run);
    logic [3:0]  unused_ir;
    logic [63:0] unused_dr;
    shift_ir(IR_MBIST_CTRL, unused_ir);
    shift_dr({63'd0, run}, 2, unused_dr);
  endtask

  task automatic run_to_done(output logic [63:0] status);
    int polls;
    polls = 0;
    set_run(1'b1);
    do begin
      tck_idle(200);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 50);
    check(status[0], "BIST never finished");
  endtask

  task automatic trst_pulse();
    #(TCK_HALF / 3);
    trst_n = 1'b0;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    reference = TLR;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    logic [3:0]  ir_captured;
    logic [63:0] dr_captured;
    logic [63:0] status;
    logic [59:0] expected_fail;
    bit          unused;
    int          stop_cycles;
    int          stop_cycles_max;

    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #(100 * CLK_HALF);
    rst_n = 1'b1;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    tck_idle(3);
    check(u_tap.state_q == 4'hC, "not in Run-Test/Idle after reset");

    // IDCODE from reset, with a pause in the shift
    shift_dr('0, 32, dr_captured);
    check(dr_captured[31:0] == 32'h1D5E_0001, $sformatf("IDCODE 0x%08x", dr_captured[31:0]));
    shift_dr('0, 32, dr_captured, 13);
    check(dr_captured[31:0] == 32'h1D5E_0001, $sformatf("IDCODE with pause 0x%08x", dr_captured[31:0]));

    // Instruction capture and BYPASS
    shift_ir(IR_BYPASS, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR capture %b", ir_captured));
    shift_dr(64'hA5, 9, dr_captured);
    check(dr_captured[8:0] == 9'h14A, $sformatf("BYPASS gave 0x%03x", dr_captured[8:0]));
    shift_ir(4'b0110, ir_captured);
    shift_dr(64'h3C, 9, dr_captured);
    check(dr_captured[8:0] == 9'h078, $sformatf("unused instruction gave 0x%03x", dr_captured[8:0]));
    shift_ir(IR_IDCODE, ir_captured);
    shift_dr('0, 32, dr_captured);
    check(dr_captured[31:0] == 32'h1D5E_0001, "IDCODE after loading it");

    // Random walk against the reference state machine, then TMS reset
    for (int index = 0; index < 2000; index++) begin
      tck_cycle(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), unused);
    end
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    check(u_tap.state_q == 4'hF, "five TMS ones did not reach Test-Logic-Reset");
    tck_cycle(1'b0, 1'b0, unused);
    shift_dr('0, 32, dr_captured);
    check(dr_captured[31:0] == 32'h1D5E_0001, "IDCODE after TMS reset");

    // TRST with tck stopped, in Shift-DR with MBIST_STAT and RUN set
    set_run(1'b1);
    shift_ir(IR_MBIST_CTRL, ir_captured);
    shift_dr(64'h1, 2, dr_captured);
    check(dr_captured[1:0] == 2'b01, $sformatf("MBIST_CTRL read %b", dr_captured[1:0]));
    shift_ir(IR_MBIST_STAT, ir_captured);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    check(u_tap.state_q == 4'h2 && bist_run, "not shifting MBIST_STAT with RUN set");
    #(5 * TCK_HALF);
    trst_n = 1'b0;
    #(TCK_HALF);
    check(u_tap.state_q == 4'hF, "TRST without tck left the TAP state");
    check(u_tap.ir_q == IR_IDCODE, "TRST without tck left the instruction");
    check(!bist_run, "TRST without tck left RUN set");
    trst_n = 1'b1;
    reference = TLR;
    #(5 * TCK_HALF);
    check(u_tap.state_q == 4'hF && !bist_run, "state changed after TRST without tck");
    tck_idle(3);

    // A clean BIST run
    run_to_done(status);
    check(status[1] == 1'b0 && status[61:2] == '0, $sformatf("clean run failed: 0x%016x", status));

    // RUN cleared stops and clears the engines
    set_run(1'b0);
    tck_idle(4);
    read_status(status);
    check(status[0] == 1'b0, "DONE still set after RUN cleared");

    // Faults in one context macro, one staging buffer and one lane macro
    context_stuck_mask[39 + 17]  = 1'b1;
    staging_stuck_mask[200]      = 1'b1;
    lane_fail_inject[14*2 + 5]   = 1'b1;
    lane_fail_inject[14*0 + 13]  = 1'b1;
    expected_fail                = '0;
    expected_fail[57]            = 1'b1;
    expected_fail[58]            = 1'b1;
    expected_fail[33]            = 1'b1;
    expected_fail[13]            = 1'b1;
    run_to_done(status);
    check(status[1] == 1'b1, "FAIL not set");
    check(status[61:2] == expected_fail,
          $sformatf("fail bits 0x%015x, expected 0x%015x", status[61:2], expected_fail));
    set_run(1'b0);
    context_stuck_mask = '0;
    staging_stuck_mask = '0;
    lane_fail_inject   = '0;

    // TRST in the middle of a run stops every engine within 4 clk cycles
    stop_cycles_max = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set_run(1'b1);
      #(($urandom_range(100, 2400)) * 2 * CLK_HALF + $urandom_range(0, 2 * CLK_HALF));
      check(context_select && staging_select && lane_bist_start == 4'hF, "run not under way");
      trst_n = 1'b0;
      stop_cycles = 0;
      while (context_select || staging_select || lane_bist_start != 4'h0) begin
        @(posedge clk);
        #1;
        stop_cycles++;
        if (stop_cycles > 20) begin
          break;
        end
      end
      check(stop_cycles <= 4, $sformatf("BIST stopped %0d clk cycles after TRST", stop_cycles));
      stop_cycles_max = (stop_cycles > stop_cycles_max) ? stop_cycles : stop_cycles_max;
      #(2 * TCK_HALF);
      trst_n = 1'b1;
      reference = TLR;
      tck_idle(3);
    end

    $display("TRST stopped the top engines and lane starts within %0d clk cycles", stop_cycles_max);

    // A run after a core reset in the middle of one
    set_run(1'b1);
    tck_idle(50);
    rst_n = 1'b0;
    #(64 * CLK_HALF);
    rst_n = 1'b1;
    tck_idle(700);
    read_status(status);
    check(status[0] == 1'b1 && status[1] == 1'b0, "run after a core reset did not finish clean");
    set_run(1'b0);

    if (errors == 0) begin
      $display("PASS tb_tap_bist");
    end else begin
      $fatal(1, "FAIL tb_tap_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
