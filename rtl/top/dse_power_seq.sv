// ---------------------------------------------------------------------------
// dse_power_seq.sv  Always-on lane power sequencer
// ---------------------------------------------------------------------------
module dse_power_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Regulator
  output logic        pwr_req,
  input  logic        pwr_good,

  // Registers
  input  logic [1:0]  ctl_power_policy,
  input  logic [23:0] ctl_idle_timeout,
  output logic        evt_power_fault,

  // Data path
  input  logic        dp_activity,
  input  logic        dp_wake_req,
  input  logic        dp_lanes_drained,
  input  logic        sts_rules_valid,
  input  logic        sts_rule_busy,
  output logic        seq_lanes_on,
  output logic        seq_power_down_req,
  output logic        seq_power_lost,
  output logic        seq_rule_load,

  // Lanes
  input  logic [3:0]  lane_idle,
  input  logic [3:0]  lane_link_active,
  output logic [3:0]  lane_clamp_n,
  output logic [3:0]  lane_rst_n,
  output logic [3:0]  lane_clock_enable
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int          LANES         = 4;
  localparam logic [4:0]  RESET_CYCLES  = 5'd16;
  localparam logic [4:0]  SETTLE_CYCLES = 5'd4;
  localparam logic [4:0]  GUARD_CYCLES  = 5'd16;
  localparam logic [3:0]  HOLD_CYCLES   = 4'd15;

  typedef enum logic [3:0] {
    S_OFF_WAIT   = 4'd0,
    S_OFF        = 4'd1,
    S_UP_WAIT    = 4'd2,
    S_UP_RESET   = 4'd3,
    S_UP_RELEASE = 4'd4,
    S_UP_OPEN    = 4'd5,
    S_UP_RULES   = 4'd6,
    S_ON         = 4'd7,
    S_DRAIN      = 4'd8,
    S_DOWN_CLAMP = 4'd9,
    S_DOWN_RESET = 4'd10,
    S_DOWN_CLOCK = 4'd11
  } state_t;

  state_t            state_q;
  state_t            state_next;
  logic [4:0]        step_count_q;
  logic              step_done;
  logic              power_good;
  logic              policy_on;
  logic              policy_off;
  logic              policy_auto;
  logic              power_lost;
  logic [23:0]       idle_left_q;
  logic              idle_expired_q;
  logic [3:0]        hold_count_q [LANES];
  logic              clocks_forced;
  logic              clocks_gated;
  logic              pwr_req_q;
  logic [LANES-1:0]  clamp_n_q;
  logic [LANES-1:0]  clamps_open;
  logic [LANES-1:0]  lane_rst_n_q;
  logic [LANES-1:0]  clock_enable_q;

  // -------------------------------------------------------------------------
  // Power good
  // -------------------------------------------------------------------------
  // Without reset, so that after a core reset the state machine sees the
  // regulator's present level rather than a made-up low
  dse_sync u_good_sync (
    .clk      (clk),
    .data_in  (pwr_good),
    .data_out (power_good)
  );

  // -------------------------------------------------------------------------
  // Policy
  // -------------------------------------------------------------------------
  assign policy_off  = (ctl_power_policy == 2'd1);
  assign policy_auto = (ctl_power_policy == 2'd2);
  assign policy_on   = !policy_off && !policy_auto;

  // Idle timer, counting down from the timeout. It may wrap once after zero,
  // which has by then moved the state out of S_ON.
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != S_ON || !policy_auto || dp_activity) begin
      idle_left_q <= ctl_idle_timeout;
    end else begin
      idle_left_q <= idle_left_q - 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_expired_q <= 1'b0;
    end else begin
      idle_expired_q <= policy_auto && state_q == S_ON && !dp_activity && idle_left_q == '0;
    end
  end

  // -------------------------------------------------------------------------
  // State machine
  // -------------------------------------------------------------------------
  assign step_done = (state_q == S_UP_RESET   && step_count_q == RESET_CYCLES - 5'd1)
                  || (state_q == S_DOWN_RESET && step_count_q == RESET_CYCLES - 5'd1)
                  || (state_q == S_UP_RELEASE && step_count_q == SETTLE_CYCLES - 5'd1)
                  || (state_q == S_UP_OPEN    && step_count_q == SETTLE_CYCLES - 5'd1);

  // A fall of power good counts as a loss once the lanes may hold state
  assign power_lost = !power_good
                   && (state_q == S_UP_RESET || state_q == S_UP_RELEASE || state_q == S_UP_OPEN
                    || state_q == S_UP_RULES || state_q == S_ON         || state_q == S_DRAIN);

  always_comb begin
    state_next = state_q;
    if (power_lost) begin
      state_next = S_DOWN_CLAMP;
    end else begin
      case (state_q)
        S_OFF_WAIT: begin
          if (!power_good) begin
            state_next = S_OFF;
          end
        end
        // A late rise of power good while off is not a power-up
        S_OFF: begin
          if (power_good) begin
            state_next = S_OFF_WAIT;
          end else if (policy_on || (policy_auto && dp_wake_req)) begin
            state_next = S_UP_WAIT;
          end
        end
        // Entered with power good seen low, so a high level here is a rise.
        // A rise sooner than any regulator can switch ends a switch begun
        // before a core reset or an abandoned power-up, and the regulator
        // may have seen pwr_req low then, so the handshake starts again.
        S_UP_WAIT: begin
          if (policy_off || (power_good && step_count_q != GUARD_CYCLES)) begin
            state_next = S_OFF_WAIT;
          end else if (power_good) begin
            state_next = S_UP_RESET;
          end
        end
        S_UP_RESET: begin
          if (step_done) begin
            state_next = S_UP_RELEASE;
          end
        end
        S_UP_RELEASE: begin
          if (step_done) begin
            state_next = S_UP_OPEN;
          end
        end
        S_UP_OPEN: begin
          if (step_done) begin
            state_next = S_UP_RULES;
          end
        end
        // The guard lets the load start before its flags are trusted
        S_UP_RULES: begin
          if (step_count_q == GUARD_CYCLES) begin
            if (policy_off) begin
              state_next = S_DRAIN;
            end else if (sts_rules_valid && !sts_rule_busy) begin
              state_next = S_ON;
            end
          end
        end
        S_ON: begin
          if (policy_off || idle_expired_q) begin
            state_next = S_DRAIN;
          end
        end
        // The guard covers requests already on their way to the lanes
        S_DRAIN: begin
          if (policy_on) begin
            state_next = S_ON;
          end else if (step_count_q == GUARD_CYCLES && dp_lanes_drained) begin
            state_next = S_DOWN_CLAMP;
          end
        end
        S_DOWN_CLAMP: begin
          state_next = S_DOWN_RESET;
        end
        S_DOWN_RESET: begin
          if (step_done) begin
            state_next = S_DOWN_CLOCK;
          end
        end
        S_DOWN_CLOCK: begin
          state_next = S_OFF_WAIT;
        end
        default: begin
          state_next = S_OFF_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_OFF_WAIT;
    end else begin
      state_q <= state_next;
    end
  end

  // Step counter, restarted by every change of state
  always_ff @(posedge clk) begin
    if (!rst_n || state_next != state_q) begin
      step_count_q <= '0;
    end else if (step_count_q != GUARD_CYCLES) begin
      step_count_q <= step_count_q + 5'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Lane clock hold after link traffic
  // -------------------------------------------------------------------------
  // An idle lane's clock stops, but stays on for 15 cycles after traffic,
  // longer than the lane's registered idle status takes to come back
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count_q[lane] <= '0;
      end else if (lane_link_active[lane]) begin
        hold_count_q[lane] <= HOLD_CYCLES;
      end else if (hold_count_q[lane] != '0) begin
        hold_count_q[lane] <= hold_count_q[lane] - 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Registered outputs, decoded from the next state
  // -------------------------------------------------------------------------
  assign clocks_forced = (state_next == S_UP_RESET   || state_next == S_UP_RELEASE
                       || state_next == S_UP_OPEN    || state_next == S_UP_RULES
                       || state_next == S_DOWN_CLAMP || state_next == S_DOWN_RESET);
  assign clocks_gated  = (state_next == S_ON || state_next == S_DRAIN);

  // Lane clocks run during a core reset, so that lane registers clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_req_q      <= 1'b0;
      clamp_n_q      <= '0;
      lane_rst_n_q   <= '0;
      clock_enable_q <= '1;
    end else begin
      pwr_req_q      <= (state_next != S_OFF_WAIT && state_next != S_OFF);
      clamp_n_q      <= {LANES{state_next == S_UP_OPEN || state_next == S_UP_RULES
                               || state_next == S_ON    || state_next == S_DRAIN}};
      lane_rst_n_q   <= {LANES{state_next == S_UP_RELEASE || state_next == S_UP_OPEN
                               || state_next == S_UP_RULES   || state_next == S_ON
                               || state_next == S_DRAIN      || state_next == S_DOWN_CLAMP}};
      for (int lane = 0; lane < LANES; lane++) begin
        clock_enable_q[lane] <= clocks_forced
                             || (clocks_gated && (!lane_idle[lane] || lane_link_active[lane]
                                                  || hold_count_q[lane] != '0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_lanes_on       <= 1'b0;
      seq_power_down_req <= 1'b0;
      seq_power_lost     <= 1'b0;
      seq_rule_load      <= 1'b0;
      evt_power_fault    <= 1'b0;
    end else begin
      seq_lanes_on       <= (state_next == S_UP_RULES || state_next == S_ON || state_next == S_DRAIN);
      seq_power_down_req <= (state_next == S_DRAIN      || state_next == S_DOWN_CLAMP
                          || state_next == S_DOWN_RESET || state_next == S_DOWN_CLOCK
                          || state_next == S_OFF_WAIT);
      seq_power_lost     <= power_lost;
      seq_rule_load      <= (state_q == S_UP_OPEN && state_next == S_UP_RULES);
      evt_power_fault    <= power_lost;
    end
  end

  // -------------------------------------------------------------------------
  // Clamp enable
  // -------------------------------------------------------------------------
  // The pwr_good pin closes the clamps at once, ahead of its synchronizer,
  // because the lane outputs are undefined from the instant it falls. The
  // clamp flops follow at the third clock edge, so a rise after that edge
  // opens nothing.
  assign clamps_open = clamp_n_q & {LANES{pwr_good}};

  // -------------------------------------------------------------------------
  // Test mode overrides
  // -------------------------------------------------------------------------
  // The overrides follow the flops, so that scan data shifted through them
  // can neither close the clamps nor reset or stop the lanes
  assign pwr_req           = pwr_req_q | test_mode;
  assign lane_clamp_n      = clamps_open | {LANES{test_mode}};
  assign lane_rst_n        = lane_rst_n_q | {LANES{test_mode}};
  assign lane_clock_enable = clock_enable_q | {LANES{test_mode}};

endmodule
