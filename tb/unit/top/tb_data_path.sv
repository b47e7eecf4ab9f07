// ---------------------------------------------------------------------------
// tb_data_path.sv  Unit tests of the top's data path
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_data_path;
  import dse_pkg::*;

  // -------------------------------------------------------------------------
  // Clock, reset and design
  // -------------------------------------------------------------------------
  localparam logic [27:0] PAGE_BASE = 28'h0010_0;
  localparam logic [27:0] RULE_BASE = 28'h0008_0;
  localparam int          WINDOW_BYTES = 32 * (PAGE_BEATS - STATE_BEATS);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.444 clk = !clk;

  // Sequencer and register stand-ins
  logic              ctl_enable = 1'b1;
  logic              cmd_rule_load = 1'b0;
  logic              seq_lanes_on = 1'b0;
  logic              seq_power_down_req = 1'b0;
  logic              seq_power_lost = 1'b0;
  logic              seq_rule_load = 1'b0;
  logic              lane_reset_n = 1'b0;

  // Stream
  logic              s_axis_tvalid = 1'b0;
  logic              s_axis_tready;
  logic [255:0]      s_axis_tdata;
  logic [31:0]       s_axis_tkeep;
  logic              s_axis_tlast;
  logic [11:0]       s_axis_tuser;
  logic              m_axis_tvalid;
  logic              m_axis_tready = 1'b1;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tlast;

  // Memory
  logic              awvalid, awready, wvalid, wready, wlast, bvalid, bready;
  logic              arvalid, arready, rvalid, rready, rlast;
  logic [39:0]       awaddr, araddr;
  logic [7:0]        awlen, arlen;
  logic [255:0]      wdata, rdata;
  logic [31:0]       wstrb;
  logic [1:0]        bresp, rresp;

  // Lane links, lane side before the clamps
  logic [3:0]        cin_valid;
  logic [255:0]      cin_data;
  logic [5:0]        cin_bytes;
  logic              cin_last;
  logic [3:0]        page_cmd_valid;
  logic [1:0]        page_cmd_op;
  logic [10:0]       page_cmd_flow;
  logic              page_cmd_evict;
  logic [3:0]        page_wr_valid;
  logic [10:0]       page_wr_index;
  logic [255:0]      page_wr_data;
  logic [3:0]        page_rd_valid;
  logic [10:0]       page_rd_index;
  logic [3:0]        match_credit;
  logic [7:0]        cfg_rule_gen;
  logic [3:0]        lane_cin_credit, cin_credit;
  logic [3:0]        lane_rd_data_valid, page_rd_data_valid;
  logic [3:0][255:0] lane_rd_data, page_rd_data;
  logic [3:0]        lane_match_valid, match_valid;
  logic [3:0][63:0]  lane_match_data, match_data;
  logic [3:0]        lane_idle, status_idle;
  logic [3:0]        lane_rules_valid, status_rules_valid;
  logic [3:0][1:0]   lane_stream, status_stream;

  // Status
  logic              sts_ready, sts_rule_busy, sts_rules_valid;
  logic [7:0]        sts_rule_gen;
  logic [3:0]        sts_lane_busy;
  logic              evt_rule_done, evt_flow_lost, evt_axi_error;
  logic              dp_lanes_drained, dp_activity, dp_wake_req;

  dse_data_path u_dut (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .scan_en                     (1'b0),
    .s_axis_tvalid               (s_axis_tvalid),
    .s_axis_tready               (s_axis_tready),
    .s_axis_tdata                (s_axis_tdata),
    .s_axis_tkeep                (s_axis_tkeep),
    .s_axis_tlast                (s_axis_tlast),
    .s_axis_tuser                (s_axis_tuser),
    .m_axis_tvalid               (m_axis_tvalid),
    .m_axis_tready               (m_axis_tready),
    .m_axis_tdata                (m_axis_tdata),
    .m_axis_tlast                (m_axis_tlast),
    .m_axi_awvalid               (awvalid),
    .m_axi_awready               (awready),
    .m_axi_awaddr                (awaddr),
    .m_axi_awlen                 (awlen),
    .m_axi_wvalid                (wvalid),
    .m_axi_wready                (wready),
    .m_axi_wdata                 (wdata),
    .m_axi_wstrb                 (wstrb),
    .m_axi_wlast                 (wlast),
    .m_axi_bvalid                (bvalid),
    .m_axi_bready                (bready),
    .m_axi_bresp                 (bresp),
    .m_axi_arvalid               (arvalid),
    .m_axi_arready               (arready),
    .m_axi_araddr                (araddr),
    .m_axi_arlen                 (arlen),
    .m_axi_rvalid                (rvalid),
    .m_axi_rready                (rready),
    .m_axi_rdata                 (rdata),
    .m_axi_rresp                 (rresp),
    .m_axi_rlast                 (rlast),
    .cin_valid                   (cin_valid),
    .cin_data                    (cin_data),
    .cin_bytes                   (cin_bytes),
    .cin_last                    (cin_last),
    .cin_credit                  (cin_credit),
    .page_cmd_valid              (page_cmd_valid),
    .page_cmd_op                 (page_cmd_op),
    .page_cmd_flow               (page_cmd_flow),
    .page_cmd_evict              (page_cmd_evict),
    .page_wr_valid               (page_wr_valid),
    .page_wr_index               (page_wr_index),
    .page_wr_data                (page_wr_data),
    .page_rd_valid               (page_rd_valid),
    .page_rd_index               (page_rd_index),
    .page_rd_data_valid          (page_rd_data_valid),
    .page_rd_data                (page_rd_data),
    .match_valid                 (match_valid),
    .match_data                  (match_data),
    .match_credit                (match_credit),
    .cfg_rule_gen                (cfg_rule_gen),
    .status_idle                 (status_idle),
    .status_rules_valid          (status_rules_valid),
    .status_stream               (status_stream),
    .ctl_enable                  (ctl_enable),
    .ctl_page_base               (PAGE_BASE),
    .ctl_rule_base               (RULE_BASE),
    .cmd_rule_load               (cmd_rule_load),
    .sts_ready                   (sts_ready),
    .sts_rule_busy               (sts_rule_busy),
    .sts_rules_valid             (sts_rules_valid),
    .sts_rule_gen                (sts_rule_gen),
    .sts_lane_busy               (sts_lane_busy),
    .evt_rule_done               (evt_rule_done),
    .evt_flow_lost               (evt_flow_lost),
    .evt_axi_error               (evt_axi_error),
    .seq_lanes_on                (seq_lanes_on),
    .seq_power_down_req          (seq_power_down_req),
    .dp_lanes_drained            (dp_lanes_drained),
    .seq_power_lost              (seq_power_lost),
    .seq_rule_load               (seq_rule_load),
    .dp_activity                 (dp_activity),
    .dp_wake_req                 (dp_wake_req),
    .record_low_test_select      (1'b0),
    .record_low_test_enable      (1'b0),
    .record_low_test_write       (1'b0),
    .record_low_test_address     ('0),
    .record_low_test_write_data  ('0),
    .record_low_read_data        (),
    .record_high_test_select     (1'b0),
    .record_high_test_enable     (1'b0),
    .record_high_test_write      (1'b0),
    .record_high_test_address    ('0),
    .record_high_test_write_data ('0),
    .record_high_read_data       (),
    .park_test_select            (1'b0),
    .park_test_enable            (1'b0),
    .park_test_write             (1'b0),
    .park_test_address           ('0),
    .park_test_write_data        ('0),
    .park_read_data              (),
    .stage_test_select           (1'b0),
    .stage_test_enable           (1'b0),
    .stage_test_write            (1'b0),
    .stage_test_address          ('0),
    .stage_test_write_data       ('0),
    .stage_read_data             ()
  );

  tb_top_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (awvalid),
    .awready (awready),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .wvalid  (wvalid),
    .wready  (wready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .bvalid  (bvalid),
    .bready  (bready),
    .bresp   (bresp),
    .arvalid (arvalid),
    .arready (arready),
    .araddr  (araddr),
    .arlen   (arlen),
    .rvalid  (rvalid),
    .rready  (rready),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast)
  );

  // Lanes behind clamps that hold every lane output at 0 while they are off
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tb_top_lane #(.LANE(lane)) u_lane (
      .clk                (clk),
      .rst_n              (lane_reset_n),
      .cin_valid          (cin_valid[lane]),
      .cin_data           (cin_data),
      .cin_bytes          (cin_bytes),
      .cin_last           (cin_last),
      .cin_credit         (lane_cin_credit[lane]),
      .page_cmd_valid     (page_cmd_valid[lane]),
      .page_cmd_op        (page_cmd_op),
      .page_cmd_flow      (page_cmd_flow),
      .page_cmd_evict     (page_cmd_evict),
      .page_wr_valid      (page_wr_valid[lane]),
      .page_wr_index      (page_wr_index),
      .page_wr_data       (page_wr_data),
      .page_rd_valid      (page_rd_valid[lane]),
      .page_rd_index      (page_rd_index),
      .page_rd_data_valid (lane_rd_data_valid[lane]),
      .page_rd_data       (lane_rd_data[lane]),
      .match_valid        (lane_match_valid[lane]),
      .match_data         (lane_match_data[lane]),
      .match_credit       (match_credit[lane]),
      .cfg_rule_gen       (cfg_rule_gen),
      .status_idle        (lane_idle[lane]),
      .status_rules_valid (lane_rules_valid[lane]),
      .status_stream      (lane_stream[lane])
    );

    assign cin_credit[lane]         = seq_lanes_on && lane_cin_credit[lane];
    assign page_rd_data_valid[lane] = seq_lanes_on && lane_rd_data_valid[lane];
    assign page_rd_data[lane]       = seq_lanes_on ? lane_rd_data[lane] : '0;
    assign match_valid[lane]        = seq_lanes_on && lane_match_valid[lane];
    assign match_data[lane]         = seq_lanes_on ? lane_match_data[lane] : '0;
    assign status_idle[lane]        = seq_lanes_on && lane_idle[lane];
    assign status_rules_valid[lane] = seq_lanes_on && lane_rules_valid[lane];
    assign status_stream[lane]      = seq_lanes_on ? lane_stream[lane] : 2'd0;
  end

  // -------------------------------------------------------------------------
  // Cycle count and errors
  // -------------------------------------------------------------------------
  longint cycle = 0;
  int     errors = 0;
  string  test_name;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR tb: %s at cycle %0d", message, cycle);
    errors++;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Stream source
  // -------------------------------------------------------------------------
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [11:0]  user;
  } beat_t;

  beat_t  beats [$];
  int     valid_percent = 100;
  int     accepted_beats = 0;
  bit     stop_check = 1'b0;
  bit     stopped_seen = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(beats.pop_front());
      accepted_beats++;
      // The load request reaches the dispatcher a cycle after the command;
      // from then on the stream ends at the next packet boundary
      if (stop_check && stopped_seen) fail("beat accepted after the stream was to stop");
      if (stop_check && s_axis_tlast && u_dut.u_pager.rule_hold) stopped_seen = 1'b1;
    end
    if ((beats.size() != 0) && ($urandom_range(99) < valid_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= beats[0].data;
      s_axis_tkeep  <= beats[0].keep;
      s_axis_tlast  <= beats[0].last;
      s_axis_tuser  <= beats[0].user;
    end else if (!(s_axis_tvalid && !s_axis_tready)) begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Reference of every flow, as the lane model and the dispatcher act
  // -------------------------------------------------------------------------
  logic [1:0]  model_stream [2048];
  longint      model_length [2048];
  logic [7:0]  model_window [longint];
  logic [63:0] expected [2048][$];
  int          reports_seen = 0;
  int          reports_due = 0;
  bit          loss_window = 1'b0;
  bit          lost_seen [2048];
  int          lost_reports = 0;

  task automatic clear_model();
    for (int flow = 0; flow < 2048; flow++) begin
      model_stream[flow] = STREAM_NONE;
      model_length[flow] = 0;
      expected[flow].delete();
      lost_seen[flow] = 1'b0;
    end
    reports_due = 0;
  endtask

  function automatic logic [63:0] report(input logic [2:0] kind, input int flow,
                                         input logic [7:0] code, input longint offset);
    return {kind, 11'(flow), 2'b00, code, 40'(offset)};
  endfunction

  // One packet; its first byte is the code the lane model reports, and EE ends the stream
  task automatic packet(input int flow, input bit start, input int bytes, input logic [7:0] code);
    logic [255:0] data;
    int           left = bytes;
    int           count;
    bit           open;
    longint       position;

    if (start) begin
      model_stream[flow] = STREAM_OPEN;
      model_length[flow] = 0;
    end
    open     = model_stream[flow] == STREAM_OPEN;
    position = model_length[flow];
    if (open) begin
      model_length[flow] += bytes;
      if (code == 8'hEE) begin
        model_stream[flow] = STREAM_ENDED;
        expected[flow].push_back(report(REPORT_END, flow, 8'd0, model_length[flow]));
      end else begin
        expected[flow].push_back(report(REPORT_MATCH, flow, code, model_length[flow]));
      end
    end else begin
      expected[flow].push_back(report(REPORT_ERROR, flow, ERROR_AFTER_END, model_length[flow]));
    end
    reports_due++;

    for (int index = 0; left > 0; index++) begin
      count = (left > 32) ? 32 : left;
      for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom;
      if (index == 0) data[7:0] = code;
      for (int byte_index = count; byte_index < 32; byte_index++) data[8*byte_index +: 8] = 8'h00;
      if (open) begin
        for (int byte_index = 0; byte_index < count; byte_index++) begin
          model_window[longint'(flow) * WINDOW_BYTES + position % WINDOW_BYTES] = data[8*byte_index +: 8];
          position++;
        end
      end
      beats.push_back('{data, (33'd1 << count) - 33'd1, left <= 32, {start, 11'(flow)}});
      left -= count;
    end
  endtask

  function automatic logic [7:0] random_code();
    logic [7:0] code;
    do code = 8'($urandom); while (code == 8'hEE);
    return code;
  endfunction

  // A report that lane L sent, taken from its list
  function automatic bit lane_sent(input int lane, input logic [63:0] word);
    case (lane)
      0: if (g_lane[0].u_lane.sent.exists(word) && (g_lane[0].u_lane.sent[word] > 0)) begin
           g_lane[0].u_lane.sent[word]--;
           return 1'b1;
         end
      1: if (g_lane[1].u_lane.sent.exists(word) && (g_lane[1].u_lane.sent[word] > 0)) begin
           g_lane[1].u_lane.sent[word]--;
           return 1'b1;
         end
      2: if (g_lane[2].u_lane.sent.exists(word) && (g_lane[2].u_lane.sent[word] > 0)) begin
           g_lane[2].u_lane.sent[word]--;
           return 1'b1;
         end
      default: if (g_lane[3].u_lane.sent.exists(word) && (g_lane[3].u_lane.sent[word] > 0)) begin
           g_lane[3].u_lane.sent[word]--;
           return 1'b1;
         end
    endcase
    return 1'b0;
  endfunction

  // Reports, checked flow by flow in order, and each against the lane it names
  int ready_percent = 100;
  always @(posedge clk) begin
    int flow;
    logic [63:0] word;
    if (!rst_n || !sts_ready) begin
      if (m_axis_tvalid) fail("report valid during reset or record clear");
    end
    if (m_axis_tvalid && m_axis_tready) begin
      word = m_axis_tdata & ~(64'd3 << 48);
      flow = int'(m_axis_tdata[60:50]);
      reports_seen++;
      if (!lane_sent(int'(m_axis_tdata[49:48]), word)
          && !((m_axis_tdata[63:61] == REPORT_LOST)
               || ((m_axis_tdata[63:61] == REPORT_ERROR) && (m_axis_tdata[47:40] == ERROR_AFTER_END)))) begin
        fail($sformatf("report %h names a lane that did not send it", m_axis_tdata));
      end
      if (!m_axis_tlast) fail("report without TLAST");
      if (loss_window && (m_axis_tdata[63:61] == REPORT_LOST)) begin
        if (lost_seen[flow]) fail($sformatf("second flow-lost report of flow %0d", flow));
        lost_seen[flow] = 1'b1;
        lost_reports++;
        reports_due -= expected[flow].size();
        expected[flow].delete();
      end else if (expected[flow].size() == 0) begin
        fail($sformatf("unexpected report %h", m_axis_tdata));
      end else if (expected[flow][0] != word) begin
        fail($sformatf("flow %0d report %h, expected %h", flow, word, expected[flow][0]));
        void'(expected[flow].pop_front());
        reports_due--;
      end else begin
        void'(expected[flow].pop_front());
        reports_due--;
      end
    end
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  // -------------------------------------------------------------------------
  // A new stream of a flow starts only after its last eviction is written
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && (page_cmd_valid != '0) && (page_cmd_valid != '1) && (page_cmd_op == PAGE_START)
        && (u_memory.writes_due((longint'(PAGE_BASE) + 9 * longint'(page_cmd_flow)) << 7, PAGE_BEATS) != 0)) begin
      fail($sformatf("START of flow %0d before its eviction was written", page_cmd_flow));
    end
  end

  // -------------------------------------------------------------------------
  // Port rules during reset and record clear
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    // In a four-state simulation no control output may be unknown out of reset
    if (rst_n && $isunknown({s_axis_tready, m_axis_tvalid, awvalid, wvalid, bready, arvalid, rready,
                             cin_valid, page_cmd_valid, page_wr_valid, page_rd_valid, match_credit,
                             sts_ready, sts_rule_busy, sts_rules_valid, sts_rule_gen, sts_lane_busy,
                             evt_rule_done, evt_flow_lost, evt_axi_error, dp_lanes_drained,
                             dp_activity, dp_wake_req})) begin
      fail("control output unknown");
    end
    if (!sts_ready) begin
      if (s_axis_tready) fail("stream ready before the records are cleared");
      if (awvalid || wvalid || arvalid || rready || bready) fail("AXI valid or ready before the records are cleared");
    end
  end

  // -------------------------------------------------------------------------
  // Swap measurement
  // -------------------------------------------------------------------------
  typedef struct {
    int flow;
    int start;
    int beats;
  } burst_t;

  burst_t read_bursts [$];
  burst_t write_bursts [$];
  int     read_done_beats;
  int     write_done_beats;
  int     measure_fill = -1;
  int     measure_evict = -1;
  longint first_read = -1;
  longint last_read = -1;
  longint last_write = -1;
  int     fill_beats = 0;
  int     evict_beats = 0;

  function automatic int page_flow(input logic [39:0] address);
    return int'((address[39:12] - PAGE_BASE) / 9);
  endfunction

  function automatic int page_beat(input logic [39:0] address);
    return int'((address[39:12] - PAGE_BASE) % 9) * 128 + int'(address[11:5]);
  endfunction

  // Every written page beat must be the beat the lane gave for that page,
  // with the window bytes at or past the history of its state beat 0 cleared
  typedef struct {
    int flow;
    int beat;
  } request_t;

  request_t     lane_reads [4][$];
  logic [255:0] evicted [longint];
  int           evicted_history [2048];

  function automatic logic [255:0] page_content(input logic [255:0] data, input int beat, input int history);
    for (int lane_byte = 0; lane_byte < 32; lane_byte++) begin
      if ((beat >= STATE_BEATS) && (32 * (beat - STATE_BEATS) + lane_byte >= history)) begin
        data[8*lane_byte +: 8] = 8'd0;
      end
    end
    return data;
  endfunction
  int           write_beat_index;
  int           write_checks = 0;

  always @(posedge clk) begin
    longint fill_key;
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) lane_reads[lane].delete();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (page_rd_data_valid[lane]) begin
          if (lane_reads[lane].size() == 0) begin
            fail($sformatf("page read data from lane %0d without a request", lane));
          end else begin
            if (lane_reads[lane][0].beat == 0) begin
              evicted_history[lane_reads[lane][0].flow] = int'(page_rd_data[lane][99:84]);
            end
            evicted[longint'(lane_reads[lane][0].flow) * 2048 + lane_reads[lane][0].beat]
              = page_content(page_rd_data[lane], lane_reads[lane][0].beat,
                             evicted_history[lane_reads[lane][0].flow]);
            void'(lane_reads[lane].pop_front());
          end
        end
        if (page_rd_valid[lane]) begin
          lane_reads[lane].push_back('{int'(u_dut.u_pager.old_flow_q), int'(page_rd_index)});
        end
        // Every filled page beat must be the beat its lane gave at the eviction
        if (page_wr_valid[lane] && !u_dut.u_pager.rule_running_q) begin
          fill_key = longint'(u_dut.u_pager.new_flow_q) * 2048 + longint'(page_wr_index);
          if (evicted.exists(fill_key) && (evicted[fill_key] != page_wr_data)) begin
            fail($sformatf("fill beat %0d of flow %0d differs from its evicted beat%s", page_wr_index,
                           u_dut.u_pager.new_flow_q, u_dut.u_pager.uses_prefetch_q ? " (prefetched)" : ""));
          end
        end
        if (!seq_lanes_on) lane_reads[lane].delete();
      end
    end
  end

  always @(posedge clk) begin
    longint key;
    if (!rst_n) begin
      read_bursts.delete();
      write_bursts.delete();
      read_done_beats  = 0;
      write_done_beats = 0;
    end else begin
      if (arvalid && arready) read_bursts.push_back('{page_flow(araddr), page_beat(araddr), int'(arlen) + 1});
      if (awvalid && awready) write_bursts.push_back('{page_flow(awaddr), page_beat(awaddr), int'(awlen) + 1});
      if (rvalid && rready) begin
        if (read_bursts[0].flow == measure_fill) begin
          if (first_read < 0) first_read = cycle;
          fill_beats++;
          if (fill_beats == PAGE_BEATS) last_read = cycle;
        end
        read_done_beats++;
        if (read_done_beats == read_bursts[0].beats) begin
          void'(read_bursts.pop_front());
          read_done_beats = 0;
        end
      end
      if (wvalid && wready) begin
        key = longint'(write_bursts[0].flow) * 2048 + write_bursts[0].start + write_done_beats;
        if (wstrb != '0) begin
          write_checks++;
          if (!evicted.exists(key)) fail("written page beat that no lane gave");
          else if (evicted[key] != wdata) fail($sformatf("page beat %0d of flow %0d differs from the expected beat",
                                                          write_bursts[0].start + write_done_beats,
                                                          write_bursts[0].flow));
        end
        if (write_bursts[0].flow == measure_evict) begin
          evict_beats++;
          if (evict_beats == PAGE_BEATS) last_write = cycle;
        end
        write_done_beats++;
        if (write_done_beats == write_bursts[0].beats) begin
          void'(write_bursts.pop_front());
          write_done_beats = 0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Counts of the paths a test went through
  // -------------------------------------------------------------------------
  int count_spill = 0;
  int count_staged_ops = 0;
  int count_staged_beats = 0;
  int count_reclaims = 0;
  int count_restarts = 0;
  int count_drops = 0;
  int count_start_evicts = 0;
  int count_swaps = 0;
  int count_w_stalls = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_pager.spill_write_go) count_spill++;
      if (u_dut.u_pager.stage_read_go) count_staged_beats++;
      if (wvalid && !wready) count_w_stalls++;
      if (u_dut.u_dispatcher.r1_go && u_dut.u_dispatcher.do_drop) count_drops++;
      if (u_dut.u_dispatcher.restart_ready != '0) count_restarts++;
      if (u_dut.u_pager.op_setup_q) begin
        if (u_dut.u_pager.uses_prefetch_q) count_staged_ops++;
        if (u_dut.u_pager.old_mode_q == 2'd2) count_reclaims++;
        if ((u_dut.u_pager.old_mode_q == 2'd1) && (u_dut.u_pager.new_mode_q == 2'd1)) count_start_evicts++;
        if ((u_dut.u_pager.old_mode_q == 2'd1) && (u_dut.u_pager.new_mode_q == 2'd2)) count_swaps++;
      end
    end
  end

  task automatic print_counts();
    $display("FIGURE paths: swaps %0d, starts with eviction %0d, reclaims %0d, restarts %0d, drops %0d",
             count_swaps, count_start_evicts, count_reclaims, count_restarts, count_drops);
    $display("FIGURE paths: prefetched fills %0d (%0d staged beats), spilled beats %0d, W stalls %0d",
             count_staged_ops, count_staged_beats, count_spill, count_w_stalls);
  endtask

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------
  // Core reset, record clear, lanes on and the rule load after power-up
  task automatic start_up();
    rst_n        = 1'b0;
    lane_reset_n = 1'b0;
    seq_lanes_on = 1'b0;
    wait_cycles(40);
    @(negedge clk);
    rst_n = 1'b1;
    while (!(sts_ready)) @(posedge clk);
    power_up();
  endtask

  task automatic power_up();
    wait_cycles(4);
    lane_reset_n = 1'b1;
    wait_cycles(16);
    @(negedge clk);
    seq_lanes_on = 1'b1;
    wait_cycles(2);
    @(negedge clk);
    seq_rule_load = 1'b1;
    @(negedge clk);
    seq_rule_load = 1'b0;
    while (!(evt_rule_done)) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic power_off();
    @(negedge clk);
    seq_lanes_on = 1'b0;
    lane_reset_n = 1'b0;
  endtask

  // Wait until every report has come and the lanes and pager are idle
  task automatic wait_quiet(input int limit = 200000);
    int waited = 0;
    int calm = 0;
    while ((calm < 40) && (waited < limit)) begin
      @(posedge clk);
      waited++;
      if ((reports_due == 0) && (beats.size() == 0) && (sts_lane_busy == '0)
          && u_dut.u_pager.pager_idle && !s_axis_tvalid) begin
        calm++;
      end else begin
        calm = 0;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("not quiet after %0d cycles, %0d reports due", limit, reports_due));
      dump_state();
    end
  endtask

  // State of the units, printed when a test hangs
  task automatic dump_state();
    $display("STATE r1 valid %0d first %0d flow %0d start %0d record %h, port beats %0d, report %0d",
             u_dut.u_dispatcher.r1_valid_q, u_dut.u_dispatcher.r1_first_q, u_dut.u_dispatcher.r1_flow_q,
             u_dut.u_dispatcher.r1_start_q, u_dut.u_dispatcher.r1_record, beats.size(),
             u_dut.u_dispatcher.report_valid_q);
    for (int lane = 0; lane < 4; lane++) begin
      $display("STATE lane %0d state %0d flow %0d busy %0d request %0d out %0d/%0d/%0d ring %0d/%0d credit %0d settle %0d idle %0d mark %0d queue %0d",
               lane, u_dut.u_dispatcher.lane_state_q[lane], u_dut.u_dispatcher.lane_flow_q[lane],
               u_dut.u_dispatcher.op_busy_q[lane], u_dut.u_dispatcher.request_q[lane],
               u_dut.u_dispatcher.out_valid_q[lane], u_dut.u_dispatcher.out_flow_q[lane],
               u_dut.u_dispatcher.out_written_q[lane], u_dut.u_dispatcher.reserved_q[lane],
               u_dut.u_dispatcher.written_q[lane], u_dut.u_dispatcher.credit_q[lane],
               u_dut.u_dispatcher.settle_q[lane], u_dut.u_dispatcher.idle_q[lane],
               u_dut.u_dispatcher.mark_valid_q[lane], u_dut.u_merger.used_q[lane]);
    end
    $display("STATE pager op %0d lane %0d old %0d/%0d new %0d/%0d cmd %0d evict %0d landed %0d loaded %0d accepted %0d fill %0d/%0d r %0d/%0d/%0d",
             u_dut.u_pager.op_active_q, u_dut.u_pager.op_lane_q, u_dut.u_pager.old_mode_q,
             u_dut.u_pager.old_flow_q, u_dut.u_pager.new_mode_q, u_dut.u_pager.new_flow_q,
             u_dut.u_pager.cmd_sent_q, u_dut.u_pager.evict_next_q, u_dut.u_pager.landed_q,
             u_dut.u_pager.w_loaded_q, u_dut.u_pager.w_accepted_q, u_dut.u_pager.fill_next_q,
             u_dut.u_pager.fill_written_q, u_dut.u_pager.r_discard_q, u_dut.u_pager.r_stage_q,
             u_dut.u_pager.r_op_q);
    $display("STATE merger queues %h, out entries wait for %h reports",
             u_dut.u_merger.used_q, u_dut.u_dispatcher.out_reports_q);
  endtask

  task automatic start_four(input int first_flow);
    for (int lane = 0; lane < 4; lane++) begin
      packet(first_flow + lane, 1'b1, 40 + 16 * lane, random_code());
    end
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        packet(first_flow + lane, 1'b0, 64 + $urandom_range(200), random_code());
      end
    end
  endtask

  function automatic int lane_of(input int flow);
    for (int lane = 0; lane < 4; lane++) begin
      if ((u_dut.u_dispatcher.lane_state_q[lane] != 2'd0)
          && (int'(u_dut.u_dispatcher.lane_flow_q[lane]) == flow)) begin
        return lane;
      end
    end
    return -1;
  endfunction

  task automatic lane_gap(input int gap);
    g_lane[0].u_lane.consume_gap = gap;
    g_lane[1].u_lane.consume_gap = gap;
    g_lane[2].u_lane.consume_gap = gap;
    g_lane[3].u_lane.consume_gap = gap;
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------
  // A swap at one beat a cycle each way, without prefetch
  task automatic test_swap();
    int cycles;
    start_up();
    start_four(0);
    wait_quiet();

    // A new stream on an occupied lane evicts flow 0 behind the START
    packet(4, 1'b1, 300, random_code());
    wait_quiet();
    if (lane_of(0) >= 0) fail("flow 0 still resident");

    // Flow 0 again: swap into the lane of flow 4 or of another idle flow
    measure_fill = 0;
    packet(0, 1'b0, 100, random_code());
    while (!(lane_of(0) >= 0)) @(posedge clk);
    while (!(u_dut.u_pager.op_active_q && u_dut.u_pager.tracked_q)) @(posedge clk);
    measure_evict = int'(u_dut.u_pager.old_flow_q);
    wait_quiet();
    if ((first_read < 0) || (last_read < 0) || (last_write < 0)) begin
      fail("swap not seen");
    end else begin
      cycles = int'(((last_read > last_write) ? last_read : last_write) - first_read);
      $display("FIGURE swap_cycles %0d (fill of flow 0, eviction of flow %0d)", cycles, measure_evict);
      if (cycles > 1100) fail("swap longer than 1,100 cycles");
    end

    // Every flow carries on with its own state
    for (int flow = 0; flow < 5; flow++) packet(flow, 1'b0, 90, random_code());
    wait_quiet();
  endtask

  // A page is read only after the write responses of its eviction
  int axi_errors = 0;
  always @(posedge clk) if (evt_axi_error) axi_errors++;

  task automatic test_fill_after_eviction();
    start_up();
    u_memory.b_delay = 400;
    u_memory.error_next_b = 1'b1;
    u_memory.error_next_r = 1'b1;
    start_four(0);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      // Flow 8 + round takes a lane, and the evicted flow comes straight back
      packet(8 + round, 1'b1, 64, random_code());
      while (!(lane_of(8 + round) >= 0)) @(posedge clk);
      for (int flow = 0; flow < 4; flow++) begin
        if (lane_of(flow) < 0) packet(flow, 1'b0, 70, random_code());
      end
      wait_quiet();
    end
    for (int flow = 0; flow < 4; flow++) packet(flow, 1'b0, 50, random_code());
    wait_quiet();
    if (axi_errors != 2) fail($sformatf("%0d AXI error events for one B and one R error", axi_errors));
    $display("FIGURE b_delay %0d cycles, restores %0d", u_memory.b_delay,
             g_lane[0].u_lane.restores + g_lane[1].u_lane.restores
             + g_lane[2].u_lane.restores + g_lane[3].u_lane.restores);
  endtask

  // Single-beat packets of one flow in consecutive cycles
  task automatic test_back_to_back();
    start_up();
    lane_gap(1);
    packet(20, 1'b1, 5, random_code());
    for (int index = 0; index < 30; index++) packet(20, 1'b0, 1 + (index % 32), random_code());
    for (int index = 0; index < 40; index++) begin
      packet(21 + (index % 3), (index < 3), 7, random_code());
    end
    // A flow that ends, then packets after its end while it is resident
    packet(30, 1'b1, 10, random_code());
    packet(30, 1'b0, 10, 8'hEE);
    packet(30, 1'b0, 10, random_code());
    packet(30, 1'b0, 10, random_code());
    packet(30, 1'b1, 10, random_code());
    packet(30, 1'b0, 10, random_code());
    // Packets of flows that never started
    packet(31, 1'b0, 10, random_code());
    packet(31, 1'b0, 10, random_code());
    wait_quiet();
  endtask

  // New streams on occupied lanes, then the old flows again
  task automatic test_new_stream();
    start_up();
    for (int pass = 0; pass < 2; pass++) begin
      u_memory.ready_percent = (pass == 0) ? 100 : 30;
      start_four(40 + 10 * pass);
      wait_quiet();
      for (int flow = 0; flow < 4; flow++) packet(60 + 10 * pass + flow, 1'b1, 200, random_code());
      for (int flow = 0; flow < 4; flow++) packet(40 + 10 * pass + flow, 1'b0, 120, random_code());
      for (int flow = 0; flow < 4; flow++) packet(60 + 10 * pass + flow, 1'b0, 80, random_code());
      wait_quiet();
    end
  endtask

  // Software rule load during traffic
  task automatic test_rule_load();
    logic [255:0] sum;
    start_up();
    start_four(0);
    for (int flow = 0; flow < 4; flow++) packet(flow, 1'b0, 2000, random_code());
    while (!(accepted_beats > 20)) @(posedge clk);
    @(negedge clk);
    cmd_rule_load = 1'b1;
    stop_check    = 1'b1;
    @(negedge clk);
    cmd_rule_load = 1'b0;
    while (!(evt_rule_done)) @(posedge clk);
    stop_check = 1'b0;
    if (!stopped_seen && (beats.size() != 0)) fail("stream did not stop at a packet boundary");
    if (sts_rule_gen != 8'd1) fail("rule generation not advanced");
    sum = '0;
    for (int beat = 0; beat < RULE_BEATS; beat++) begin
      sum = sum + (u_memory.peek((longint'(RULE_BASE) << 7) + beat) ^ {16{16'(beat)}});
    end
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: if ((g_lane[0].u_lane.rule_loads != 2) || (g_lane[0].u_lane.rule_sum != sum)
               || (g_lane[0].u_lane.rule_generation != 8'd1)) fail("lane 0 rules");
        1: if ((g_lane[1].u_lane.rule_loads != 2) || (g_lane[1].u_lane.rule_sum != sum)
               || (g_lane[1].u_lane.rule_generation != 8'd1)) fail("lane 1 rules");
        2: if ((g_lane[2].u_lane.rule_loads != 2) || (g_lane[2].u_lane.rule_sum != sum)
               || (g_lane[2].u_lane.rule_generation != 8'd1)) fail("lane 2 rules");
        default: if ((g_lane[3].u_lane.rule_loads != 2) || (g_lane[3].u_lane.rule_sum != sum)
               || (g_lane[3].u_lane.rule_generation != 8'd1)) fail("lane 3 rules");
      endcase
    end
    // A second request while one runs is ignored
    for (int flow = 0; flow < 4; flow++) packet(flow, 1'b0, 100, random_code());
    wait_quiet();
    $display("FIGURE rule_generation %0d", sts_rule_gen);
  endtask

  // Loss of VDD_LANE in the middle of a swap
  task automatic test_power_loss();
    int resident [$];
    int zero_before;
    start_up();
    start_four(0);
    wait_quiet();
    u_memory.ready_percent = 60;
    packet(4, 1'b1, 100, random_code());
    wait_quiet();
    packet(0, 1'b0, 100, random_code());
    while (!(u_dut.u_pager.op_active_q && (u_dut.u_pager.w_accepted_q > 11'd300))) @(posedge clk);

    // Flows in the lanes and an unfinished eviction are lost
    for (int lane = 0; lane < 4; lane++) begin
      if (u_dut.u_dispatcher.lane_state_q[lane] != 2'd0) resident.push_back(int'(u_dut.u_dispatcher.lane_flow_q[lane]));
    end
    resident.push_back(int'(u_dut.u_pager.old_flow_q));
    zero_before = u_memory.zero_strobe_beats;
    loss_window = 1'b1;
    @(negedge clk);
    seq_power_lost = 1'b1;
    seq_lanes_on   = 1'b0;
    lane_reset_n   = 1'b0;
    @(negedge clk);
    seq_power_lost = 1'b0;
    fork
      begin
        while (!(evt_flow_lost)) @(posedge clk);
      end
      begin
        wait_cycles(20000);
        fail("no flow-lost event");
      end
    join_any
    disable fork;
    while (!(u_dut.u_pager.pager_idle)) @(posedge clk);
    wait_cycles(50);
    if (u_memory.write_queue.size() != 0 || u_memory.read_queue.size() != 0) fail("AXI transactions left open");
    if (u_memory.zero_strobe_beats == zero_before) fail("no burst completed with empty strobes");
    foreach (resident[index]) begin
      if (!lost_seen[resident[index]]) fail($sformatf("no flow-lost report for flow %0d", resident[index]));
      model_stream[resident[index]] = STREAM_FAILED;
      model_length[resident[index]] = 0;
    end
    $display("FIGURE lost_flows %0d, empty-strobe beats %0d", lost_reports,
             u_memory.zero_strobe_beats - zero_before);
    loss_window = 1'b0;

    // Power comes back; lost streams draw error 6, new streams run
    power_up();
    for (int flow = 0; flow < 5; flow++) packet(flow, 1'b0, 40, random_code());
    for (int flow = 0; flow < 5; flow++) packet(flow, 1'b1, 40, random_code());
    wait_quiet();
  endtask

  // Core reset at several points of a swap
  task automatic test_reset_mid_swap();
    int points [5] = '{1, 40, 300, 700, 1020};
    foreach (points[index]) begin
      start_up();
      clear_model();
      start_four(0);
      wait_quiet();
      packet(4, 1'b1, 100, random_code());
      wait_quiet();
      packet(0, 1'b0, 100, random_code());
      while (!(u_dut.u_pager.op_active_q && (u_dut.u_pager.w_accepted_q >= 11'(points[index])))) @(posedge clk);
      @(negedge clk);
      rst_n        = 1'b0;
      lane_reset_n = 1'b0;
      seq_lanes_on = 1'b0;
      beats.delete();
      clear_model();
      wait_cycles(32);
      @(negedge clk);
      rst_n = 1'b1;
      // A beat offered in the first cycle after the reset waits for the clear
      packet(0, 1'b0, 30, random_code());
      packet(4, 1'b0, 30, random_code());
      while (!(sts_ready)) @(posedge clk);
      power_up();
      packet(0, 1'b1, 30, random_code());
      packet(4, 1'b1, 30, random_code());
      packet(0, 1'b0, 30, random_code());
      wait_quiet();
      $display("FIGURE reset after %0d eviction beats: pass", points[index]);
    end
  endtask

  // Power-down drain, parking while off, and wake
  task automatic test_power_down();
    start_up();
    start_four(0);
    wait_quiet();
    @(negedge clk);
    seq_power_down_req = 1'b1;
    while (!(dp_lanes_drained)) @(posedge clk);
    power_off();
    seq_power_down_req = 1'b0;
    for (int flow = 0; flow < 4; flow++) packet(flow, 1'b0, 60, random_code());
    while (!(dp_wake_req)) @(posedge clk);
    wait_cycles(100);
    power_up();
    wait_quiet();
  endtask

  // A flow that waits for a lane has its page prefetched, and the swap
  // takes the staged beats; once at full rate and once with W stalls
  task automatic test_prefetch();
    int staged_before;
    start_up();
    start_four(0);
    wait_quiet();
    for (int pass = 0; pass < 2; pass++) begin
      u_memory.ready_percent = (pass == 0) ? 100 : 40;
      // Flow 4 + pass takes the lane of a flow, which leaves its page in memory
      packet(4 + pass, 1'b1, 64, random_code());
      wait_quiet();
      // Every lane busy for a while, then the evicted flow comes back
      lane_gap(12);
      for (int flow = 0; flow < 6; flow++) begin
        if ((lane_of(flow) >= 0) && (model_stream[flow] == STREAM_OPEN)) packet(flow, 1'b0, 1500, random_code());
      end
      staged_before = count_staged_beats;
      for (int flow = 0; flow < 6; flow++) begin
        if ((lane_of(flow) < 0) && (model_stream[flow] == STREAM_OPEN)) packet(flow, 1'b0, 200, random_code());
      end
      wait_quiet();
      lane_gap(6);
      if (count_staged_beats == staged_before) fail("no staged beat went into a lane");
    end
    for (int flow = 0; flow < 6; flow++) packet(flow, 1'b0, 90, random_code());
    wait_quiet();
  endtask

  // A page holds its stream's bytes below the history of its state beat 0
  // and zeros from there on
  task automatic check_page(input int flow);
    longint       address = (longint'(PAGE_BASE) + 9 * longint'(flow)) << 7;
    int           history = (model_length[flow] > WINDOW_BYTES) ? WINDOW_BYTES : int'(model_length[flow]);
    int           wrong = 0;
    logic [255:0] beat;
    logic [255:0] want;

    beat = u_memory.peek(address);
    if (int'(beat[99:84]) != history) begin
      fail($sformatf("page of flow %0d: history %0d, expected %0d", flow, beat[99:84], history));
    end
    for (int index = 0; index < PAGE_BEATS - STATE_BEATS; index++) begin
      for (int lane_byte = 0; lane_byte < 32; lane_byte++) begin
        want[8*lane_byte +: 8] = 8'd0;
        if (32 * index + lane_byte < history) begin
          want[8*lane_byte +: 8] = model_window[longint'(flow) * WINDOW_BYTES + 32 * index + lane_byte];
        end
      end
      beat = u_memory.peek(address + STATE_BEATS + index);
      if (beat != want) begin
        if (wrong == 0) $display("page of flow %0d, window beat %0d: %h, expected %h", flow, index, beat, want);
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("page of flow %0d: %0d window beats differ from the stream's bytes (history %0d)",
                     flow, wrong, history));
    end
    $display("FIGURE page of flow %0d: history %0d, %0d window beats differ", flow, history, wrong);
  endtask

  // Short new streams start over the windows of long ones, which come back
  // and evict them; every page is then checked byte by byte. Once at full W
  // rate, with the longest stream past the window's size, and once with W
  // stalls that send evicted beats through the spill ring.
  task automatic test_history();
    int sizes [4] = '{100, 32, 33, 1};
    int long_base;
    int short_base;
    int spill_before;
    start_up();
    for (int pass = 0; pass < 2; pass++) begin
      long_base              = 200 + 20 * pass;
      short_base             = long_base + 10;
      u_memory.ready_percent = (pass == 0) ? 100 : 30;
      spill_before           = count_spill;

      for (int lane = 0; lane < 4; lane++) packet(long_base + lane, 1'b1, 700 + 77 * lane, random_code());
      for (int round = 0; round < ((pass == 0) ? 24 : 2); round++) packet(long_base, 1'b0, 1500, random_code());
      wait_quiet();
      for (int lane = 0; lane < 4; lane++) packet(short_base + lane, 1'b1, sizes[lane], random_code());
      wait_quiet();
      for (int lane = 0; lane < 4; lane++) packet(long_base + lane, 1'b0, 45, random_code());
      wait_quiet();

      // Power-down evicts every page that is still in a lane
      @(negedge clk);
      seq_power_down_req = 1'b1;
      while (!(dp_lanes_drained)) @(posedge clk);
      power_off();
      seq_power_down_req = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        check_page(long_base + lane);
        check_page(short_base + lane);
      end
      if ((pass == 1) && (count_spill == spill_before)) fail("no evicted beat went through the spill ring");
      wait_cycles(100);
      power_up();
    end
  endtask

  // Flows that move between lanes, or draw error 6, while reports back up
  task automatic test_report_order();
    start_up();
    for (int round = 0; round < 4; round++) begin
      // Reports of flows 10 and 11 wait in their lanes' queues while flow 10
      // ends and is dropped, and flow 11 moves to another lane
      clear_model();
      start_four(10);
      wait_quiet();
      ready_percent = 0;
      packet(10, 1'b0, 30, random_code());
      packet(10, 1'b0, 30, 8'hEE);
      packet(11, 1'b0, 30, random_code());
      packet(11, 1'b0, 30, random_code());
      wait_cycles(400);
      packet(14 + round, 1'b1, 30, random_code());
      packet(10, 1'b0, 30, random_code());
      packet(15 + round, 1'b1, 30, random_code());
      packet(11, 1'b0, 30, random_code());
      wait_cycles(3000 + 97 * round);
      ready_percent = 100;
      wait_quiet();
      for (int flow = 10; flow < 20; flow++) packet(flow, 1'b1, 10, 8'hEE);
      wait_quiet();
    end

    // Random traffic with reports backed up
    clear_model();
    ready_percent = 4;
    lane_gap(1);
    for (int index = 0; index < 160; index++) begin
      int flow = index % 6;
      if ((model_stream[flow] != STREAM_OPEN) && ($urandom_range(3) == 0)) begin
        packet(flow, 1'b1, 1 + $urandom_range(60), random_code());
      end else if ($urandom_range(9) == 0) begin
        packet(flow, 1'b0, 1 + $urandom_range(60), 8'hEE);
      end else begin
        packet(flow, 1'b0, 1 + $urandom_range(60), random_code());
      end
    end
    wait_quiet(2000000);
    ready_percent = 100;
  endtask

  // Random traffic on more flows than lanes, with stalls on every channel
  task automatic test_stress();
    int flows = 9;
    start_up();
    u_memory.ready_percent  = 70;
    u_memory.rvalid_percent = 80;
    u_memory.b_delay        = 30;
    ready_percent           = 80;
    valid_percent           = 90;
    for (int index = 0; index < 400; index++) begin
      int flow = $urandom_range(flows - 1);
      int choice = $urandom_range(99);
      if (model_stream[flow] == STREAM_NONE || choice < 5) begin
        packet(flow, 1'b1, 1 + $urandom_range(400), random_code());
      end else if (choice < 8) begin
        packet(flow, 1'b0, 1 + $urandom_range(100), 8'hEE);
      end else begin
        packet(flow, 1'b0, 1 + $urandom_range(2000), random_code());
      end
      if (index % 40 == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          case (lane)
            0: g_lane[0].u_lane.consume_gap = $urandom_range(1, 6);
            1: g_lane[1].u_lane.consume_gap = $urandom_range(1, 6);
            2: g_lane[2].u_lane.consume_gap = $urandom_range(1, 6);
            default: g_lane[3].u_lane.consume_gap = $urandom_range(1, 6);
          endcase
        end
      end
      while (beats.size() > 400) @(posedge clk);
    end
    wait_quiet(2000000);
    $display("FIGURE stress: %0d reports, %0d restores", reports_seen,
             g_lane[0].u_lane.restores + g_lane[1].u_lane.restores
             + g_lane[2].u_lane.restores + g_lane[3].u_lane.restores);
  endtask

  // -------------------------------------------------------------------------
  // Trace of page traffic, with +trace
  // -------------------------------------------------------------------------
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (awvalid && awready) $display("%0d AW %h len %0d", cycle, awaddr, awlen);
      if (arvalid && arready) $display("%0d AR %h len %0d", cycle, araddr, arlen);
      if (wvalid && wready && (wlast || (write_done_beats < 2)))
        $display("%0d W %0d of %0d: %h strobe %h", cycle, write_done_beats, write_bursts[0].beats,
                 wdata[63:0], wstrb);
      if (rvalid && rready && (read_done_beats < 2))
        $display("%0d R %0d of %0d: %h", cycle, read_done_beats, read_bursts[0].beats, rdata[63:0]);
      if ((page_wr_valid != '0) && (page_wr_index < 11'd2))
        $display("%0d PAGE WR %b %0d: %h", cycle, page_wr_valid, page_wr_index, page_wr_data[63:0]);
      if ((page_rd_valid != '0) && (page_rd_index < 11'd2))
        $display("%0d PAGE RD %b %0d", cycle, page_rd_valid, page_rd_index);
      if (bvalid && bready) $display("%0d B %0d", cycle, bresp);
      if (page_cmd_valid != '0) $display("%0d CMD %b op %0d flow %0d evict %b", cycle, page_cmd_valid,
                                         page_cmd_op, page_cmd_flow, page_cmd_evict);
      if (u_dut.u_pager.op_setup_q) $display("%0d OP lane %0d old %0d flow %0d new %0d flow %0d", cycle,
                                             u_dut.u_pager.op_lane_q, u_dut.u_pager.old_mode_q,
                                             u_dut.u_pager.old_flow_q, u_dut.u_pager.new_mode_q,
                                             u_dut.u_pager.new_flow_q);
      if (u_dut.u_pager.op_complete) $display("%0d OP done", cycle);
      if (m_axis_tvalid && m_axis_tready) $display("%0d REPORT %h", cycle, m_axis_tdata);
    end
  end

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "swap";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    clear_model();

    case (test_name)
      "swap":               test_swap();
      "fill_after_eviction": test_fill_after_eviction();
      "back_to_back":       test_back_to_back();
      "new_stream":         test_new_stream();
      "rule_load":          test_rule_load();
      "power_loss":         test_power_loss();
      "reset_mid_swap":     test_reset_mid_swap();
      "power_down":         test_power_down();
      "stress":             test_stress();
      "report_order":       test_report_order();
      "prefetch":           test_prefetch();
      "history":            test_history();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    print_counts();
    errors += u_memory.errors + g_lane[0].u_lane.errors + g_lane[1].u_lane.errors
              + g_lane[2].u_lane.errors + g_lane[3].u_lane.errors;
    for (int flow = 0; flow < 2048; flow++) begin
      if (expected[flow].size() != 0) fail($sformatf("flow %0d: %0d reports missing", flow, expected[flow].size()));
    end
    if (errors == 0) $display("TEST PASS tb_data_path %s", test_name);
    else             $display("TEST FAIL tb_data_path %s: %0d errors", test_name, errors);
    $finish;
  end

  // Time limit
  initial begin
    #5ms;
    $display("TEST FAIL tb_data_path %s: time limit", test_name);
    $finish;
  end

endmodule
