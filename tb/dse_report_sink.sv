// ---------------------------------------------------------------
// dse_report_sink.sv  Report stream slave and per-flow report check
// ---------------------------------------------------------------

module dse_report_sink
  import dse_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tlast
);

  // ===============================================================
  // Settings, expectations and records
  // ===============================================================

  int unsigned ready_percent = 100;
  longint      cycle         = 0;
  longint      received      = 0;

  // Expected words per flow, lane bits zero
  logic [63:0] expected [FLOW_COUNT][$];
  int          expected_total = 0;

  // Flows whose lane may lose power: the rest of their reports may be
  // replaced by one flow-lost report
  bit may_lose [FLOW_COUNT];
  bit must_lose [FLOW_COUNT];
  bit lost_seen [FLOW_COUNT];

  // Flows whose open reports may be cut by a core reset
  bit reset_cut = 0;

  // Match report times for byte-rate figures
  bit     record_matches = 0;
  real    match_time   [FLOW_COUNT][$];
  longint match_offset [FLOW_COUNT][$];

  // Reports per flow, and flows whose packets must all reach one lane
  longint kind_count [8];
  longint flow_received [FLOW_COUNT];
  bit     pin_lane [FLOW_COUNT];
  int     pinned_lane [FLOW_COUNT];
  int     last_lane [FLOW_COUNT];

  bit          stalled = 0;
  logic [63:0] stalled_data = '0;

  initial begin
    m_axis_tready = 0;
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      may_lose[flow] = 0;
      must_lose[flow] = 0;
      lost_seen[flow] = 0;
      flow_received[flow] = 0;
      pin_lane[flow] = 0;
      pinned_lane[flow] = -1;
      last_lane[flow] = -1;
    end
    for (int kind = 0; kind < 8; kind++) kind_count[kind] = 0;
  end

  function automatic void expect_word(logic [63:0] word);
    expected[word[60:50]].push_back(word & ~LANE_MASK);
    expected_total++;
  endfunction

  function automatic int outstanding();
    return expected_total;
  endfunction

  function automatic int outstanding_flow(int flow);
    return expected[flow].size();
  endfunction

  // First missing reports, for failure messages
  function automatic string missing_text();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int flow = 0; flow < FLOW_COUNT && shown < 6; flow++) begin
      if (expected[flow].size() > 0) begin
        text = {text, $sformatf(" flow %0d waits for %0d reports, next %s;", flow, expected[flow].size(),
                                report_text(expected[flow][0]))};
        shown++;
      end
    end
    return text;
  endfunction

  // A core reset may cut every open expectation; what arrived was a prefix
  function automatic void cut_all();
    for (int flow = 0; flow < FLOW_COUNT; flow++) expected[flow].delete();
    expected_total = 0;
  endfunction

  function automatic void clear_matches();
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      match_time[flow].delete();
      match_offset[flow].delete();
    end
  endfunction

  // ===============================================================
  // Check of each accepted report
  // ===============================================================

  function automatic void take(logic [63:0] raw);
    logic [63:0] word;
    int flow;
    int kind;
    word = raw & ~LANE_MASK;
    flow = int'(raw[60:50]);
    kind = int'(raw[63:61]);
    received++;
    kind_count[kind]++;
    flow_received[flow]++;
    if (kind != KIND_LOST) last_lane[flow] = int'(raw[49:48]);
    if (pin_lane[flow] && kind != KIND_LOST) begin
      if (pinned_lane[flow] < 0) pinned_lane[flow] = int'(raw[49:48]);
      else if (pinned_lane[flow] != int'(raw[49:48]))
        fail($sformatf("flow %0d reported from lanes %0d and %0d: its packets reached two lanes", flow,
                       pinned_lane[flow], raw[49:48]));
    end

    if (kind == KIND_LOST) begin
      if (!may_lose[flow]) fail($sformatf("unexpected flow-lost report %s", report_text(raw)));
      if (lost_seen[flow]) fail($sformatf("second flow-lost report %s", report_text(raw)));
      if (raw[47:40] != 0 || raw[39:0] != 0) fail($sformatf("flow-lost report with a code or offset: %s", report_text(raw)));
      lost_seen[flow] = 1;
      expected_total -= expected[flow].size();
      expected[flow].delete();
      return;
    end

    if (kind < KIND_MATCH || kind > KIND_LOST) fail($sformatf("report of unknown kind %s", report_text(raw)));
    if (lost_seen[flow] && may_lose[flow])
      fail($sformatf("report after the flow-lost report of its flow: %s", report_text(raw)));
    if (expected[flow].size() == 0)
      fail($sformatf("unexpected report %s", report_text(raw)));
    if (expected[flow][0] != word)
      fail($sformatf("report out of order or wrong: got %s, expected %s", report_text(raw),
                     report_text(expected[flow][0])));
    void'(expected[flow].pop_front());
    expected_total--;

    if (record_matches && kind == KIND_MATCH) begin
      match_time[flow].push_back($realtime);
      match_offset[flow].push_back(longint'(raw[39:0]));
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast !== 1'b1) fail($sformatf("report without tlast: %s", report_text(m_axis_tdata)));
      if ($isunknown(m_axis_tdata)) fail("unknown bits on m_axis_tdata");
      take(m_axis_tdata);
    end

    // Valid and data hold until accepted
    if (rst_n && stalled && (!m_axis_tvalid || m_axis_tdata != stalled_data))
      fail($sformatf("report withdrawn or changed before it was accepted: %s", report_text(stalled_data)));
    stalled <= rst_n && m_axis_tvalid && !m_axis_tready;
    stalled_data <= m_axis_tdata;
  end

  // Back-pressure, driven on the falling edge
  always @(negedge clk) begin
    m_axis_tready <= rst_n ? random_percent(ready_percent) : random_percent(50);
  end

endmodule
