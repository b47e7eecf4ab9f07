// ---------------------------------------------------------------
// dse_lane_tb.sv  Self-checking testbench at the ports of dse_lane
// ---------------------------------------------------------------

`timescale 1ns/1ps

module dse_lane_tb;
  import dse_tb_pkg::*;

  localparam int CIN_DEPTH      = dse_pkg::CIN_DEPTH;
  localparam int RULE_BEATS     = dse_pkg::RULE_BEATS;

  localparam logic [1:0] OP_START = 2'd0;
  localparam logic [1:0] OP_RULES = 2'd2;

  localparam logic [1:0] STREAM_NONE   = 2'd0;
  localparam logic [1:0] STREAM_OPEN   = 2'd1;
  localparam logic [1:0] STREAM_ENDED  = 2'd2;
  localparam logic [1:0] STREAM_FAILED = 2'd3;

  // The pager treats a lane as busy for 6 cycles after a beat or command
  localparam int IDLE_LATENCY = 6;

  // ===============================================================
  // Clock and ports of the design
  // ===============================================================

  real  clk_period_ns = 0.888;
  logic clk   = 0;
  logic rst_n = 0;

  logic [3:0]   scan_out;
  logic         cin_valid = 0;
  logic [255:0] cin_data = '0;
  logic [5:0]   cin_bytes = '0;
  logic         cin_last = 0;
  logic         cin_credit;
  logic         page_cmd_valid = 0;
  logic [1:0]   page_cmd_op = '0;
  logic [10:0]  page_cmd_flow = '0;
  logic         page_cmd_evict = 0;
  logic         page_wr_valid = 0;
  logic [10:0]  page_wr_index = '0;
  logic [255:0] page_wr_data = '0;
  logic         page_rd_valid = 0;
  logic [10:0]  page_rd_index = '0;
  logic         page_rd_data_valid;
  logic [255:0] page_rd_data;
  logic         match_valid;
  logic [63:0]  match_data;
  logic         match_credit = 0;
  logic [7:0]   cfg_rule_gen = 8'd1;
  logic         status_idle;
  logic         status_rules_valid;
  logic [1:0]   status_stream;
  logic         bist_start = 0;
  logic         bist_done;
  logic [13:0]  bist_fail;

  dse_lane dut (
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

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.888;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // ===============================================================
  // Run settings and bookkeeping
  // ===============================================================

  string  test_name = "status";
  real    watchdog_ns = 20000.0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: run %s exceeded %0.0f ns", test_name, watchdog_ns));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ===============================================================
  // Link monitors (specification, section 3.2)
  // ===============================================================
  // Inputs change on the falling edge and outputs are sampled on the
  // rising edge, where every count below is taken.

  int     input_credits = CIN_DEPTH;
  int     beats_held = 0;
  int     credits_due = 0;
  longint last_request = -100;
  longint run_start = -100;
  bit     credits_held = 0;
  bit     stream_sent = 0;
  bit     stream_commanded = 0;
  int     reset_edges = 0;
  int     release_edges = 0;
  logic [63:0] received [$];

  always @(posedge clk) begin
    if (cin_valid || page_cmd_valid || page_wr_valid || page_rd_valid) begin
      if (last_request != cycle - 1) run_start = cycle;
      last_request = cycle;
    end
    if (cin_valid) beats_held++;

    if (cin_credit) begin
      beats_held--;
      input_credits++;
      if (beats_held < 0) fail("cin_credit pulsed with no input beat held");
    end

    if (match_valid) begin
      credits_due++;
      received.push_back(match_data);
      note($sformatf("report %s", report_text(match_data)));
      if (match_data[63:61] == 3'(KIND_END) || match_data[63:61] == 3'(KIND_ERROR)) stream_sent = 0;
    end
  end

  // Report credits go back one at a time, a cycle after each report,
  // unless a run holds them back
  initial begin
    forever begin
      @(negedge clk);
      match_credit = 0;
      if (credits_due > 0 && !credits_held) begin
        @(negedge clk);
        match_credit = 1;
        credits_due--;
      end
    end
  end

  // ===============================================================
  // Status checks (specification, sections 3.1 and 3.3)
  // ===============================================================
  // The lane's reset is asserted asynchronously and its registers clear at
  // the next edges, so the stream check during reset starts at the third
  // edge. The lane leaves reset at the third edge with rst_n high, and an
  // idle lane raises status_idle at the fourth (interface, section 7), so
  // the flag is sampled 0 up to that edge and 1 at the fifth. The bench
  // sends nothing in the 40 cycles after a reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges > 2 && status_stream !== STREAM_NONE)
        fail($sformatf("status_stream is %0d during the lane reset", status_stream));
      if (reset_edges > 1 && status_idle !== 1'b0)
        fail($sformatf("status_idle is %b before edge %0d of the lane reset", status_idle, reset_edges));
    end else begin
      reset_edges = 0;
      if (!stream_commanded && status_stream !== STREAM_NONE)
        fail($sformatf("status_stream is %0d after the lane reset with no stream started", status_stream));
      if (release_edges < 5) begin
        release_edges++;
        if (release_edges < 5 && status_idle !== 1'b0)
          fail($sformatf("status_idle is %b before edge %0d after the lane reset; an idle lane raises it at edge 4",
                         status_idle, release_edges));
        if (release_edges == 5 && status_idle !== 1'b1)
          fail($sformatf("status_idle is %b after edge 4 after the lane reset; an idle lane raises it at edge 4",
                         status_idle));
      end
    end
  end

  // Requests in consecutive cycles keep the lane busy without a break, and
  // a stream that is sent whole keeps it busy until its last report. The
  // flag may show the time before the first request of such a run for the
  // pager's six cycles, and must read 0 after them.
  always @(posedge clk) begin
    if (rst_n && stream_sent && cycle > run_start + IDLE_LATENCY && status_idle === 1'b1)
      fail($sformatf("status_idle is 1 before the last report of a stream sent whole, %0d cycles after the first request of its run",
                     cycle - run_start));
  end

  // ===============================================================
  // Port tasks
  // ===============================================================

  // The link restarts with every credit at the lane
  task automatic reset_lane(int edges);
    @(negedge clk);
    rst_n = 0;
    stream_commanded = 0;
    stream_sent = 0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    input_credits = CIN_DEPTH;
    beats_held = 0;
    credits_due = 0;
    rst_n = 1;
  endtask

  task automatic command(logic [1:0] op, int flow);
    @(negedge clk);
    page_cmd_valid = 1;
    page_cmd_op = op;
    page_cmd_flow = 11'(flow);
    page_cmd_evict = 0;
    if (op == OP_START) stream_commanded = 1;
    @(negedge clk);
    page_cmd_valid = 0;
  endtask

  task automatic wait_for_idle(int limit);
    int waited;
    waited = 0;
    wait_cycles(IDLE_LATENCY + 1);
    while (status_idle !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("the lane is not idle %0d cycles after its last request", limit));
    end
  endtask

  // Rule image of state 0 alone, with no match: every beat is zero
  task automatic load_rules();
    command(OP_RULES, 0);
    for (int beat = 0; beat < RULE_BEATS; beat++) begin
      page_wr_valid = 1;
      page_wr_index = 11'(beat);
      page_wr_data = '0;
      @(negedge clk);
    end
    page_wr_valid = 0;
    wait_for_idle(2000);
    if (status_rules_valid !== 1'b1) fail("status_rules_valid is not 1 after rule beat 259");
  endtask

  // One packet in beats of `split` bytes, each sent with a credit
  task automatic send_packet(byte unsigned bytes [$], int split);
    int position;
    position = 0;
    while (position < bytes.size()) begin
      int size;
      size = bytes.size() - position;
      if (size > split) size = split;
      while (input_credits == 0) @(negedge clk);
      cin_valid = 1;
      cin_data = '0;
      for (int index = 0; index < size; index++) cin_data[8 * index +: 8] = bytes[position + index];
      cin_bytes = 6'(size);
      cin_last = (position + size == bytes.size());
      input_credits--;
      position += size;
      @(negedge clk);
      cin_valid = 0;
      cin_last = 0;
    end
  endtask

  task automatic expect_report(logic [63:0] word, int limit);
    int waited;
    waited = 0;
    while (received.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("no report after %0d cycles, expected %s", limit, report_text(word)));
    end
    if (received[0] !== word)
      fail($sformatf("report %s, expected %s", report_text(received[0]), report_text(word)));
    void'(received.pop_front());
  endtask

  // ===============================================================
  // Streams
  // ===============================================================

  function automatic deflate_stream fixed_stream(int literals);
    deflate_stream stream;
    stream = new();
    stream.start_fixed(1);
    for (int index = 0; index < literals; index++) stream.literal(byte'(8'h41 + index));
    stream.end_block(1);
    stream.finish();
    return stream;
  endfunction

  function automatic deflate_stream stored_stream(int length);
    deflate_stream stream;
    stream = new();
    stream.start_stored(1, length);
    for (int index = 0; index < length; index++) stream.stored_byte(byte'(8'h61 + index));
    stream.finish();
    return stream;
  endfunction

  // Reserved block type, error 1 after no output
  function automatic deflate_stream reserved_stream();
    deflate_stream stream;
    stream = new();
    stream.put_bits(1, 1);
    stream.put_bits(3, 2);
    stream.finish();
    return stream;
  endfunction

  // START, then the stream whole as one packet, its last report and the
  // stream status at idle
  task automatic play(int flow, deflate_stream stream, int split, int start_gap, int kind, int code,
                      logic [1:0] final_status);
    command(OP_START, flow);
    wait_cycles(start_gap);
    send_packet(stream.data, split);
    stream_sent = 1;
    expect_report(report_word(kind, flow, code, stream.produced.size()), 4000);
    wait_for_idle(2000);
    if (status_stream !== final_status)
      fail($sformatf("status_stream is %0d at idle after the stream's last report, expected %0d", status_stream,
                     final_status));
  endtask

  // ===============================================================
  // Runs
  // ===============================================================

  // Stream status through reset, a rule load, each outcome of a stream and
  // a reset of an open stream
  task automatic run_status();
    reset_lane(16);
    wait_cycles(40);
    load_rules();

    command(OP_START, 16);
    wait_for_idle(200);
    if (status_stream !== STREAM_OPEN)
      fail($sformatf("status_stream is %0d at idle after START, expected %0d", status_stream, STREAM_OPEN));

    play(17, fixed_stream(5), 32, 0, KIND_END, 0, STREAM_ENDED);
    play(18, reserved_stream(), 32, 0, KIND_ERROR, 1, STREAM_FAILED);

    command(OP_START, 19);
    wait_for_idle(200);
    reset_lane(16);
    wait_cycles(40);
  endtask

  // Short streams whose beats follow the START at each small gap, in beats
  // of a few bytes, so that a stream's last word meets a waiting decoder
  task automatic run_idle();
    reset_lane(16);
    wait_cycles(40);
    load_rules();

    for (int literals = 0; literals < 3; literals++) begin
      for (int split = 1; split <= 4; split++) begin
        for (int gap = 0; gap < 6; gap++) begin
          play(20 + gap, fixed_stream(literals), split, gap, KIND_END, 0, STREAM_ENDED);
        end
      end
    end

    for (int length = 0; length < 4; length++) begin
      for (int split = 1; split <= 3; split++) begin
        for (int gap = 0; gap < 3; gap++) begin
          play(40 + gap, stored_stream(length), split, gap, KIND_END, 0, STREAM_ENDED);
        end
      end
    end
  endtask

  // One-byte packets with no stream open, sent while the report credits
  // are held back for 400 cycles, so that more packets wait than the
  // decoder counts as pending reports; each packet draws one error 6
  task automatic packets_without_stream(int flow, longint offset, int packets, string what);
    logic [63:0] word;
    int drawn;
    word = report_word(KIND_ERROR, flow, 6, offset);
    fork
      begin
        credits_held = 1;
        wait_cycles(400);
        credits_held = 0;
      end
    join_none
    for (int index = 0; index < packets; index++) begin
      byte unsigned one [$];
      one.push_back(byte'(index));
      send_packet(one, 32);
    end
    wait (!credits_held);
    wait_for_idle(4000);
    drawn = 0;
    while (received.size() > 0 && received[0] === word) begin
      void'(received.pop_front());
      drawn++;
    end
    if (received.size() != 0)
      fail($sformatf("%s: report %s, expected %s", what, report_text(received[0]), report_text(word)));
    else if (drawn != packets)
      fail($sformatf("%s: %0d of %0d packets drew error 6 with offset %0d, %0d reports missing", what, drawn, packets,
                     offset, packets - drawn));
    else
      note($sformatf("%s: %0d of %0d packets drew error 6 with offset %0d", what, drawn, packets, offset));
  endtask

  // Packets before the first START, where the decoder acts as after a
  // stream's end, then after a stream's end, then the next START
  task automatic run_after_end();
    reset_lane(16);
    wait_cycles(40);
    load_rules();

    packets_without_stream(0, 0, 60, "before the first START");
    if (status_stream !== STREAM_NONE)
      fail($sformatf("status_stream is %0d at idle with no stream started", status_stream));
    play(21, fixed_stream(5), 32, 0, KIND_END, 0, STREAM_ENDED);
    packets_without_stream(21, 5, 60, "after the stream's end");
    if (status_stream !== STREAM_ENDED)
      fail($sformatf("status_stream is %0d at idle after the stream's end", status_stream));
    play(22, fixed_stream(3), 32, 0, KIND_END, 0, STREAM_ENDED);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, clock %0.3f ns", test_name, clk_period_ns));

    case (test_name)
      "status":    run_status();
      "idle":      run_idle();
      "after_end": run_after_end();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    wait_cycles(20);
    if (received.size() != 0) fail($sformatf("unexpected report %s", report_text(received[0])));
    $display("BENCH PASS");
    $finish;
  end

endmodule
