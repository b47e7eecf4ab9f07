// ---------------------------------------------------------------------------
// tb_lane.sv  Lane test with deflate streams, page swaps and BIST
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_lane;

  import dse_pkg::*;

  localparam int CLK_HALF    = 444;
  localparam int PACKETS     = 7;
  localparam int MAX_BEATS   = 4096;
  localparam int MAX_REPORTS = 4096;

  // Packet roles, in the order of the case files
  localparam int A_FIRST  = 0;
  localparam int B_WHOLE  = 1;
  localparam int A_SECOND = 2;
  localparam int C_FIRST  = 3;
  localparam int D_WHOLE  = 4;
  localparam int C_SECOND = 6;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic [3:0]     scan_out;
  logic           cin_valid = 1'b0;
  logic [255:0]   cin_data = '0;
  logic [5:0]     cin_bytes = '0;
  logic           cin_last = 1'b0;
  logic           cin_credit;
  logic           page_cmd_valid = 1'b0;
  logic [1:0]     page_cmd_op = '0;
  logic [10:0]    page_cmd_flow = '0;
  logic           page_cmd_evict = 1'b0;
  logic           page_wr_valid = 1'b0;
  logic [10:0]    page_wr_index = '0;
  logic [255:0]   page_wr_data = '0;
  logic           page_rd_valid = 1'b0;
  logic [10:0]    page_rd_index = '0;
  logic           page_rd_data_valid;
  logic [255:0]   page_rd_data;
  logic           match_valid;
  logic [63:0]    match_data;
  logic           match_credit = 1'b0;
  logic [7:0]     cfg_rule_gen = 8'd3;
  logic           status_idle;
  logic           status_rules_valid;
  logic [1:0]     status_stream;
  logic           bist_start = 1'b0;
  logic           bist_done;
  logic [13:0]    bist_fail;

  always #(CLK_HALF) clk = !clk;

  dse_lane u_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .cin_valid          (cin_valid),
    .cin_data           (cin_data),
    .cin_bytes          (cin_bytes),
    .cin_last           (cin_last),
    .cin_credit         (cin_credit),
    .page_cmd_valid     (page_cmd_valid),
    .page_cmd_op        (page_cmd_op),
    .page_cmd_flow      (page_cmd_flow),
    .page_cmd_evict     (page_cmd_evict),
    .page_wr_valid      (page_wr_valid),
    .page_wr_index      (page_wr_index),
    .page_wr_data       (page_wr_data),
    .page_rd_valid      (page_rd_valid),
    .page_rd_index      (page_rd_index),
    .page_rd_data_valid (page_rd_data_valid),
    .page_rd_data       (page_rd_data),
    .match_valid        (match_valid),
    .match_data         (match_data),
    .match_credit       (match_credit),
    .cfg_rule_gen       (cfg_rule_gen),
    .status_idle        (status_idle),
    .status_rules_valid (status_rules_valid),
    .status_stream      (status_stream),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // -------------------------------------------------------------------------
  // Case
  // -------------------------------------------------------------------------
  string          case_dir;
  logic [31:0]    counts [4*PACKETS];
  logic [255:0]   rules [260];
  logic [262:0]   packet_buffer [MAX_BEATS];
  logic [63:0]    report_buffer [MAX_REPORTS];
  logic [255:0]   saved_page [1032];
  logic [255:0]   held_page [1032];
  logic [255:0]   read_page [1032];

  int             errors;
  longint         cycle;
  int             seed;
  int             gap_percent;
  int             credit_delay;
  int             pause_period;
  int             pause_length;
  real            min_rate;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Input link with credits
  // -------------------------------------------------------------------------
  // A credit is spent again credit_delay cycles after its pulse, as the
  // top's link registers and dispatcher take that long to send the next beat
  logic [262:0]   cin_queue [$];
  int             cin_credits;
  int             credit_wait [$];

  always @(posedge clk) begin
    if (rst_n) begin
      foreach (credit_wait[index]) credit_wait[index]--;
      if (cin_credit) credit_wait.push_back(credit_delay);
      while (credit_wait.size() != 0 && credit_wait[0] <= 0) begin
        void'(credit_wait.pop_front());
        cin_credits++;
      end
    end
  end

  // The top's park ring takes its writes first, so a packet arriving on the
  // stream stops every lane's beats for its length: `pause_length` cycles out
  // of every `pause_period`
  logic           pausing;

  assign pausing = pause_length > 0 && (cycle % longint'(pause_period)) < longint'(pause_length);

  always @(negedge clk) begin
    if (rst_n && cin_queue.size() != 0 && cin_credits > 0 && !pausing
        && $urandom_range(99) >= gap_percent) begin
      cin_valid <= 1'b1;
      {cin_last, cin_bytes, cin_data} <= cin_queue.pop_front();
      cin_credits--;
    end else begin
      cin_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Report link with credits
  // -------------------------------------------------------------------------
  logic [63:0]    expected [$];
  int             credit_timer [$];
  int             reports_seen;

  always @(posedge clk) begin
    match_credit <= 1'b0;
    if (credit_timer.size() != 0) begin
      foreach (credit_timer[index]) credit_timer[index]--;
      if (credit_timer[0] <= 0) begin
        void'(credit_timer.pop_front());
        match_credit <= 1'b1;
      end
    end
    if (rst_n && match_valid) begin
      reports_seen++;
      credit_timer.push_back($urandom_range(1, 8));
      if (credit_timer.size() > REPORT_CREDITS) begin
        $error("report sent without a credit");
        errors++;
      end
      if (expected.size() == 0) begin
        $error("unexpected report %016x", match_data);
        errors++;
      end else begin
        if (match_data !== expected[0]) begin
          $error("report %0d: got %016x, expected %016x", reports_seen, match_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // -------------------------------------------------------------------------
  // Page reads: latency and data
  // -------------------------------------------------------------------------
  longint         read_cycle [$];
  int             read_index [$];
  int             evict_reach;
  logic           evict_watch;
  int             early_writes;

  always @(posedge clk) begin
    if (rst_n && page_rd_valid) begin
      read_cycle.push_back(cycle);
      read_index.push_back(page_rd_index);
      if (evict_watch && page_rd_index >= 8 && page_rd_index - 7 > evict_reach) begin
        evict_reach = page_rd_index - 7;
      end
    end
    if (rst_n && page_rd_data_valid) begin
      if (read_cycle.size() == 0) begin
        $error("page read data without a request");
        errors++;
      end else begin
        if (cycle - read_cycle[0] != PAGE_READ_LATENCY) begin
          $error("page beat %0d returned after %0d cycles", read_index[0], cycle - read_cycle[0]);
          errors++;
        end
        read_page[read_index[0]] = page_rd_data;
        void'(read_cycle.pop_front());
        void'(read_index.pop_front());
      end
    end

    // A window write to beat k only after page beat 8 + k was requested
    if (evict_watch && u_lane.u_copy.window_write
        && (int'(u_lane.u_copy.write_beat) >= evict_reach)) begin
      early_writes++;
      $error("window beat %0d written before its eviction read", u_lane.u_copy.write_beat);
      errors++;
    end
  end

  // -------------------------------------------------------------------------
  // Lane rate while inflating
  // -------------------------------------------------------------------------
  longint         scan_first;
  longint         scan_last;
  int             scan_bytes;

  always @(posedge clk) begin
    if (rst_n && u_lane.u_scanner.consume_q) begin
      if (scan_bytes == 0) scan_first = cycle;
      scan_last = cycle;
      scan_bytes++;
    end
  end

  // -------------------------------------------------------------------------
  // Pager actions
  // -------------------------------------------------------------------------
  task automatic command(logic [1:0] op, int flow, logic evict);
    @(negedge clk);
    page_cmd_valid <= 1'b1;
    page_cmd_op    <= op;
    page_cmd_flow  <= 11'(flow);
    page_cmd_evict <= evict;
    @(negedge clk);
    page_cmd_valid <= 1'b0;
  endtask

  task automatic wait_idle(string name, int limit_cycles);
    longint start;
    int     quiet;
    start = cycle;
    quiet = 0;
    repeat (8) @(posedge clk);
    while (quiet < 2 && cycle - start < limit_cycles) begin
      @(posedge clk);
      quiet = (status_idle && cin_queue.size() == 0) ? quiet + 1 : 0;
    end
    if (quiet < 2) begin
      $error("%s: lane not idle after %0d cycles", name, limit_cycles);
      errors++;
    end
  endtask

  task automatic load_rules();
    command(PAGE_RULES, 0, 1'b0);
    for (int index = 0; index < RULE_BEATS; index++) begin
      page_wr_valid <= 1'b1;
      page_wr_index <= 11'(index);
      page_wr_data  <= rules[index];
      @(negedge clk);
      if (index == 10 && status_rules_valid) begin
        $error("rules still valid during a rule load");
        errors++;
      end
    end
    page_wr_valid <= 1'b0;
    repeat (3) @(negedge clk);
    if (!status_rules_valid) begin
      $error("rules not valid after beat 259");
      errors++;
    end
  endtask

  task automatic send_packet(int packet);
    string name;
    name = $sformatf("%s/packet_%0d.hex", case_dir, packet);
    $readmemh(name, packet_buffer);
    name = $sformatf("%s/reports_%0d.hex", case_dir, packet);
    $readmemh(name, report_buffer);
    for (int index = 0; index < counts[4*packet + 1]; index++) begin
      expected.push_back(report_buffer[index]);
    end
    scan_bytes = 0;
    for (int index = 0; index < counts[4*packet]; index++) begin
      cin_queue.push_back(packet_buffer[index]);
    end
  endtask

  // `paced` marks a packet that no eviction slows, whose rate is checked
  task automatic finish_packet(int packet, logic paced = 1'b0);
    real rate;
    wait_idle($sformatf("packet %0d", packet), 400000);
    if (expected.size() != 0) begin
      $error("packet %0d: %0d reports missing", packet, expected.size());
      errors++;
      expected.delete();
    end
    if (scan_bytes != 0) begin
      rate = real'(scan_bytes) / real'(scan_last - scan_first + 1);
      $display("FIGURE lane_rate_packet_%0d %0.4f bytes/cycle (%0d bytes in %0d cycles)", packet,
               rate, scan_bytes, scan_last - scan_first + 1);
      if (paced && rate < min_rate) begin
        $error("packet %0d: %0.4f bytes a cycle, below %0.4f", packet, rate, min_rate);
        errors++;
      end
    end
  endtask

  task automatic read_beats(int first, int last);
    for (int index = first; index <= last; index++) begin
      @(negedge clk);
      page_rd_valid <= 1'b1;
      page_rd_index <= 11'(index);
    end
    @(negedge clk);
    page_rd_valid <= 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // State beats while idle, then START with eviction behind the new flow;
  // `pause` is the chance in percent that the pager waits another cycle
  task automatic start_with_eviction(int flow, int packet, int pause);
    read_beats(0, 7);
    for (int index = 0; index < 8; index++) saved_page[index] = read_page[index];
    command(PAGE_START, flow, 1'b1);
    evict_reach = 0;
    evict_watch = 1'b1;
    send_packet(packet);
    for (int index = 8; index < 1032; index++) begin
      while ($urandom_range(99) < pause) @(negedge clk);
      @(negedge clk);
      page_rd_valid <= 1'b1;
      page_rd_index <= 11'(index);
      @(negedge clk);
      page_rd_valid <= 1'b0;
    end
    repeat (6) @(negedge clk);
    for (int index = 8; index < 1032; index++) saved_page[index] = read_page[index];
    finish_packet(packet);
    evict_watch = 1'b0;
  endtask

  // RESUME in shuffled beat order, or ascending with reads of the old window
  // beside. With `early` the next packet follows the command at once, as the
  // top sends it, and must wait in the lane until the state is back.
  task automatic resume(int flow, logic interleave, int early = -1);
    int order [1032];
    foreach (order[index]) order[index] = index;
    if (!interleave) order.shuffle();
    command(PAGE_RESUME, flow, 1'b0);
    if (early >= 0) send_packet(early);
    for (int step = 0; step < 1032; step++) begin
      page_wr_valid <= 1'b1;
      page_wr_index <= 11'(order[step]);
      page_wr_data  <= saved_page[order[step]];
      page_rd_valid <= interleave && (step + 1 >= 8) && (step + 1 < 1032);
      page_rd_index <= 11'(step + 1);
      @(negedge clk);
    end
    page_wr_valid <= 1'b0;
    page_rd_valid <= 1'b0;
    if (early >= 0) return;
    wait_idle("resume", 5000);

    // The restored state reads back as saved, but for a new generation's state
    read_beats(0, 7);
    for (int index = 0; index < 8; index++) begin
      logic [255:0] want;
      want = saved_page[index];
      if (index == 0 && want[68:61] != cfg_rule_gen) begin
        want[68:53] = {cfg_rule_gen, 8'd0};
      end
      if (read_page[index] !== want) begin
        $error("state beat %0d after RESUME: %064x, saved %064x", index, read_page[index], want);
        errors++;
      end
    end
  endtask

  task automatic check_beat_zero(string name, int flow, int packet, int stream);
    logic [255:0] beat;
    longint       length;
    read_beats(0, 0);
    beat   = read_page[0];
    length = counts[4*packet + 2];
    if (beat[10:0] != 11'(flow) || beat[12:11] != 2'(stream) || beat[52:13] != 40'(length)
        || beat[60:53] != 8'(counts[4*packet + 3]) || beat[68:61] != cfg_rule_gen
        || beat[83:69] != 15'(length) || beat[99:84] != 16'((length > 32768) ? 32768 : length)
        || beat[127:100] != 0) begin
      $error("%s: beat 0 fields %032x (flow %0d, length %0d, state %0d expected)", name,
             beat[127:0], flow, length, counts[4*packet + 3]);
      errors++;
    end
    if (status_stream != 2'(stream)) begin
      $error("%s: status_stream %0d, expected %0d", name, status_stream, stream);
      errors++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/unit/lane/tb_lane/pattern";
    void'($urandom(seed));
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/rules.hex"}, rules);
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("credit_delay=%d", credit_delay)) credit_delay = 0;
    if (!$value$plusargs("min_rate=%f", min_rate)) min_rate = 0.0;
    if (!$value$plusargs("pause_period=%d", pause_period)) pause_period = 1;
    if (!$value$plusargs("pause_length=%d", pause_length)) pause_length = 0;
    errors       = 0;
    cycle        = 0;
    cin_credits  = CIN_DEPTH;
    reports_seen = 0;
    evict_watch  = 1'b0;
    evict_reach  = 0;
    early_writes = 0;
    scan_bytes   = 0;

    // Reset, memory test, reset again
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    if (status_idle !== 1'b1 || status_rules_valid !== 1'b0 || status_stream !== STREAM_NONE
        || cin_credit !== 1'b0 || match_valid !== 1'b0 || page_rd_data_valid !== 1'b0
        || bist_done !== 1'b0 || scan_out !== 4'd0) begin
      $error("outputs after reset: idle %b rules %b stream %0d", status_idle, status_rules_valid,
             status_stream);
      errors++;
    end
    @(negedge clk);
    bist_start <= 1'b1;
    begin
      longint bist_begin;
      bist_begin = cycle;
      while (!bist_done) @(posedge clk);
      $display("FIGURE lane_bist_cycles %0d", cycle - bist_begin);
    end
    if (bist_fail !== 14'd0) begin
      $error("memory test failed: %b", bist_fail);
      errors++;
    end
    bist_start <= 1'b0;

    // A run stops within two cycles of its start level falling at the pin,
    // which with the top's synchronizer is the 4 cycles of a TAP reset
    repeat (4) @(negedge clk);
    bist_start <= 1'b1;
    repeat (700) @(negedge clk);
    bist_start <= 1'b0;
    begin
      int stop_cycles;
      stop_cycles = 0;
      do begin
        @(negedge clk);
        stop_cycles++;
      end while ((u_lane.window_test_select || u_lane.transition_test_select
                  || u_lane.table_test_select) && stop_cycles < 100);
      $display("FIGURE lane_bist_stop %0d cycles from bist_start low", stop_cycles);
      if (stop_cycles > 2) begin
        $error("memory test still running %0d cycles after bist_start fell", stop_cycles);
        errors++;
      end
      repeat (40) @(negedge clk);
      if (bist_done !== 1'b0 || bist_fail !== 14'd0 || u_lane.window_test_select) begin
        $error("memory test after its stop: done %b fail %b", bist_done, bist_fail);
        errors++;
      end
    end

    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Rules, then flow A, then B starts while A's window is evicted behind it
    load_rules();
    command(PAGE_START, 5, 1'b0);
    send_packet(A_FIRST);
    finish_packet(A_FIRST, 1'b1);
    check_beat_zero("A saved", 5, A_FIRST, STREAM_OPEN);
    start_with_eviction(9, B_WHOLE, 60);
    check_beat_zero("B ended", 9, B_WHOLE, STREAM_ENDED);

    // C stops in the middle of its stream. A swaps in over it, each of C's
    // window beats read just before A's beat of the same index is written,
    // with A's next packet right behind the command, and finishes.
    command(PAGE_START, 17, 1'b0);
    send_packet(C_FIRST);
    finish_packet(C_FIRST, 1'b1);
    check_beat_zero("C saved", 17, C_FIRST, STREAM_OPEN);
    read_beats(0, 7);
    resume(5, 1'b1, A_SECOND);
    finish_packet(A_SECOND, 1'b1);
    held_page = read_page;
    check_beat_zero("A ended", 5, A_SECOND, STREAM_ENDED);

    // D evicts A; a rule load under a new generation; C resumes in shuffled
    // order and restarts its automaton at state 0
    start_with_eviction(2047, D_WHOLE, 98);
    cfg_rule_gen <= cfg_rule_gen + 8'd1;
    load_rules();
    saved_page = held_page;
    resume(17, 1'b0);
    send_packet(C_SECOND);
    finish_packet(C_SECOND, 1'b1);
    check_beat_zero("C ended", 17, C_SECOND, STREAM_ENDED);

    // Lane reset in the middle of a stream, then a command in the first
    // cycle that the lane takes after its reset synchronizer
    command(PAGE_START, 5, 1'b0);
    send_packet(A_FIRST);
    while (scan_bytes < 5000) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if (cin_credit !== 1'b0 || match_valid !== 1'b0 || page_rd_data_valid !== 1'b0
        || status_rules_valid !== 1'b0) begin
      $error("link outputs active during reset");
      errors++;
    end
    repeat (13) @(posedge clk);
    cin_queue.delete();
    expected.delete();
    credit_timer.delete();
    credit_wait.delete();
    cin_credits = CIN_DEPTH;
    rst_n <= 1'b1;
    begin
      longint release_cycle;
      release_cycle = cycle;
      while (u_lane.reset_n !== 1'b1) @(posedge clk);
      $display("FIGURE lane_reset_release %0d cycles from rst_n to the first transfer taken",
               cycle - release_cycle + 1);
    end
    load_rules();
    command(PAGE_START, 5, 1'b0);
    send_packet(A_FIRST);
    finish_packet(A_FIRST);
    check_beat_zero("A after reset", 5, A_FIRST, STREAM_OPEN);

    $display("reports checked %0d, early window writes %0d", reports_seen, early_writes);
    if (errors == 0) begin
      $display("TEST PASS tb_lane");
    end else begin
      $display("TEST FAIL tb_lane: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $error("watchdog expired");
    $finish;
  end

endmodule
