// ---------------------------------------------------------------------------
// tb_power_seq.sv  Sequencer test against a slow regulator model
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_power_seq;

  localparam int CLK_HALF    = 444;
  localparam int CLK_PERIOD  = 2 * CLK_HALF;
  localparam int SWITCH_PS   = 61_000;
  localparam int SWITCH_CLKS = SWITCH_PS / CLK_PERIOD;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        core_rst_n;
  logic        test_mode = 1'b0;
  logic        pwr_req;
  logic        pwr_good = 1'b0;
  logic [1:0]  policy = 2'd0;
  logic [23:0] idle_timeout = 24'd30;
  logic        evt_power_fault;
  logic        dp_activity = 1'b0;
  logic        dp_wake_req = 1'b0;
  logic        dp_lanes_drained;
  logic        sts_rules_valid = 1'b0;
  logic        sts_rule_busy = 1'b0;
  logic        seq_lanes_on;
  logic        seq_power_down_req;
  logic        seq_power_lost;
  logic        seq_rule_load;
  logic [3:0]  lane_idle = 4'hF;
  logic [3:0]  lane_link_active = 4'h0;
  logic [3:0]  lane_clamp_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_clock_enable;

  dse_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  dse_power_seq dut (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .pwr_req            (pwr_req),
    .pwr_good           (pwr_good),
    .ctl_power_policy   (policy),
    .ctl_idle_timeout   (idle_timeout),
    .evt_power_fault    (evt_power_fault),
    .dp_activity        (dp_activity),
    .dp_wake_req        (dp_wake_req),
    .dp_lanes_drained   (dp_lanes_drained),
    .sts_rules_valid    (sts_rules_valid),
    .sts_rule_busy      (sts_rule_busy),
    .seq_lanes_on       (seq_lanes_on),
    .seq_power_down_req (seq_power_down_req),
    .seq_power_lost     (seq_power_lost),
    .seq_rule_load      (seq_rule_load),
    .lane_idle          (lane_idle),
    .lane_link_active   (lane_link_active),
    .lane_clamp_n       (lane_clamp_n),
    .lane_rst_n         (lane_rst_n),
    .lane_clock_enable  (lane_clock_enable)
  );

  always #(CLK_HALF) clk = ~clk;

  // -------------------------------------------------------------------------
  // Regulator model
  // -------------------------------------------------------------------------
  // It finishes every switch it has begun before it follows pwr_req again,
  // and pwr_good stays high until the supply has gone, as a real regulator
  // does over its milliseconds of switching. A fault drops the supply at once.
  typedef enum int {REG_OFF, REG_RAMP_UP, REG_ON, REG_RAMP_DOWN, REG_FAULT} regulator_t;

  regulator_t regulator = REG_OFF;
  bit         fault_request = 0;
  bit         regulator_stuck = 0;
  int         switch_offset_ps = 0;

  always begin
    case (regulator)
      REG_OFF: begin
        wait (pwr_req === 1'b1);
        regulator = REG_RAMP_UP;
      end
      REG_RAMP_UP: begin
        #(SWITCH_PS + switch_offset_ps);
        wait (!regulator_stuck);
        regulator = REG_ON;
        pwr_good  = 1'b1;
      end
      REG_ON: begin
        wait (pwr_req !== 1'b1 || fault_request);
        if (fault_request) begin
          regulator = REG_FAULT;
          pwr_good  = 1'b0;
        end else begin
          regulator = REG_RAMP_DOWN;
        end
      end
      REG_RAMP_DOWN: begin
        #(SWITCH_PS + switch_offset_ps);
        regulator = REG_OFF;
        pwr_good  = 1'b0;
      end
      default: begin
        wait (pwr_req !== 1'b1);
        fault_request = 0;
        regulator     = REG_OFF;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Data path model
  // -------------------------------------------------------------------------
  int  rule_load_count = 0;
  int  rule_timer = 0;
  int  drain_timer = 0;
  bit  resident = 0;

  assign dp_lanes_drained = !resident;

  always @(posedge clk) begin
    if (lane_rst_n != 4'hF) begin
      sts_rules_valid <= 1'b0;
    end
    if (seq_rule_load && core_rst_n) begin
      rule_load_count++;
      rule_timer    <= 40;
      sts_rule_busy <= 1'b1;
    end else if (rule_timer > 1) begin
      rule_timer <= rule_timer - 1;
    end else if (rule_timer == 1) begin
      rule_timer      <= 0;
      sts_rule_busy   <= 1'b0;
      sts_rules_valid <= 1'b1;
    end
    // Evictions take a while after the request
    if (seq_power_down_req && resident) begin
      if (drain_timer == 25) begin
        resident = 0;
      end else begin
        drain_timer <= drain_timer + 1;
      end
    end else begin
      drain_timer <= 0;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int  errors = 0;
  int  cycle = 0;
  int  fault_cycle = -1000;
  int  good_low_edges = 0;
  bit  good_low_seen = 0;
  int  reset_clock_cycles = 0;
  int  lost_pulses = 0;
  int  fault_pulses = 0;
  int  clamp_open_count = 0;
  logic [3:0] clamp_previous = 4'h0;
  logic       pwr_req_previous = 1'b0;
  logic [3:0] rst_previous = 4'h0;
  logic       drained_previous = 1'b0;
  logic       power_down_previous = 1'b0;
  logic       lanes_ready;

  // Power-up is complete once the rule load after it has finished
  always_comb begin
    lanes_ready = seq_lanes_on && sts_rules_valid && !sts_rule_busy;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR %0t (cycle %0d): %s", $time, cycle, message);
      end
    end
  endtask

  // Invariants, sampled at every clock edge outside test mode
  always @(posedge clk) begin
    cycle++;
    if (seq_power_lost && core_rst_n) begin
      lost_pulses++;
    end
    if (evt_power_fault && core_rst_n) begin
      fault_pulses++;
    end
    if (!test_mode && core_rst_n) begin
      // pwr_req rises only after power good was seen low
      if (pwr_req && !pwr_req_previous) begin
        check(good_low_seen, "pwr_req rose before pwr_good was seen low");
        good_low_seen = 0;
      end
      // Clamps open only on a stable supply with the lane reset released
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_clamp_n[lane]) begin
          check(lane_rst_n[lane], "clamp open with lane reset asserted");
          check(regulator == REG_ON, $sformatf("clamp open while the regulator is in state %0d", regulator));
          check(pwr_req, "clamp open with pwr_req low");
        end
        if (lane_rst_n[lane] && !rst_previous[lane]) begin
          check(reset_clock_cycles >= 16,
                $sformatf("lane reset released after %0d clocked cycles", reset_clock_cycles));
        end
        if (!lane_clamp_n[lane] && clamp_previous[lane] && cycle - fault_cycle > 4) begin
          check(drained_previous, "clamp closed before the lanes drained");
        end
      end
      if (!pwr_req && pwr_req_previous) begin
        check(lane_clamp_n == 4'h0 && lane_rst_n == 4'h0 && lane_clock_enable == 4'h0,
              "pwr_req fell before clamps, resets and clocks");
      end
      // The sequencer sees a fall of pwr_good only through its synchronizer
      if (seq_lanes_on && pwr_good) begin
        check(lane_clamp_n == 4'hF, "lanes on with clamps closed");
      end
      if (seq_rule_load) begin
        check(seq_lanes_on && lane_clamp_n == 4'hF, "rule load before the lanes are on");
      end
      if (seq_power_down_req && !seq_lanes_on && lane_clamp_n != 4'h0) begin
        check(0, "clamps open while powering down");
      end
      // The power-down request holds until the lanes are off or back on
      if (!seq_power_down_req && power_down_previous && !seq_lanes_on) begin
        check(good_low_seen, "power-down request dropped before pwr_good was seen low");
      end
    end
    // A fault clamps at once
    if (!test_mode && regulator == REG_FAULT) begin
      check(lane_clamp_n == 4'h0, "clamps still open after a power fault");
    end
    // Power good seen low through two edges
    if (!pwr_good) begin
      good_low_edges++;
      if (good_low_edges >= 2) begin
        good_low_seen = 1;
      end
    end else begin
      good_low_edges = 0;
    end
    // Clocked reset cycles since power-up began
    if (pwr_req && !pwr_req_previous) begin
      reset_clock_cycles = 0;
    end else if (lane_clock_enable[0] && !lane_rst_n[0]) begin
      reset_clock_cycles++;
    end
    if (lane_clamp_n[0] && !clamp_previous[0]) begin
      clamp_open_count++;
    end
    clamp_previous   = lane_clamp_n;
    pwr_req_previous = pwr_req;
    rst_previous     = lane_rst_n;
    drained_previous = dp_lanes_drained;
    power_down_previous = seq_power_down_req;
  end

  // -------------------------------------------------------------------------
  // Tasks
  // -------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_for(input string what, input int limit, const ref logic signal, input logic value);
    int waited;
    waited = 0;
    while (signal !== value) begin
      @(posedge clk);
      #1;
      waited++;
      if (waited > limit) begin
        check(0, $sformatf("timed out waiting for %s", what));
        return;
      end
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // Lanes take traffic, so their pages are resident
  task automatic traffic(input int length);
    resident = 1;
    for (int index = 0; index < length; index++) begin
      dp_activity      = 1'b1;
      lane_link_active = 4'hF;
      lane_idle        = 4'h0;
      cycles(1);
    end
    dp_activity      = 1'b0;
    lane_link_active = 4'h0;
    lane_idle        = 4'hF;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  int unsigned seed;

  initial begin
    int rule_loads_before;
    int lost_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    rst_n = 1'b0;
    cycles(32);
    rst_n = 1'b1;

    // Power-up under the always-on policy
    wait_for("power-up after reset", 400, lanes_ready, 1'b1);
    check(rule_load_count == 1, "one rule load after power-up");

    // Core reset with the lanes powered, then power-up again
    $display("%0t cycle %0d: Core reset with the lanes powered, then power-up again", $time, cycle);
    traffic(10);
    rst_n = 1'b0;
    cycles(3);
    check(lane_clock_enable == 4'hF, "lane clocks stopped during core reset");
    check(lane_rst_n == 4'h0 && lane_clamp_n == 4'h0 && !pwr_req, "outputs during core reset");
    cycles(29);
    rst_n = 1'b1;
    resident = 0;
    cycles(3);
    check(!pwr_req, "pwr_req high right after core reset with pwr_good high");
    wait_for("power-up after core reset", 600, lanes_ready, 1'b1);

    // Automatic policy: idle timeout, then a wake
    $display("%0t cycle %0d: Automatic policy: idle timeout, then a wake", $time, cycle);
    policy = 2'd2;
    traffic(20);
    wait_for("idle power-down request", 200, seq_power_down_req, 1'b1);
    wait_for("off after idle", 600, pwr_req, 1'b0);
    wait_for("pwr_good low", 600, pwr_good, 1'b0);
    cycles(10);
    check(!pwr_req, "woke without a request");
    dp_wake_req = 1'b1;
    wait_for("wake", 600, lanes_ready, 1'b1);
    dp_wake_req = 1'b0;

    // A wake in each cycle of the power-down and of the regulator's switch
    $display("%0t cycle %0d: A wake in each cycle of the power-down and of the regulator's switch", $time, cycle);
    for (int offset = 0; offset < SWITCH_CLKS + 60; offset++) begin
      switch_offset_ps = $urandom_range(0, CLK_PERIOD);
      traffic(5);
      wait_for("power-down request", 200, seq_power_down_req, 1'b1);
      cycles(offset);
      dp_wake_req = 1'b1;
      wait_for("lanes on after quick wake", 1000, lanes_ready, 1'b1);
      dp_wake_req = 1'b0;
    end

    // Core reset in each cycle of a power-up
    $display("%0t cycle %0d: Core reset in each cycle of a power-up", $time, cycle);
    policy = 2'd0;
    for (int offset = 0; offset < SWITCH_CLKS + 40; offset += 3) begin
      policy = 2'd1;
      wait_for("off", 600, pwr_req, 1'b0);
      wait_for("pwr_good low", 600, pwr_good, 1'b0);
      cycles(4);
      policy = 2'd0;
      wait_for("power-up start", 100, pwr_req, 1'b1);
      cycles(offset);
      core_reset(32);
      wait_for("lanes on after core reset", 1000, lanes_ready, 1'b1);
    end

    // Loss of VDD_LANE while on
    $display("%0t cycle %0d: Loss of VDD_LANE while on", $time, cycle);
    traffic(5);
    lost_before = lost_pulses;
    @(posedge clk);
    #(CLK_HALF / 2);
    fault_cycle   = cycle;
    fault_request = 1;
    #1;
    check(!pwr_good && lane_clamp_n == 4'h0, "clamps open 1 ps after pwr_good fell");
    cycles(8);
    check(lane_clamp_n == 4'h0, "clamps open after the loss");
    check(!seq_lanes_on, "seq_lanes_on after the loss");
    check(lost_pulses == lost_before + 1, $sformatf("%0d seq_power_lost pulses", lost_pulses - lost_before));
    check(fault_pulses == lost_pulses, "evt_power_fault pulses differ from seq_power_lost");
    resident = 0;
    wait_for("lanes on after the loss", 1000, lanes_ready, 1'b1);

    // Always off, and a regulator that never answers
    $display("%0t cycle %0d: Always off, and a regulator that never answers", $time, cycle);
    policy = 2'd1;
    wait_for("off by policy", 600, pwr_req, 1'b0);
    wait_for("pwr_good low", 600, pwr_good, 1'b0);
    regulator_stuck = 1;
    policy = 2'd0;
    wait_for("power-up start", 100, pwr_req, 1'b1);
    cycles(100);
    check(!seq_lanes_on && lane_clamp_n == 4'h0, "lanes on without pwr_good");
    policy = 2'd1;
    wait_for("abandoned power-up", 100, pwr_req, 1'b0);
    // The regulator finishes its switch late, then follows pwr_req down
    cycles(20);
    regulator_stuck = 0;
    wait_for("late pwr_good", 100, pwr_good, 1'b1);
    policy = 2'd0;
    wait_for("lanes on after an abandoned power-up", 1000, lanes_ready, 1'b1);

    // Idle clock gating of single lanes
    $display("%0t cycle %0d: Idle clock gating of single lanes", $time, cycle);
    traffic(3);
    cycles(20);
    check(lane_clock_enable == 4'h0, "idle lane clocks still running");
    @(posedge clk);
    #1;
    lane_link_active = 4'b0100;
    @(posedge clk);
    #1;
    lane_link_active = 4'b0000;
    check(lane_clock_enable == 4'b0100, "lane clock not enabled with its link register");
    cycles(14);
    check(lane_clock_enable == 4'b0100, "lane clock hold too short");
    lane_idle = 4'b1101;
    cycles(30);
    check(lane_clock_enable == 4'b0010, "busy lane clock stopped, or idle one running");
    lane_idle = 4'hF;

    // Test mode overrides with the sequencer flops loaded with zeros
    $display("%0t cycle %0d: Test mode overrides with the sequencer flops loaded with zeros", $time, cycle);
    test_mode = 1'b1;
    force dut.pwr_req_q      = 1'b0;
    force dut.clamp_n_q      = 4'h0;
    force dut.lane_rst_n_q   = 4'h0;
    force dut.clock_enable_q = 4'h0;
    cycles(2);
    check(pwr_req && lane_clamp_n == 4'hF && lane_rst_n == 4'hF && lane_clock_enable == 4'hF,
          "test mode does not override the sequencer outputs");
    // A low pwr_good between two clock edges, unseen by the synchronizer
    pwr_good = 1'b0;
    #1;
    check(lane_clamp_n == 4'hF, "test mode does not hold the clamps open with pwr_good low");
    pwr_good = 1'b1;
    test_mode = 1'b0;
    #1;
    check(!pwr_req && lane_clamp_n == 4'h0 && lane_rst_n == 4'h0 && lane_clock_enable == 4'h0,
          "forced flops do not reach the outputs outside test mode");
    release dut.pwr_req_q;
    release dut.clamp_n_q;
    release dut.lane_rst_n_q;
    release dut.clock_enable_q;
    core_reset(32);
    wait_for("lanes on after test mode", 1000, lanes_ready, 1'b1);

    $display("regulator switch %0d clk cycles, %0d clamp openings, %0d rule loads",
             SWITCH_CLKS, clamp_open_count, rule_load_count);
    if (errors == 0) begin
      $display("PASS tb_power_seq");
    end else begin
      $fatal(1, "FAIL tb_power_seq: %0d errors", errors);
    end
    $finish;
  end

endmodule
