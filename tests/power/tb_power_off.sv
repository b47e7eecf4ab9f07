// ---------------------------------------------------------------------------
// tb_power_off.sv  Four-state proof of the lane clamps and wake
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_power_off;

  localparam int           LANES        = 4;
  localparam int           CLAMPS       = 346;
  localparam int           READ_VALID   = 1;
  localparam int           READ_DATA    = 2;
  localparam int           MATCH_VALID  = 258;
  localparam int           MATCH_DATA   = 259;
  localparam int           RESET_CYCLES = 16;
  localparam int           RULE_BEATS   = 260;
  localparam logic [31:0]  IDLE_TIMEOUT = 32'd3000;
  localparam real          OFF_NS       = 1500.0;
  localparam real          WATCHDOG_NS  = 1_000_000.0;

  // Top, clocks, memory, regulator, case and APB access
  `include "../common/bench_top.svh"

  // -------------------------------------------------------------------------
  // Lane supply
  // -------------------------------------------------------------------------
  // With VDD_LANE off every lane output is unknown. When it comes up, every
  // lane register and memory starts unknown (tasks generated from the RTL).
  `include "lane_state.svh"

  int      errors           = 0;
  bit      supply_on        = 0;
  int      power_ups        = 0;
  int      power_downs      = 0;
  realtime supply_fell_at   = 0.0;
  longint  fell_cycle       = 0;
  bit      fell_lanes_on    = 0;
  int      beats_after_fall = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  task automatic lane_outputs_unknown();
    force dut.lane_cin_credit         = 'x;
    force dut.lane_page_rd_data_valid = 'x;
    force dut.lane_page_rd_data       = 'x;
    force dut.lane_match_valid        = 'x;
    force dut.lane_match_data         = 'x;
    force dut.lane_status_idle        = 'x;
    force dut.lane_status_rules_valid = 'x;
    force dut.lane_status_stream      = 'x;
    force dut.lane_bist_done_pin      = 'x;
    force dut.lane_bist_fail_pin      = 'x;
    force dut.lane_scan_out           = 'x;
  endtask

  task automatic lane_outputs_driven();
    release dut.lane_cin_credit;
    release dut.lane_page_rd_data_valid;
    release dut.lane_page_rd_data;
    release dut.lane_match_valid;
    release dut.lane_match_data;
    release dut.lane_status_idle;
    release dut.lane_status_rules_valid;
    release dut.lane_status_stream;
    release dut.lane_bist_done_pin;
    release dut.lane_bist_fail_pin;
    release dut.lane_scan_out;
  endtask

  function automatic logic [CLAMPS-1:0] lane_side(int lane);
    case (lane)
      0:       return dut.u_link0.lane_outputs;
      1:       return dut.u_link1.lane_outputs;
      2:       return dut.u_link2.lane_outputs;
      default: return dut.u_link3.lane_outputs;
    endcase
  endfunction

  function automatic logic [CLAMPS-1:0] top_side(int lane);
    case (lane)
      0:       return dut.u_link0.clamped;
      1:       return dut.u_link1.clamped;
      2:       return dut.u_link2.clamped;
      default: return dut.u_link3.clamped;
    endcase
  endfunction

  // Supply off at the start, and again whenever pwr_good falls
  initial begin
    lane_outputs_unknown();
  end

  always @(negedge pwr_good) begin
    if (supply_on) begin
      supply_on = 0;
      supply_fell_at = $realtime;
      fell_cycle     = cycle;
      fell_lanes_on  = (dut.seq_lanes_on === 1'b1);
      power_downs++;
      capture_known();
      lane_outputs_unknown();
      #0.01;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_side(lane) !== {CLAMPS{1'bx}}) begin
          error($sformatf("lane %0d outputs are not all unknown with the supply off", lane));
        end
      end
    end
  end

  int reset_cycles [LANES];
  longint rule_beats_at_up = 0;

  always @(posedge pwr_good) begin
    supply_on = 1;
    power_ups++;
    rule_beats_at_up = u_memory.rule_beats_read;
    lane_outputs_driven();
    for (int lane = 0; lane < LANES; lane++) begin
      int known;
      lane_state_unknown(lane);
      reset_cycles[lane] = 0;
      known = lane_state_known(lane);
      if (known != 0) begin
        error($sformatf("lane %0d: %0d registers or words stayed known at power-up", lane, known));
      end
    end
    $display("%0t: VDD_LANE up (%0d), %0d registers of %0d bits and %0d memories a lane made unknown",
             $time, power_ups, LANE_REGISTERS, LANE_REGISTER_BITS, LANE_MEMORIES);
  end

  // -------------------------------------------------------------------------
  // Clamps: nothing unknown on the top's side, and the order of the sequence
  // -------------------------------------------------------------------------
  bit           checking = 0;
  logic [255:0] outputs_known_at_off;
  longint       clamp_checks = 0;
  longint       output_checks = 0;
  longint       cycle = 0;
  longint       clamp_closed_at [LANES];
  longint       reset_asserted_at [LANES];
  longint       clock_stopped_at [LANES];
  longint       clamp_opened_at [LANES];
  int           clamp_openings = 0;
  int           ordered_downs = 0;
  longint       unknown_read_beats = 0;

  // Every output bit that matters at the pins, as one word per group
  function automatic logic [1023:0] all_outputs();
    return {s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axi_awvalid, m_axi_awaddr,
            m_axi_awlen, m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bready, m_axi_arvalid,
            m_axi_araddr, m_axi_arlen, m_axi_rready, apb_prdata, apb_pready, apb_pslverr, irq, tdo, pwr_req,
            scan_out};
  endfunction

  function automatic logic [11:0] control_outputs();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
            m_axi_arvalid, m_axi_rready, apb_pready, apb_pslverr, irq, pwr_req};
  endfunction

  // The top's registers behind the clamps: control registers, which reset,
  // and data registers, which may hold unknown read data
  function automatic logic [75:0] link_controls();
    return {dut.cin_credit, dut.page_rd_data_valid, dut.match_valid, dut.status_idle, dut.status_rules_valid,
            dut.status_stream, dut.lane_bist_done, dut.lane_bist_fail};
  endfunction

  function automatic logic [1279:0] link_data();
    return {dut.page_rd_data, dut.match_data};
  endfunction

  logic [1023:0] known_at_off = '0;
  logic [1279:0] data_known_at_off = '0;

  function automatic void capture_known();
    logic [1023:0] now;
    logic [1279:0] data;
    now  = all_outputs();
    data = link_data();
    for (int index = 0; index < 1024; index++) begin
      known_at_off[index] = !$isunknown(now[index]);
    end
    for (int index = 0; index < 1280; index++) begin
      data_known_at_off[index] = !$isunknown(data[index]);
    end
  endfunction

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      logic [1023:0] now;
      output_checks++;
      if ($isunknown(control_outputs())) begin
        error($sformatf("control output unknown: %b", control_outputs()));
      end
      if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awaddr, m_axi_awlen})) error("AW address unknown");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen})) error("AR address unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) error("report unknown");

      // Known outputs and link data stay known while the lanes are off
      if (!supply_on) begin
        logic [1279:0] data;
        now = all_outputs();
        for (int index = 0; index < 1024; index++) begin
          if (known_at_off[index] && $isunknown(now[index])) begin
            error($sformatf("output bit %0d became unknown with the lanes off", index));
            break;
          end
        end
        data = link_data();
        for (int index = 0; index < 1280; index++) begin
          if (data_known_at_off[index] && $isunknown(data[index])) begin
            error($sformatf("link data register bit %0d became unknown with the lanes off", index));
            break;
          end
        end
      end
      if ($isunknown(link_controls())) begin
        error($sformatf("link control registers unknown: %b", link_controls()));
      end

      for (int lane = 0; lane < LANES; lane++) begin
        logic [CLAMPS-1:0] lane_bits;
        logic [CLAMPS-1:0] top_bits;
        lane_bits = lane_side(lane);
        top_bits  = top_side(lane);
        clamp_checks++;
        if (!supply_on && dut.lane_clamp_n[lane] !== 1'b0) begin
          error($sformatf("lane %0d clamp is open with the supply off", lane));
        end
        if (dut.lane_clamp_n[lane] === 1'b0 && top_bits !== '0) begin
          error($sformatf("lane %0d: a closed clamp passes %h", lane, top_bits));
        end
        if ($isunknown(top_bits)) begin
          for (int index = 0; index < CLAMPS; index++) begin
            if ($isunknown(top_bits[index]) && !(index >= READ_DATA && index < READ_DATA + 256)
                && !(index >= MATCH_DATA && index < MATCH_DATA + 64 && top_bits[MATCH_VALID] === 1'b0)) begin
              error($sformatf("lane %0d: bit %0d on the top's side of the clamp is unknown", lane, index));
              break;
            end
          end
          if (top_bits[READ_VALID] === 1'b1 && $isunknown(top_bits[READ_DATA +: 256])) begin
            unknown_read_beats++;
          end
        end
      end
    end
  end

  // A clamp closes before pwr_good falls or in the same instant
  logic [3:0] clamp_n_before = '0;

  always @(dut.lane_clamp_n) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (checking && !supply_on && clamp_n_before[lane] === 1'b1 && dut.lane_clamp_n[lane] === 1'b0
          && $realtime > supply_fell_at) begin
        error($sformatf("lane %0d clamp closed %0.3f ns after the supply fell", lane, $realtime - supply_fell_at));
      end
    end
    clamp_n_before = dut.lane_clamp_n;
  end

  // Every edge of the sequence is taken from samples at the rising clock
  // edge, so that events of one cycle never race each other
  logic       last_request;
  logic [3:0] last_clamp_n;
  logic [3:0] last_reset_n;
  logic [3:0] last_clock_enable;

  always @(posedge clk) begin
    cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      // Lane clocks run with reset asserted for 16 cycles after power-up
      if (supply_on && dut.lane_rst_n[lane] === 1'b0 && dut.lane_clock_enable[lane] === 1'b1) begin
        reset_cycles[lane]++;
      end
      // When the supply falls with the lanes on, the data path learns of it
      // through the sequencer, and beats sent meanwhile reach the unpowered
      // lane for at most four clock edges
      if (checking && dut.lane_cin_valid[lane] === 1'b1 && !supply_on && fell_lanes_on && cycle <= fell_cycle + 4) begin
        beats_after_fall++;
      end else if (checking && dut.lane_cin_valid[lane] === 1'b1
          && (dut.lane_status_rules_valid[lane] !== 1'b1 || u_memory.rule_beats_read < rule_beats_at_up + RULE_BEATS)) begin
        error($sformatf("lane %0d gets input before the rule load after power-up", lane));
      end

      if (last_clamp_n[lane] === 1'b1 && dut.lane_clamp_n[lane] === 1'b0) begin
        clamp_closed_at[lane] = cycle;
      end
      if (last_reset_n[lane] === 1'b1 && dut.lane_rst_n[lane] === 1'b0) begin
        reset_asserted_at[lane] = cycle;
      end
      if (last_clock_enable[lane] === 1'b1 && dut.lane_clock_enable[lane] === 1'b0) begin
        clock_stopped_at[lane] = cycle;
      end

      // The cycle the clamp opens: every lane output known, the lane reset
      // for 16 clocked cycles since power-up and released before
      if (checking && last_clamp_n[lane] === 1'b0 && dut.lane_clamp_n[lane] === 1'b1) begin
        clamp_openings++;
        clamp_opened_at[lane] = cycle;
        if (!supply_on) begin
          error($sformatf("lane %0d clamp opened with the supply off", lane));
        end
        if (last_reset_n[lane] !== 1'b1) begin
          error($sformatf("lane %0d clamp opened no later than its reset was released", lane));
        end
        if (reset_cycles[lane] < RESET_CYCLES) begin
          error($sformatf("lane %0d clamp opened after %0d clocked reset cycles", lane, reset_cycles[lane]));
        end
        if ($isunknown(lane_side(lane))) begin
          logic [CLAMPS-1:0] bits;
          bits = lane_side(lane);
          for (int index = 0; index < CLAMPS; index++) begin
            if ($isunknown(bits[index])) begin
              error($sformatf("lane %0d output bit %0d of the clamp is unknown as the clamp opens", lane, index));
              break;
            end
          end
        end
      end
    end

    // Power-down: clamps, lane reset, lane clock, then pwr_req, each in a
    // later cycle than the one before
    if (checking && last_request === 1'b1 && pwr_req === 1'b0) begin
      bit ordered;
      ordered = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.lane_clamp_n[lane] !== 1'b0 || dut.lane_rst_n[lane] !== 1'b0 || dut.lane_clock_enable[lane] !== 1'b0) begin
          error($sformatf("lane %0d: pwr_req fell with clamp_n %b, reset_n %b, clock enable %b", lane,
                          dut.lane_clamp_n[lane], dut.lane_rst_n[lane], dut.lane_clock_enable[lane]));
          ordered = 0;
        end else if (!(clamp_closed_at[lane] < reset_asserted_at[lane] && reset_asserted_at[lane] < clock_stopped_at[lane]
                       && clock_stopped_at[lane] < cycle)) begin
          error($sformatf("lane %0d: clamp closed at cycle %0d, reset at %0d, clock stopped at %0d, pwr_req fell at %0d",
                          lane, clamp_closed_at[lane], reset_asserted_at[lane], clock_stopped_at[lane], cycle));
          ordered = 0;
        end
      end
      if (ordered) begin
        ordered_downs++;
        $display("%0t: pwr_req fell %0d cycles after the clamps closed, after lane reset and clock stop",
                 $time, cycle - clamp_closed_at[0]);
      end
    end

    last_request      = pwr_req;
    last_clamp_n      = dut.lane_clamp_n;
    last_reset_n      = dut.lane_rst_n;
    last_clock_enable = dut.lane_clock_enable;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "FAIL power-off proof: watchdog at %0.0f ns", WATCHDOG_NS);
  end

  // -------------------------------------------------------------------------
  // Status and supply waits
  // -------------------------------------------------------------------------
  // STATUS until records, rules and lanes are all ready
  task automatic wait_lanes_on(string when);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(12'h00C, status);
      if (status[2:0] === 3'b111) begin
        $display("%0t: STATUS %h %s", $time, status, when);
        return;
      end
      #500;
    end
    error($sformatf("STATUS %h %s: records, rules and lanes are not all ready", status, when));
  endtask

  task automatic wait_supply(bit level, string what);
    fork
      wait (pwr_good === level);
      begin
        #200_000;
        error($sformatf("no %s within 200 us", what));
      end
    join_any
    disable fork;
  endtask

  // Lanes on and not busy, twice in a row with no report between
  task automatic wait_lanes_quiet(string when);
    logic [31:0] status;
    int          quiet = 0;
    int          received;
    for (int poll = 0; poll < 400 && quiet < 2; poll++) begin
      received = u_case.received;
      #500;
      apb_read(12'h00C, status);
      quiet = (status[7:0] === 8'h07 && u_case.received == received) ? quiet + 1 : 0;
    end
    if (quiet < 2) begin
      error($sformatf("STATUS %h %s: the lanes did not come to rest", status, when));
    end
  endtask

  // -------------------------------------------------------------------------
  // Loss of the supply with the lanes busy
  // -------------------------------------------------------------------------
  // The supply falls a quarter cycle after a clock edge at which a lane
  // sends a match report, and comes back once pwr_req has fallen
  function automatic bit lane_sends_match();
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lane_match_valid[lane] === 1'b1 && dut.lane_match_data[lane][63:61] === 3'd1) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic lose_supply_busy();
    int busy = 0;
    do begin
      @(posedge clk);
    end while (!lane_sends_match());
    #(CLK_HALF / 2);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lane_match_valid[lane] === 1'b1 || dut.lane_status_idle[lane] === 1'b0) begin
        busy++;
      end
    end
    if (dut.seq_lanes_on !== 1'b1 || busy == 0) begin
      error("bench error: the supply fell with the lanes off or none busy");
    end
    $display("%0.3f ns: pwr_good falls with %0d lanes busy, %0d of %0d beats sent, %0d reports received",
             $realtime, busy, u_case.next_beat, u_case.beat_count, u_case.received);
    u_case.loss = 1;
    u_regulator.lose_supply();
    wait (pwr_req === 1'b0);
    u_regulator.fault = 0;
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  string case_directory = "tests/cases/stream_end";

  initial begin
    int first_packets;
    int given_up;

    void'($value$plusargs("case=%s", case_directory));
    u_case.load(case_directory);
    u_memory.load_rules({case_directory, "/rules.hex"});
    u_case.stall = 1;
    first_packets = u_case.packet_count / 2;

    // Resets at their minimum length, lanes off
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    repeat (2) @(posedge tck);
    #0.1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    repeat (4) @(posedge clk);
    capture_known();
    checking = 1;

    // Automatic policy: the first half of the packets waits for the wake
    apb_write(12'h018, PAGE_BASE[31:0]);
    apb_write(12'h01C, 32'(PAGE_BASE[39:32]));
    apb_write(12'h020, RULE_BASE[31:0]);
    apb_write(12'h024, 32'(RULE_BASE[39:32]));
    apb_write(12'h028, IDLE_TIMEOUT);
    apb_write(12'h004, 32'h0000_0005);
    if (pwr_good !== 1'b0) begin
      error("the lanes came up before the registers were set");
    end
    u_case.send_packets(first_packets);
    wait_supply(1'b1, "first power-up");
    wait_lanes_on("after the first wake");

    // Idle timeout: evict, clamp, reset, stop, drop pwr_req
    wait_supply(1'b0, "power-down by idle timeout");
    $display("%0t: lanes off after %0d of %0d packets, %0d reports", $time, u_case.packets_sent,
             u_case.packet_count, u_case.received);
    #(OFF_NS);

    // A packet arrives with the lanes off and wakes them
    u_case.send_packets(u_case.packet_count - first_packets);
    wait_supply(1'b1, "wake on traffic");
    fork
      wait (u_case.reports_left() == 0);
      begin
        #400_000;
        error($sformatf("%0d reports missing", u_case.reports_left()));
      end
    join_any
    disable fork;
    wait_lanes_on("after the second wake");

    // Always on: the case once more, and the supply lost mid-stream
    apb_write(12'h004, 32'h0000_0001);
    u_case.replay();
    fork
      u_case.send_packets(u_case.packet_count);
      lose_supply_busy();
    join
    wait_lanes_on("after the loss of the supply");
    wait_lanes_quiet("after the loss of the supply");
    u_case.loss = 0;
    given_up = u_case.drop_expected();
    $display("%0t: after the loss %0d flow-lost and error 6 reports, %0d reports skipped and %0d given up, %0d input beats to unpowered lanes",
             $time, u_case.lost_reports, u_case.skipped_reports, given_up, beats_after_fall);
    if (u_case.lost_reports == 0) begin
      error("no flow-lost report after the supply fell under a busy lane");
    end

    // Always off: the lanes power down once more
    apb_write(12'h004, 32'h0000_0003);
    wait_supply(1'b0, "power-down by policy");
    #(OFF_NS);

    $display("%0d power-ups, %0d power-downs (%0d in order), %0d clamp openings, %0d reports, %0d rule beats read, %0d page beats read, %0d written",
             power_ups, power_downs, ordered_downs, clamp_openings, u_case.received, u_memory.rule_beats_read,
             u_memory.page_beats_read, u_memory.page_beats_written);
    $display("%0d output checks, %0d clamp checks, %0d page read half-cycles with unknown data", output_checks,
             clamp_checks, unknown_read_beats);
    errors += u_memory.errors + u_case.errors;
    u_case.show_missing();
    if (power_ups != 3 || power_downs != 3 || ordered_downs != 3 || clamp_openings != 3 * LANES
        || u_case.reports_left() != 0 || u_memory.rule_beats_read < 3 * RULE_BEATS) begin
      error("the run did not go through three power cycles with every report");
    end
    if (errors == 0) begin
      $display("PASS power-off proof: clamps held every lane output, lanes resumed with correct reports, case %s",
               case_directory);
    end else begin
      $fatal(1, "FAIL power-off proof: %0d errors", errors);
    end
    $finish;
  end

endmodule
