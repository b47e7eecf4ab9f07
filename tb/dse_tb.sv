// ---------------------------------------------------------------
// dse_tb.sv  Self-checking top-level testbench of dse_top
// ---------------------------------------------------------------

`timescale 1ns/1ps

module dse_tb;
  import dse_tb_pkg::*;

  // ===============================================================
  // Clocks, resets and test pins
  // ===============================================================

  real  clk_period_ns = 0.888;
  logic clk   = 0;
  logic pclk  = 0;
  logic tck   = 0;
  bit   tck_running = 1;

  logic rst_n   = 0;
  logic presetn = 0;
  logic trst_n  = 0;
  logic test_mode = 0;
  logic scan_en   = 0;

  // ===============================================================
  // Ports of the design
  // ===============================================================

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [11:0]  s_axis_tuser;

  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         pwr_req;
  logic         pwr_good;

  dse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .pwr_req       (pwr_req),
    .pwr_good      (pwr_good)
  );

  // ===============================================================
  // Bench components
  // ===============================================================

  dse_stream_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser)
  );

  dse_report_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  dse_axi_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  dse_apb_driver u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  dse_regulator u_regulator (
    .pwr_req  (pwr_req),
    .pwr_good (pwr_good)
  );

  dse_tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ===============================================================
  // Clock generation
  // ===============================================================
  // The three clocks start at unrelated phases and their periods share
  // no small multiple, so every phase relation occurs.

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.888;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #7.7;
    forever begin
      #20.0;
      if (tck_running) tck = ~tck;
      else tck = 0;
    end
  end

  // ===============================================================
  // Run settings and bookkeeping
  // ===============================================================

  string  test_name = "workload";
  string  later_tests [$];
  real    test_start_ns = 0.0;
  string  case_directory = "tests/cases";
  int     seed = 1;
  real    watchdog_ns = 200000.0;
  longint core_cycle = 0;

  localparam longint PAGE_BASE = 40'h1A_2340_0000;
  localparam longint RULE_AREA = 40'h05_6780_0000;
  localparam longint RULE_SLOT = 40'h4000;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_start_ns > watchdog_ns)
        fail($sformatf("watchdog: run %s exceeded %0.0f ns", test_name, watchdog_ns));
    end
  end

  // ===============================================================
  // Reset monitors
  // ===============================================================
  // Synchronous resets act on the clock edges after the asynchronous
  // assertion, so each check starts at the third edge of the reset.

  int     core_reset_edges = 0;
  int     record_clear_left = 0;
  int     apb_reset_edges = 0;
  longint core_resets = 0;

  function automatic void check_core_quiet(string when);
    if (s_axis_tready) fail($sformatf("s_axis_tready is 1 %s", when));
    if (m_axis_tvalid) fail($sformatf("m_axis_tvalid is 1 %s", when));
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
      fail($sformatf("an AXI4 valid is 1 %s (aw %0d w %0d ar %0d)", when, m_axi_awvalid, m_axi_wvalid,
                     m_axi_arvalid));
    if (m_axi_bready || m_axi_rready)
      fail($sformatf("an AXI4 ready is 1 %s (b %0d r %0d)", when, m_axi_bready, m_axi_rready));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      record_clear_left = 2048;
      if (core_reset_edges > 2) check_core_quiet("while rst_n is low");
    end else begin
      core_reset_edges = 0;
      if (record_clear_left > 0) begin
        record_clear_left--;
        check_core_quiet("during the 2,048-cycle record clear after rst_n");
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges > 2 && apb_pready) fail("apb_pready is 1 while presetn is low");
      if (apb_reset_edges > 2 && irq) fail("irq is 1 while presetn is low");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // Rule loads need a powered lane supply
  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid && m_axi_arready && u_memory.flow_of(longint'(m_axi_araddr) >> 5) < 0 && !pwr_good)
      fail($sformatf("rule image read at %010h while pwr_good is low", m_axi_araddr));
  end

  // A stream beat must not pass while a requested rule load has not read its image
  longint rule_beats_due = -1;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready && rule_beats_due >= 0 && u_memory.rule_read_beats < rule_beats_due)
      fail($sformatf("stream beat accepted while a requested rule load had read %0d of %0d image beats",
                     u_memory.rule_read_beats - (rule_beats_due - IMAGE_BEATS), IMAGE_BEATS));
  end

  // A page must not carry window bytes that its stream never wrote; the
  // lane is the one that sent the flow's last report
  always @(posedge clk) begin
    if (u_memory.stale_found) begin
      string lane;
      lane = u_sink.last_lane[u_memory.stale_flow] < 0 ? "unknown" :
             $sformatf("%0d", u_sink.last_lane[u_memory.stale_flow]);
      fail({$sformatf("flow %0d evicted from lane %s: page beat %0d (window beat %0d) byte %0d is %02h ",
                      u_memory.stale_flow, lane, u_memory.stale_beat, u_memory.stale_beat - 8, u_memory.stale_byte,
                      u_memory.stale_value),
            $sformatf("at window position %0d, past the stream's history of %0d bytes, so it is stale",
                      32 * (u_memory.stale_beat - 8) + u_memory.stale_byte, u_memory.stale_history)});
    end
  end

  // ===============================================================
  // Reference of the bench's own flows
  // ===============================================================

  rule_image      hardware_image;
  deflate_stream  flow_stream [FLOW_COUNT];
  int             flow_sent   [FLOW_COUNT];
  int             flow_event  [FLOW_COUNT];
  int             flow_scanned [FLOW_COUNT];
  logic [7:0]     flow_state  [FLOW_COUNT];
  int             flow_status [FLOW_COUNT];
  longint         flow_length [FLOW_COUNT];
  bit             flow_bench  [FLOW_COUNT];
  bit             flow_used   [FLOW_COUNT];

  localparam int STATUS_NONE   = 0;
  localparam int STATUS_OPEN   = 1;
  localparam int STATUS_ENDED  = 2;
  localparam int STATUS_FAILED = 3;

  initial begin
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      flow_sent[flow] = 0;
      flow_event[flow] = 0;
      flow_scanned[flow] = 0;
      flow_state[flow] = 0;
      flow_status[flow] = STATUS_NONE;
      flow_length[flow] = 0;
      flow_bench[flow] = 0;
      flow_used[flow] = 0;
    end
  end

  function automatic void expect_report(int kind, int flow, int code, longint offset);
    u_sink.expect_word(report_word(kind, flow, code, offset));
  endfunction

  function automatic void scan_output(int flow, int upto);
    deflate_stream stream;
    stream = flow_stream[flow];
    while (flow_scanned[flow] < upto) begin
      logic [15:0] entry;
      entry = hardware_image.step(flow_state[flow], stream.produced[flow_scanned[flow]]);
      flow_state[flow] = entry[7:0];
      if (entry[15:8] != 0) expect_report(KIND_MATCH, flow, int'(entry[15:8]), flow_scanned[flow]);
      flow_scanned[flow]++;
    end
  endfunction

  // One packet in arrival order: bytes [first, last) of the flow's stream
  function automatic void reference_packet(int flow, bit start, int last);
    deflate_stream stream;
    stream = flow_stream[flow];
    if (start) begin
      flow_status[flow] = STATUS_OPEN;
      flow_event[flow] = 0;
      flow_scanned[flow] = 0;
      flow_state[flow] = 0;
      flow_length[flow] = 0;
    end else if (flow_status[flow] != STATUS_OPEN) begin
      expect_report(KIND_ERROR, flow, 6, flow_length[flow]);
      return;
    end
    while (flow_event[flow] < stream.events.size() && stream.events[flow_event[flow]].end_bit <= 8 * longint'(last)) begin
      stream_event_t item;
      item = stream.events[flow_event[flow]];
      flow_event[flow]++;
      scan_output(flow, item.output_count);
      flow_length[flow] = item.output_count;
      if (item.kind == EVENT_END) begin
        expect_report(KIND_END, flow, 0, item.output_count);
        flow_status[flow] = STATUS_ENDED;
        break;
      end
      if (item.kind == EVENT_ERROR) begin
        expect_report(KIND_ERROR, flow, item.code, item.output_count);
        flow_status[flow] = STATUS_FAILED;
        break;
      end
    end
  endfunction

  // A load restarts every automaton at state 0 from its next byte
  function automatic void reference_rule_load(rule_image image);
    hardware_image = image;
    for (int flow = 0; flow < FLOW_COUNT; flow++) flow_state[flow] = 0;
  endfunction

  // A core reset clears every record
  function automatic void reference_core_reset();
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      flow_status[flow] = STATUS_NONE;
      flow_length[flow] = 0;
      flow_state[flow] = 0;
      flow_sent[flow] = 0;
      u_sink.may_lose[flow] = 0;
      u_sink.must_lose[flow] = 0;
      u_sink.lost_seen[flow] = 0;
    end
    u_sink.cut_all();
  endfunction

  // Lost flows draw error 6 with offset 0 from their next packet
  function automatic void reference_lose(int flow);
    flow_status[flow] = STATUS_FAILED;
    flow_length[flow] = 0;
    u_sink.may_lose[flow] = 1;
    u_sink.must_lose[flow] = 1;
    u_sink.lost_seen[flow] = 0;
  endfunction

  // ===============================================================
  // Packets
  // ===============================================================

  function automatic void push_packet(int flow, bit start, byte unsigned data [$]);
    int count;
    count = data.size();
    if (u_sink.lost_seen[flow]) u_sink.may_lose[flow] = 0;
    for (int first = 0; first < count; first += 32) begin
      logic [255:0] beat_data;
      logic [31:0] keep;
      int bytes;
      bytes = count - first > 32 ? 32 : count - first;
      beat_data = '0;
      keep = '0;
      for (int index = 0; index < bytes; index++) begin
        beat_data[8 * index +: 8] = data[first + index];
        keep[index] = 1;
      end
      u_source.push_beat(beat_data, keep, first + 32 >= count, {start, 11'(flow)});
    end
    flow_used[flow] = 1;
  endfunction

  function automatic void open_stream(int flow, deflate_stream stream);
    flow_stream[flow] = stream;
    flow_sent[flow] = 0;
    flow_bench[flow] = 1;
  endfunction

  function automatic int remaining(int flow);
    if (flow_stream[flow] == null) return 0;
    return flow_stream[flow].data.size() - flow_sent[flow];
  endfunction

  // Next `count` bytes of the flow's stream as one packet
  function automatic void send_bytes(int flow, int count);
    byte unsigned data [$];
    bit start;
    int first;
    first = flow_sent[flow];
    if (count > remaining(flow)) count = remaining(flow);
    if (count <= 0) return;
    start = first == 0;
    for (int index = 0; index < count; index++) data.push_back(flow_stream[flow].data[first + index]);
    push_packet(flow, start, data);
    flow_sent[flow] = first + count;
    reference_packet(flow, start, first + count);
  endfunction

  // Packet of random bytes without stream start for a flow with no open stream
  function automatic void send_after_end(int flow, int count);
    byte unsigned data [$];
    if (flow_status[flow] == STATUS_OPEN) fail($sformatf("bench error: flow %0d is open", flow));
    for (int index = 0; index < count; index++) data.push_back(byte'(random_below(256)));
    push_packet(flow, 0, data);
    expect_report(KIND_ERROR, flow, 6, flow_length[flow]);
  endfunction

  function automatic void send_round_robin(int flows [$], int packet_bytes);
    bit more;
    more = 1;
    while (more) begin
      more = 0;
      foreach (flows[index]) begin
        if (remaining(flows[index]) > 0) begin
          send_bytes(flows[index], packet_bytes);
          more = 1;
        end
      end
    end
  endfunction

  // Random packet sizes in a random merge that keeps each flow in order
  function automatic void send_interleaved(int flows [$], int low, int high);
    int live [$];
    foreach (flows[index]) if (remaining(flows[index]) > 0) live.push_back(flows[index]);
    while (live.size() > 0) begin
      int pick;
      pick = random_below(live.size());
      send_bytes(live[pick], random_range(low, high));
      if (remaining(live[pick]) == 0) live.delete(pick);
    end
  endfunction

  // ===============================================================
  // Waiting
  // ===============================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      @(negedge clk);
      if (u_source.pending() == 0 && !s_axis_tvalid && u_sink.outstanding() == 0 && u_memory.idle_cycles() >= 64)
        break;
      if ($realtime > deadline)
        fail($sformatf("%s: not done after %0.0f ns; %0d beats wait to be sent, %0d open AXI4 transactions;%s",
                       what, timeout_ns, u_source.pending(), u_memory.open_transactions(), u_sink.missing_text()));
    end
  endtask

  task automatic wait_accepted(real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (u_source.pending() > 0 || s_axis_tvalid) begin
      @(negedge clk);
      if ($realtime > deadline)
        fail($sformatf("%s: stream still holds %0d beats after %0.0f ns", what, u_source.pending(), timeout_ns));
    end
  endtask

  // ===============================================================
  // Registers
  // ===============================================================

  longint rule_generation = 0;
  longint current_rule_address = RULE_AREA;
  int     next_rule_slot = 0;
  int     policy_setting = 0;

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error) fail($sformatf("APB write of %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error) fail($sformatf("APB read of %03h ended with PSLVERR", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[2] && !pwr_good) fail("STATUS.LANES_ON is 1 while pwr_good is low");
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if ($realtime > deadline)
        fail($sformatf("%s: STATUS is %08h after %0.0f ns, waiting for %08h under mask %08h", what, status,
                       timeout_ns, value, mask));
    end
  endtask

  // Place an image in its own slot of system memory
  function automatic longint place_image(rule_image image);
    longint address;
    address = RULE_AREA + RULE_SLOT * next_rule_slot;
    next_rule_slot = (next_rule_slot + 1) % 64;
    for (int beat = 0; beat < IMAGE_BEATS; beat++) u_memory.preload(address + 32 * beat, image.beats[beat]);
    return address;
  endfunction

  // Registers after a core reset; waits for the records and, when the
  // policy keeps the lanes on, for the lanes and rules
  task automatic configure(int policy, int idle_timeout);
    logic [31:0] status;
    wait_cycles(8);
    reg_write(REG_PAGE_BASE_LO, PAGE_BASE[31:0]);
    reg_write(REG_PAGE_BASE_HI, {24'h0, PAGE_BASE[39:32]});
    reg_write(REG_RULE_BASE_LO, current_rule_address[31:0]);
    reg_write(REG_RULE_BASE_HI, {24'h0, current_rule_address[39:32]});
    if (idle_timeout > 0) reg_write(REG_IDLE_TIMEOUT, idle_timeout);
    reg_write(REG_CONTROL, 32'(1 | policy << 1));
    policy_setting = policy;
    wait_status(STATUS_READY, STATUS_READY, 20000.0, "record clear after reset");
    if (policy == 0 || policy == 3)
      wait_status(STATUS_READY | STATUS_RULES_VALID | STATUS_LANES_ON,
                  STATUS_READY | STATUS_RULES_VALID | STATUS_LANES_ON, 40000.0, "lanes on with valid rules");
    read_status(status);
    rule_generation = status[23:16];
  endtask

  // Software rule load at the current point of the packet sequence
  // The stream is drained first, so the load falls between two packets
  task automatic software_rule_load(rule_image image, bit wait_done);
    longint due;
    wait_accepted(400000.0, "stream before a rule load");

    // A command during a running load, such as the one after power-up, is ignored
    wait_status(STATUS_RULE_BUSY | STATUS_RULES_VALID | STATUS_LANES_ON, STATUS_RULES_VALID | STATUS_LANES_ON, 60000.0,
                "lanes on and no rule load running");
    software_rule_load_inside(image, due);
    rule_beats_due = due;
    if (wait_done) wait_rule_load(due);
  endtask

  // Without the stream guard, for a load requested inside a packet
  task automatic software_rule_load_inside(rule_image image, output longint due);
    current_rule_address = place_image(image);
    reg_write(REG_RULE_BASE_LO, current_rule_address[31:0]);
    reg_write(REG_RULE_BASE_HI, {24'h0, current_rule_address[39:32]});
    due = u_memory.rule_read_beats + IMAGE_BEATS;
    reg_write(REG_COMMAND, 32'h1);
    reference_rule_load(image);
    rule_generation = (rule_generation + 1) % 256;
  endtask

  task automatic wait_rule_load(longint due);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 40000.0;
    while (u_memory.rule_read_beats < due) begin
      @(negedge clk);
      if ($realtime > deadline)
        fail($sformatf("rule load read %0d of %0d image beats in 40 us", u_memory.rule_read_beats - (due - IMAGE_BEATS),
                       IMAGE_BEATS));
    end
    wait_status(STATUS_RULE_BUSY | STATUS_RULES_VALID, STATUS_RULES_VALID, 40000.0, "rule load");
    read_status(status);
    if (status[23:16] != rule_generation[7:0])
      fail($sformatf("STATUS.RULE_GEN is %0d after a rule load, expected %0d", status[23:16], rule_generation));
  endtask

  // ===============================================================
  // Resets
  // ===============================================================

  task automatic assert_core_reset();
    reference_core_reset();
    u_source.flush();
    rule_beats_due = -1;
    rst_n = 0;
    core_resets++;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    assert_core_reset();
    wait_cycles(cycles);
    rst_n = 1;
  endtask

  // All three resets from power-up, then registers
  task automatic bring_up(int policy, int idle_timeout);
    hardware_image = new();
    hardware_image.build_random(seed * 7 + 3, 96);
    u_memory.page_base = PAGE_BASE;
    current_rule_address = place_image(hardware_image);
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #200.0;
    trst_n = 1;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    u_regulator.checking = 1;
    configure(policy, idle_timeout);
  endtask

  // ===============================================================
  // Case files (written by the case generator, checked by the model)
  // ===============================================================

  localparam int CASE_MAX_BEATS   = 8192;
  localparam int CASE_MAX_REPORTS = 8192;
  localparam int CASE_MAX_IMAGES  = 12;

  logic [31:0]  case_header  [16];
  logic [255:0] case_rules   [CASE_MAX_IMAGES * IMAGE_BEATS];
  logic [303:0] case_beats   [CASE_MAX_BEATS];
  logic [63:0]  case_reports [CASE_MAX_REPORTS];

  // Match-report rates of the last measured case, summed over its flows
  real case_rate_mbps = 0.0;
  int  case_rate_flows = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Byte rate of one flow between its first and last match report
  function automatic real flow_rate_mbps(int flow);
    int count;
    count = u_sink.match_time[flow].size();
    if (count < 2) fail($sformatf("flow %0d gave %0d match reports; two are needed to measure its rate", flow, count));
    if (u_sink.match_offset[flow][count - 1] - u_sink.match_offset[flow][0] < 4000)
      fail($sformatf("flow %0d: match reports only %0d bytes apart", flow,
                     u_sink.match_offset[flow][count - 1] - u_sink.match_offset[flow][0]));
    return 8000.0 * real'(u_sink.match_offset[flow][count - 1] - u_sink.match_offset[flow][0]) /
           (u_sink.match_time[flow][count - 1] - u_sink.match_time[flow][0]);
  endfunction

  task automatic play_case(string name, bit measure, real timeout_ns);
    string directory;
    int beat_count;
    int packet_count;
    int report_count;
    int image_count;
    int reloads [$];
    int flow_offset;
    bit case_flows [FLOW_COUNT];
    rule_image images [$];
    int packet;
    int next_reload;
    bit packet_start;

    directory = {case_directory, "/", name};
    foreach (case_flows[flow]) case_flows[flow] = 0;
    if (!file_exists({directory, "/header.hex"}) || !file_exists({directory, "/rules.hex"}) ||
        !file_exists({directory, "/beats.hex"}) || !file_exists({directory, "/reports.hex"}))
      fail($sformatf("case %s: its files are missing from %s", name, directory));
    $readmemh({directory, "/header.hex"}, case_header);
    beat_count = int'(case_header[1]);
    packet_count = int'(case_header[2]);
    report_count = int'(case_header[3]);
    image_count = int'(case_header[4]);
    if (case_header[0] != 1) fail($sformatf("case %s: header format %0d, the bench reads format 1", name, case_header[0]));
    if (beat_count > CASE_MAX_BEATS || report_count > CASE_MAX_REPORTS || image_count > CASE_MAX_IMAGES ||
        image_count < 1)
      fail($sformatf("case %s: %0d beats, %0d reports, %0d images exceed the bench's arrays", name, beat_count,
                     report_count, image_count));
    for (int slot = 0; slot < image_count - 1; slot++) reloads.push_back(int'(case_header[5 + slot]));
    $readmemh({directory, "/rules.hex"}, case_rules, 0, image_count * IMAGE_BEATS - 1);
    $readmemh({directory, "/beats.hex"}, case_beats, 0, beat_count - 1);
    if (report_count > 0) $readmemh({directory, "/reports.hex"}, case_reports, 0, report_count - 1);

    // Fresh flow numbers, moved past flows used earlier in this run
    for (int index = 0; index < beat_count; index++) case_flows[int'(case_beats[index][299:289])] = 1;
    flow_offset = 0;
    for (int attempt = 0; attempt < FLOW_COUNT; attempt++) begin
      bit clash;
      clash = 0;
      for (int flow = 0; flow < FLOW_COUNT; flow++)
        if (case_flows[flow] && flow_used[(flow + attempt) % FLOW_COUNT]) clash = 1;
      if (!clash) begin
        flow_offset = attempt;
        break;
      end
      if (attempt == FLOW_COUNT - 1) fail($sformatf("case %s: no free flow numbers left", name));
    end
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      if (case_flows[flow]) begin
        flow_used[(flow + flow_offset) % FLOW_COUNT] = 1;
        flow_bench[(flow + flow_offset) % FLOW_COUNT] = 0;
      end
    end

    for (int index = 0; index < image_count; index++) begin
      rule_image image;
      image = new();
      for (int beat = 0; beat < IMAGE_BEATS; beat++) image.beats[beat] = case_rules[index * IMAGE_BEATS + beat];
      image.unpack();
      images.push_back(image);
    end
    note($sformatf("case %s: %0d packets, %0d beats, %0d reports, %0d images, flows moved by %0d", name,
                   packet_count, beat_count, report_count, image_count, flow_offset));

    software_rule_load(images[0], 0);
    for (int index = 0; index < report_count; index++) begin
      logic [63:0] word;
      word = case_reports[index];
      word[60:50] = 11'((int'(word[60:50]) + flow_offset) % FLOW_COUNT);
      u_sink.expect_word(word);
    end
    if (measure) begin
      u_sink.clear_matches();
      u_sink.record_matches = 1;
    end

    packet = 0;
    next_reload = 0;
    packet_start = 1;
    for (int index = 0; index < beat_count; index++) begin
      logic [303:0] word;
      logic [11:0] user;
      word = case_beats[index];
      if (packet_start) begin
        while (next_reload < reloads.size() && reloads[next_reload] == packet) begin
          wait_accepted(timeout_ns, $sformatf("case %s before reload %0d", name, next_reload + 1));
          software_rule_load(images[next_reload + 1], 0);
          next_reload++;
        end
      end
      user = word[300:289];
      user[10:0] = 11'((int'(user[10:0]) + flow_offset) % FLOW_COUNT);
      u_source.push_beat(word[255:0], word[287:256], word[288], user);
      packet_start = word[288];
      if (word[288]) packet++;
    end
    wait_idle(timeout_ns, $sformatf("case %s", name));

    if (measure) begin
      u_sink.record_matches = 0;
      case_rate_mbps = 0.0;
      case_rate_flows = 0;
      for (int flow = 0; flow < FLOW_COUNT; flow++) begin
        if (u_sink.match_time[flow].size() > 0) begin
          real rate;
          rate = flow_rate_mbps(flow);
          note($sformatf("case %s: flow %0d inflates %0.0f Mb/s", name, flow, rate));
          case_rate_mbps += rate;
          case_rate_flows++;
        end
      end
    end
  endtask

  // ===============================================================
  // End of a run
  // ===============================================================

  task automatic finish_run();
    wait_idle(200000.0, "end of run");

    // Under the automatic policy a power-down may start evictions meanwhile
    wait_cycles(policy_setting == 2 ? 2000 : 500);
    wait_idle(200000.0, "end of run after the drain");
    if (u_sink.outstanding() != 0) fail($sformatf("reports missing at the end:%s", u_sink.missing_text()));
    if (u_memory.open_transactions() != 0)
      fail($sformatf("%0d AXI4 transactions open at the end", u_memory.open_transactions()));
    for (int flow = 0; flow < FLOW_COUNT; flow++)
      if (u_sink.must_lose[flow] && !u_sink.lost_seen[flow])
        fail($sformatf("flow %0d was resident at a power loss but got no flow-lost report", flow));
    if (failures != 0) fail("failures were counted");
    note($sformatf("run %s: %0d reports, %0d beats accepted, %0d read and %0d written AXI4 beats", test_name,
                   u_sink.received, u_source.accepted_beats, u_memory.read_beats_total, u_memory.write_beats_total));

    // A run of several tests goes on with the next, which starts from a core reset
    if (later_tests.size() != 0) begin
      clear_flow_marks();
      return;
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Reference and report marks of every flow, cleared between the tests of one run
  task automatic clear_flow_marks();
    reference_core_reset();
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      flow_stream[flow] = null;
      flow_event[flow] = 0;
      flow_scanned[flow] = 0;
      flow_bench[flow] = 0;
      flow_used[flow] = 0;
      u_sink.pin_lane[flow] = 0;
      u_sink.pinned_lane[flow] = -1;
      u_sink.last_lane[flow] = -1;
    end
    u_sink.reset_cut = 0;
    u_sink.record_matches = 0;
  endtask

  // ===============================================================
  // Shared scenario steps
  // ===============================================================

  task automatic memory_full_rate();
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent = 100;
    u_memory.ar_ready_percent = 100;
    u_memory.r_gap_percent = 0;
    u_memory.r_latency = 10;
    u_memory.b_latency = 10;
    u_memory.b_extra_max = 0;
  endtask

  task automatic memory_back_pressure();
    u_memory.aw_ready_percent = random_range(40, 90);
    u_memory.w_ready_percent = random_range(40, 90);
    u_memory.ar_ready_percent = random_range(40, 90);
    u_memory.r_gap_percent = random_range(5, 40);
    u_memory.r_latency = random_range(4, 40);
    u_memory.b_latency = random_range(4, 40);
    u_memory.b_extra_max = random_range(0, 200);
  endtask

  // Open streams on `flows` and let each one's first packet reach a lane
  task automatic open_resident(int flows [$], int kind, int output_bytes, int first_bytes, int block_bytes = 3000);
    foreach (flows[index]) begin
      open_stream(flows[index], make_stream(kind, output_bytes, 1, block_bytes));
      send_bytes(flows[index], first_bytes);
      if (remaining(flows[index]) == 0) fail($sformatf("bench error: flow %0d sent its whole stream at once", flows[index]));
    end
    wait_idle(200000.0, "first packets of the resident flows");
  endtask

  // Flow of `flows` whose page was written since the snapshot
  function automatic int evicted_flow(int flows [$], longint writes_seen [FLOW_COUNT]);
    int found;
    found = -1;
    foreach (flows[index]) begin
      if (u_memory.page_write_beats[flows[index]] - writes_seen[flows[index]] >= PAGE_BEATS) begin
        if (found >= 0) fail($sformatf("flows %0d and %0d were both evicted", found, flows[index]));
        found = flows[index];
      end
    end
    return found;
  endfunction

  function automatic void snapshot_writes(output longint writes_seen [FLOW_COUNT]);
    for (int flow = 0; flow < FLOW_COUNT; flow++) writes_seen[flow] = u_memory.page_write_beats[flow];
  endfunction

  // One packet of an evicted flow and the fill it causes, waited for by
  // the page reads, because the packet may release no report
  task automatic fill_packet(int flow, int count, string what);
    longint reads_before;
    real deadline;
    reads_before = u_memory.page_read_beats[flow];
    send_bytes(flow, count);
    deadline = $realtime + 100000.0;
    while (u_memory.page_read_beats[flow] - reads_before < PAGE_BEATS) begin
      @(negedge clk);
      if ($realtime > deadline) fail($sformatf("%s: no fill of flow %0d", what, flow));
    end
    wait_idle(200000.0, what);
    if (u_memory.page_read_beats[flow] - reads_before != PAGE_BEATS)
      fail($sformatf("%s: %0d beats of the page of flow %0d read, expected one fill", what,
                     u_memory.page_read_beats[flow] - reads_before, flow));
  endtask

  // ===============================================================
  // Idle window
  // ===============================================================
  // The idle-power figure takes its activity from this window: every lane
  // powered, out of reset, with valid rules and nothing to do. The monitor
  // fails the run on any traffic inside it, so the figures cannot mark a
  // busy stretch.

  localparam real IDLE_WINDOW_NS = 2100.0;

  bit idle_watch = 0;

  always @(posedge clk) begin
    if (idle_watch) begin
      if (!rst_n || !presetn || !trst_n || !tck_running) fail("a reset or a stopped tck inside the idle window");
      if (!pwr_req || !pwr_good) fail("lane supply not on inside the idle window");
      if (s_axis_tvalid) fail("a stream beat offered inside the idle window");
      if (m_axis_tvalid) fail("a report inside the idle window");
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bvalid || m_axi_rvalid)
        fail($sformatf("AXI4 traffic inside the idle window (aw %0d w %0d ar %0d b %0d r %0d)", m_axi_awvalid,
                       m_axi_wvalid, m_axi_arvalid, m_axi_bvalid, m_axi_rvalid));
      if (apb_psel) fail("an APB access inside the idle window");
    end
  end

  task automatic check_idle_status(string when);
    logic [31:0] status;
    read_status(status);
    if (status[7:0] != 8'h07)
      fail($sformatf("STATUS is %08h %s; expected READY, RULES_VALID and LANES_ON with no load and no lane busy", status,
                     when));
  endtask

  task automatic idle_window();
    real start_ns;
    real end_ns;
    if (u_source.pending() != 0 || u_sink.outstanding() != 0 || u_memory.open_transactions() != 0)
      fail("bench error: traffic left before the idle window");
    check_idle_status("before the idle window");
    @(negedge clk);
    idle_watch = 1;
    start_ns = $realtime;
    wait_cycles($rtoi(IDLE_WINDOW_NS / clk_period_ns) + 1);
    end_ns = $realtime;
    idle_watch = 0;
    check_idle_status("after the idle window");
    if ($rtoi(end_ns) - $rtoi(start_ns) < 2000) fail("bench error: idle window shorter than 2 us");
    $display("FIGURE idle_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi(end_ns));
  endtask

  // ===============================================================
  // Run: workload
  // ===============================================================
  // Four resident flows give the byte rate; an idle window follows; the
  // peak case has four lanes start new flows while their old pages leave
  // and queued pages arrive.

  bit  peak_watch = 0;
  real peak_end_ns = -1.0;

  always @(negedge clk) begin
    if (peak_watch && peak_end_ns < 0 && u_memory.measured_write_beats >= 4 * PAGE_BEATS)
      peak_end_ns = u_memory.last_write_ns;
  end

  // One byte a cycle a lane inside block bodies, 36,036 Mb/s over four
  // lanes; 1% is left for the ramps at the ends of the measurement
  function automatic void check_byte_rate(string name);
    if (case_rate_mbps < 0.99 * 36036.0)
      fail($sformatf("case %s inflated %0d Mb/s, below one byte a cycle a lane", name, $rtoi(case_rate_mbps)));
  endfunction

  // Long copies from the window at a distance of five beats. Each source
  // beat then lies in the macro pair of the output beat that waits to be
  // written, so a lane that read the pair for every source byte would stall.
  localparam int FAR_DISTANCE = 160;

  function automatic deflate_stream far_copy_stream(int output_bytes);
    deflate_stream stream;
    stream = new();
    stream.start_fixed(1);
    for (int index = 0; index < FAR_DISTANCE; index++) stream.literal(deflate_stream::text_byte());
    while (stream.produced.size() < output_bytes) begin
      stream.match(258, FAR_DISTANCE);
      for (int index = 0; index < 8; index++) stream.literal(deflate_stream::text_byte());
    end
    stream.end_block(1);
    stream.finish();
    return stream;
  endfunction

  // Every lane alone at one byte a cycle
  task automatic check_far_copies();
    int        flows [$];
    bit        lane_seen [4];
    real       lane_mbps;
    rule_image image;
    lane_mbps = 8000.0 / clk_period_ns;

    // Rules that match about every 32 bytes, so that reports time each flow
    image = new();
    image.build_random(seed * 7 + 5, 32);
    software_rule_load(image, 1);

    flows = '{1960, 1961, 1962, 1963};
    foreach (flows[index]) open_stream(flows[index], far_copy_stream(12000));
    u_sink.clear_matches();
    u_sink.record_matches = 1;
    send_round_robin(flows, 64);
    wait_idle(200000.0, "far copies");
    u_sink.record_matches = 0;
    foreach (flows[index]) begin
      real rate;
      rate = flow_rate_mbps(flows[index]);
      note($sformatf("far copies: flow %0d on lane %0d inflates %0.0f Mb/s", flows[index],
                     u_sink.last_lane[flows[index]], rate));
      if (rate < 0.99 * lane_mbps)
        fail($sformatf("far copies: flow %0d on lane %0d inflated %0d Mb/s, below one byte a cycle",
                       flows[index], u_sink.last_lane[flows[index]], $rtoi(rate)));
      if (u_sink.last_lane[flows[index]] >= 0) lane_seen[u_sink.last_lane[flows[index]]] = 1;
    end
    foreach (lane_seen[lane]) if (!lane_seen[lane]) fail($sformatf("far copies: no flow ran on lane %0d", lane));
  endtask

  task automatic run_workload();
    watchdog_ns = 900000.0;
    bring_up(0, 0);
    memory_full_rate();

    play_case("throughput", 1, 200000.0);
    if (case_rate_flows != 4) fail($sformatf("throughput case measured %0d flows, expected 4", case_rate_flows));
    $display("FIGURE payload_mbps %0d", $rtoi(case_rate_mbps));
    check_byte_rate("throughput");
    idle_window();

    u_memory.start_measure();
    peak_watch = 1;
    play_case("peak", 0, 300000.0);
    peak_watch = 0;
    if (peak_end_ns < 0)
      fail($sformatf("peak case wrote %0d page beats, expected the eviction of four pages", u_memory.measured_write_beats));
    if (u_memory.measured_read_beats == 0) fail("peak case read no page back");
    $display("FIGURE peak_start_ns %0d", $rtoi(u_memory.first_write_ns));
    $display("FIGURE peak_end_ns %0d", $rtoi(peak_end_ns));

    play_case("len3_matches", 1, 200000.0);
    $display("FIGURE payload_len3_mbps %0d", $rtoi(case_rate_mbps));
    check_byte_rate("len3_matches");

    play_case("dynamic_per_packet", 1, 200000.0);
    $display("FIGURE payload_dynamic_mbps %0d", $rtoi(case_rate_mbps));

    check_far_copies();
    finish_run();
  endtask

  // ===============================================================
  // Run: swap
  // ===============================================================
  // Four open flows fill the lanes; a fifth pushes one out; the flow
  // pushed out returns to idle lanes and is swapped back in, alone, with
  // the memory answering one beat a cycle each way.

  task automatic run_swap();
    int flows [$];
    int all_flows [$];
    longint writes_seen [FLOW_COUNT];
    int victim;
    longint swap_end;
    longint cycles;

    watchdog_ns = 400000.0;
    bring_up(0, 0);
    memory_full_rate();
    flows = '{11, 12, 13, 14};
    open_resident(flows, STREAM_CHAIN, 9000, 600, 1000);

    snapshot_writes(writes_seen);
    open_stream(15, make_stream(STREAM_CHAIN, 9000, 1, 1000));
    send_bytes(15, 600);
    wait_idle(200000.0, "new flow onto a full set of lanes");
    victim = evicted_flow(flows, writes_seen);
    if (victim < 0) fail("a new flow onto four occupied lanes evicted no page");

    u_memory.start_measure();
    send_bytes(victim, 600);
    wait_idle(200000.0, "swap back of the evicted flow");
    u_memory.measuring = 0;
    if (u_memory.measured_read_beats != PAGE_BEATS || u_memory.measured_write_beats != PAGE_BEATS)
      fail($sformatf("swap moved %0d beats in and %0d out, expected %0d each way", u_memory.measured_read_beats,
                     u_memory.measured_write_beats, PAGE_BEATS));
    swap_end = u_memory.last_write_cycle > u_memory.last_read_cycle ? u_memory.last_write_cycle : u_memory.last_read_cycle;
    cycles = swap_end - u_memory.first_read_cycle;
    note($sformatf("swap of flow %0d: first read beat at cycle %0d, last read %0d, last write %0d", victim,
                   u_memory.first_read_cycle, u_memory.last_read_cycle, u_memory.last_write_cycle));
    $display("FIGURE swap_cycles %0d", cycles);

    all_flows = '{11, 12, 13, 14, 15};
    send_round_robin(all_flows, 1500);
    finish_run();
  endtask

  // ===============================================================
  // Run: streams
  // ===============================================================
  // A final step that crosses a packet end: the last `lead` bits of a
  // distance code, its `width` extra bits and the end-of-block code end on
  // the byte boundary two or three bytes past the byte where they start, and
  // the first packet ends in that byte. Three bytes follow the end in the
  // second packet. Each stream runs on four flows at once, one a lane.
  task automatic play_end_crossings();
    int flow;
    flow = 60;
    for (int lead = 0; lead <= 5; lead += 5) begin
      for (int width = 2; width <= 7; width++) begin
        deflate_stream stream;
        int distance;
        int total;
        int phase;
        longint first_bit;
        int first_bytes;
        int flows [$];

        stream = new();
        stream.start_fixed(1);
        distance = (1 << (width + 1)) + 1 + random_below(1 << width);
        stream.literal(byte'(random_below(256)));
        while (stream.produced.size() < distance) stream.match(258, 1);

        // Literals of nine bits move the step to its phase in the byte
        total = lead + width + 7;
        phase = (8 - total % 8) % 8;
        while ((stream.bit_position() + 12 - lead) % 8 != phase) stream.literal(byte'(random_range(144, 255)));
        first_bit = stream.bit_position() + 12 - lead;
        stream.match(3, distance);
        stream.end_block(1);
        if (stream.bit_position() % 8 != 0 || stream.bit_position() - 8 * (first_bit / 8) < 16)
          fail($sformatf("bench error: end step of %0d bits at bit %0d", total, first_bit));
        stream.trailing_garbage(3);
        stream.finish();
        first_bytes = int'(first_bit / 8) + 1;

        flows = '{flow, flow + 1, flow + 2, flow + 3};
        foreach (flows[index]) begin
          open_stream(flows[index], copy_stream(stream));
          send_bytes(flows[index], first_bytes);
        end
        foreach (flows[index]) send_bytes(flows[index], remaining(flows[index]));
        wait_idle(100000.0, $sformatf("end step across a packet end, lead %0d, width %0d", lead, width));
        flow += 4;
      end
    end
  endtask

  // Every block type and error code, with back-pressure on every port,
  // then the case files.

  task automatic run_streams();
    int flows [$];
    string names [$];
    string only;

    watchdog_ns = 3000000.0;
    bring_up(0, 0);
    u_source.gap_percent = 30;
    u_sink.ready_percent = 60;
    memory_back_pressure();
    u_memory.aw_ready_percent = random_range(70, 95);
    u_memory.w_ready_percent = random_range(70, 95);
    u_memory.ar_ready_percent = random_range(70, 95);
    u_memory.r_gap_percent = random_range(5, 20);
    u_memory.r_latency = random_range(4, 16);
    u_memory.b_latency = random_range(4, 16);
    u_memory.b_extra_max = 16;

    // One case alone, for investigating a failure
    if ($value$plusargs("case=%s", only)) begin
      play_case(only, 0, 600000.0);
      finish_run();
    end

    for (int kind = 0; kind < STREAM_KINDS; kind++) begin
      int length;
      length = kind >= STREAM_ERROR1 ? random_range(100, 800) : random_range(500, 1500);
      open_stream(20 + kind, make_stream(kind, length, 1, 2500));
      flows.push_back(20 + kind);
    end
    open_stream(31, make_stream(STREAM_CHAIN, 1600, 1, 100));
    flows.push_back(31);
    open_stream(40, make_stream(STREAM_FIXED, 3000, 1, 2500));
    send_bytes(40, 300);
    send_interleaved(flows, 1, 700);

    // A new stream abandons the open one without a report
    open_stream(40, make_stream(STREAM_DYNAMIC, 3000, 1, 1500));
    send_bytes(40, 400);
    wait_idle(400000.0, "stream kinds");
    send_bytes(40, remaining(40));

    // Data after the end: ended, failed and never-started flows
    foreach (flows[index]) send_after_end(flows[index], random_range(1, 90));
    send_after_end(41, 5);
    send_after_end(41, 40);
    wait_idle(200000.0, "packets after the end");
    play_end_crossings();

    note("cases of the streams run");

    // The larger cases run alone with +case=NAME, to keep every run within its time
    names = '{"stored_blocks", "fixed_literals", "dynamic_blocks", "stream_end", "errors_header", "errors_data",
              "errors_after_end"};
    foreach (names[index]) play_case(names[index], 0, 600000.0);
    finish_run();
  endtask

  // ===============================================================
  // Run: packets after the end
  // ===============================================================
  // Each stream ends in copies of 258 bytes, so its lane is still copying
  // after the last code is decoded while the packets behind it arrive. Their
  // error-6 reports wait behind the copies, and 40 packets are more than
  // the lane holds as pending reports.

  // Fixed-code stream of exactly `output_bytes` bytes, nearly all copies,
  // that ends or fails with error 5 right after them
  function automatic deflate_stream copy_tail_stream(int output_bytes, bit fail_at_end);
    deflate_stream stream;
    stream = new();
    stream.start_fixed(1);
    for (int index = 0; index < FAR_DISTANCE; index++) stream.literal(deflate_stream::text_byte());
    while (output_bytes - stream.produced.size() >= 3) begin
      int length;
      length = output_bytes - stream.produced.size();
      if (length > 258) length = 258;
      stream.match(length, FAR_DISTANCE);
    end
    while (stream.produced.size() < output_bytes) stream.literal(deflate_stream::text_byte());
    if (fail_at_end) begin
      stream.match(3, output_bytes + 1);
      stream.trailing_garbage(2);
    end else begin
      stream.end_block(1);
    end
    stream.finish();
    return stream;
  endfunction

  // Until the flow has no report outstanding, or has sent none for `quiet`
  // cycles with the stream drained
  task automatic wait_flow_settled(int flow, int quiet, real timeout_ns, string what);
    longint seen;
    int     still;
    real    deadline;
    deadline = $realtime + timeout_ns;
    seen = u_sink.flow_received[flow];
    still = 0;
    while (u_sink.outstanding_flow(flow) > 0 && still < quiet) begin
      @(negedge clk);
      if (u_source.pending() > 0 || s_axis_tvalid || u_sink.flow_received[flow] != seen) still = 0;
      else still++;
      seen = u_sink.flow_received[flow];
      if ($realtime > deadline)
        fail($sformatf("%s: flow %0d still sends reports after %0.0f ns", what, flow, timeout_ns));
    end
  endtask

  // One error-6 report with the stream's length for each packet
  function automatic void check_after_end(int flow, int packets, string what);
    logic [63:0] word;
    int missing;
    word = report_word(KIND_ERROR, flow, 6, flow_length[flow]);
    missing = 0;
    for (int index = 0; index < u_sink.expected[flow].size(); index++)
      if (u_sink.expected[flow][index] == word) missing++;
    if (u_sink.outstanding_flow(flow) != missing)
      fail($sformatf("%s: flow %0d waits for %0d reports besides error 6;%s", what, flow,
                     u_sink.outstanding_flow(flow) - missing, u_sink.missing_text()));
    else if (missing != 0)
      fail($sformatf("%s: %0d of %0d packets after the end of flow %0d drew error 6 with offset %0d, %0d reports missing",
                     what, packets - missing, packets, flow, flow_length[flow], missing));
    else
      note($sformatf("%s: %0d of %0d packets after the end of flow %0d drew error 6 with offset %0d", what, packets,
                     packets, flow, flow_length[flow]));
  endfunction

  // Packets without stream start queued at once: 1 to `largest` bytes,
  // or two beats in `long_percent` of them
  function automatic void packets_after_end(int flow, int packets, int largest, int long_percent);
    for (int index = 0; index < packets; index++)
      send_after_end(flow, random_percent(long_percent) ? random_range(33, 64) : random_range(1, largest));
  endfunction

  // A whole stream as one packet, with the packets after its end behind it
  task automatic stream_then_packets(int flow, int output_bytes, bit fail_at_end, int largest, int long_percent,
                                     string what);
    open_stream(flow, copy_tail_stream(output_bytes, fail_at_end));
    send_bytes(flow, remaining(flow));
    if (flow_length[flow] != output_bytes)
      fail($sformatf("bench error: flow %0d ends at %0d bytes", flow, flow_length[flow]));
    packets_after_end(flow, 40, largest, long_percent);
    wait_flow_settled(flow, 4000, 200000.0, what);
    check_after_end(flow, 40, what);
  endtask

  task automatic run_after_end();
    watchdog_ns = 400000.0;
    bring_up(0, 0);

    // Ended and failed streams, then packets of one byte, and of one word or two beats
    stream_then_packets(40, 8000, 0, 1, 0, "ended stream");
    stream_then_packets(41, 4000, 1, 4, 20, "failed stream");

    // A flow that never started a stream
    packets_after_end(42, 40, 4, 20);
    wait_flow_settled(42, 4000, 200000.0, "no stream");
    check_after_end(42, 40, "no stream");

    // The ended flow's next stream start
    open_stream(40, make_stream(STREAM_DYNAMIC, 1500, 1, 1000));
    send_interleaved('{40}, 200, 800);
    finish_run();
  endtask

  // ===============================================================
  // Run: resets
  // ===============================================================

  // Background traffic on flows first .. first + count - 1
  task automatic start_traffic(int first, int count, int output_bytes);
    int flows [$];
    for (int flow = first; flow < first + count; flow++) begin
      open_stream(flow, make_stream(STREAM_MIXED, output_bytes, 1, 2500));
      flows.push_back(flow);
    end
    send_interleaved(flows, 200, 1500);
  endtask

  // IDCODE from Test-Logic-Reset, entered once tms was held at 1 after trst_n
  task automatic check_idcode(string when);
    logic [63:0] captured;
    u_tap.step(0);
    u_tap.data(32, 64'h0, captured);
    if (captured[31:0] != 32'h1D5E_0001)
      fail($sformatf("IDCODE read %08h %s, expected 1D5E0001", captured[31:0], when));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // ID read from the first pclk cycle after a reset. It must complete,
  // with the ID or, while the core counts as in reset, PSLVERR and 0.
  task automatic first_id_read(string when);
    logic [31:0] data;
    bit error;
    int outcome;
    u_apb.access(0, REG_ID, 0, 4'h0, 3'b001, data, error, outcome);
    if (outcome != 0) fail($sformatf("ID read in the first pclk cycle %s did not complete", when));
    if (!error && data != 32'h4453_4501) fail($sformatf("ID read %08h in the first pclk cycle %s", data, when));
    if (error && data != 0) fail($sformatf("refused ID read returned %08h in the first pclk cycle %s", data, when));
    note($sformatf("ID read in the first pclk cycle %s: %s", when, error ? "PSLVERR" : "completed"));
  endtask

  // All three resets from the start state, each at its minimum length and
  // its port accessed in the first cycle after it ends, then registers
  task automatic bring_up_minimum(int flow);
    hardware_image = new();
    hardware_image.build_random(seed * 7 + 3, 96);
    u_memory.page_base = PAGE_BASE;
    current_rule_address = place_image(hardware_image);
    #0.1;
    note($sformatf("start state: pwr_req %b, s_axis_tready %b, m_axis_tvalid %b, m_axi_arvalid %b, apb_pready %b",
                   pwr_req, s_axis_tready, m_axis_tvalid, m_axi_arvalid, apb_pready));
    fork
      begin
        repeat (32) @(posedge clk);
        #(clk_period_ns / 4.0);
        rst_n = 1;
        open_stream(flow, make_stream(STREAM_FIXED, 700, 1, 700));
        send_bytes(flow, remaining(flow));
      end
      begin
        repeat (4) @(posedge pclk);
        #2.5;
        presetn = 1;
        first_id_read("after presetn from the start state");
      end
      begin
        #79.9;
        trst_n = 1;
        check_idcode("after trst_n from the start state");
      end
    join
    u_regulator.checking = 1;
    configure(0, 0);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int outcome;
    int refused;
    int completed;
    int late;
    logic [31:0] control_value;

    watchdog_ns = 1500000.0;
    bring_up_minimum(30);
    memory_back_pressure();
    u_sink.ready_percent = 80;
    u_source.gap_percent = 20;

    // Core reset at its minimum length in mid-traffic, with a packet
    // presented in the first cycle after it
    begin
      int flows [$];
      real deadline;
      for (int flow = 40; flow < 46; flow++) begin
        open_stream(flow, make_stream(STREAM_STORED, 12000, 1, 12000));
        flows.push_back(flow);
      end
      send_interleaved(flows, 600, 1500);
      deadline = $realtime + 200000.0;
      while (u_memory.write_beats_total < 300 || u_source.accepted_beats < 150) begin
        @(negedge clk);
        if ($realtime > deadline)
          fail($sformatf("no page traffic before the mid-traffic reset: %0d beats accepted, %0d page beats written",
                         u_source.accepted_beats, u_memory.write_beats_total));
      end
    end
    note($sformatf("core reset of 32 cycles in mid-traffic, %0d beats waiting", u_source.pending()));
    @(negedge clk);
    assert_core_reset();
    wait_cycles(32);
    rst_n = 1;
    open_stream(50, make_stream(STREAM_STORED, 900, 1, 900));
    send_bytes(50, remaining(50));
    send_after_end(41, 20);
    configure(0, 0);
    wait_idle(200000.0, "traffic after a core reset");

    // Accesses that start while the core is in reset
    @(negedge clk);
    assert_core_reset();
    u_apb.access(0, REG_ID, 0, 4'h0, 3'b001, data, error, outcome);
    if (outcome != 0 || !error || data != 0)
      fail($sformatf("read during core reset: outcome %0d, pslverr %0d, data %08h; expected PSLVERR and 0", outcome,
                     error, data));
    u_apb.access(1, REG_IDLE_TIMEOUT, 32'h1234, 4'hF, 3'b001, data, error, outcome);
    if (outcome != 0 || !error) fail("write during core reset did not end with PSLVERR");
    wait_cycles(32);

    // An access in the first pclk cycle after the core reset
    rst_n = 1;
    u_apb.access(0, REG_ID, 0, 4'h0, 3'b001, data, error, outcome);
    if (outcome != 0) fail("read in the first cycle after a core reset did not complete");
    if (!error && data != 32'h4453_4501) fail($sformatf("ID read %08h in the first cycle after a core reset", data));
    if (error && data != 0) fail($sformatf("refused ID read returned %08h", data));
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h0001_0000, "write during reset had an effect");
    check_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL after a core reset");

    // A core reset in each cycle of an APB transfer, until 16 resets in a
    // row have come after the transfer ended
    refused = 0;
    completed = 0;
    late = 0;
    for (int delay = 0; delay < 140 && late < 16; delay++) begin
      bit write;
      write = delay % 2;
      fork
        u_apb.access(write, write ? REG_IDLE_TIMEOUT : REG_ID, 32'(delay + 1), 4'hF, 3'b001, data, error, outcome);
        begin
          wait (apb_psel);
          @(negedge clk);
          wait_cycles(delay);
          assert_core_reset();
          wait_cycles(32);
          rst_n = 1;
        end
      join
      if (outcome != 0) fail($sformatf("APB transfer with a core reset %0d cycles in did not complete", delay));
      if (!error && !write && data != 32'h4453_4501)
        fail($sformatf("ID read %08h with a core reset %0d cycles into the transfer", data, delay));
      if (error) refused++;
      else completed++;
      late = (error || refused == 0) ? 0 : late + 1;
    end
    note($sformatf("core reset inside APB transfers: %0d refused, %0d completed", refused, completed));
    if (refused == 0) fail("no APB transfer in flight at a core reset ended with PSLVERR");
    if (completed == 0) fail("every APB transfer ended with PSLVERR, even with the core reset after it");
    wait_cycles(40);
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h0001_0000, "IDLE_TIMEOUT after core resets");
    configure(0, 0);

    // presetn alone, in mid-traffic and in each pclk cycle of a transfer
    software_rule_load(hardware_image, 1);
    reg_write(REG_IRQ_ENABLE, IRQ_RULE_DONE);
    repeat (4) @(negedge pclk);
    if (!irq) fail("irq is 0 with IRQ_STATUS.RULE_LOAD_DONE and IRQ_ENABLE set");
    start_traffic(60, 4, 4000);
    control_value = 32'h1;
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] old_timeout;
      reg_read(REG_IDLE_TIMEOUT, old_timeout);
      fork
        u_apb.access(1, REG_IDLE_TIMEOUT, 32'h0000_0100 + delay, 4'hF, 3'b001, data, error, outcome);
        begin
          wait (apb_psel);
          repeat (delay) @(negedge pclk);
          #1.3;
          presetn = 0;
          u_apb.abort = 1;
        end
      join
      repeat (4) @(negedge pclk);
      presetn = 1;
      u_apb.abort = 0;
      u_apb.access(0, REG_CONTROL, 0, 4'h0, 3'b001, data, error, outcome);
      if (outcome != 0 || error || data[2:0] != control_value[2:0])
        fail($sformatf("CONTROL read %08h (pslverr %0d) in the first cycle after presetn, expected %08h", data, error,
                       control_value));
      reg_read(REG_IDLE_TIMEOUT, data);
      if (data[23:0] != old_timeout[23:0] && data[23:0] != 24'h100 + delay)
        fail($sformatf("IDLE_TIMEOUT reads %06h after a dropped write; neither old %06h nor new %06h", data[23:0],
                       old_timeout[23:0], 24'h100 + delay));
      repeat (4) @(negedge pclk);
      if (!irq) fail("irq did not return after presetn");
    end

    // A transfer attempted during presetn is never accepted
    presetn = 0;
    fork
      u_apb.access(0, REG_ID, 0, 4'h0, 3'b001, data, error, outcome);
      begin
        repeat (8) @(negedge pclk);
        u_apb.abort = 1;
      end
    join
    repeat (2) @(negedge pclk);
    presetn = 1;
    u_apb.abort = 0;
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_IDLE_TIMEOUT, 32'h0001_0000);

    // trst_n alone, at its minimum length, in the middle of a shift
    u_tap.reset_by_tms();
    fork
      begin
        logic [63:0] captured;
        u_tap.instruction(4'b1111);
        u_tap.data(40, 64'h5A5A, captured);
      end
      begin
        repeat (9) @(posedge tck);
        #3.0;
        trst_n = 0;
        u_tap.abort = 1;
      end
    join
    #80.0;
    @(posedge tck);
    #2.0;
    trst_n = 1;
    u_tap.abort = 0;
    check_idcode("after trst_n at its minimum length");
    wait_idle(400000.0, "traffic across presetn and trst_n");

    // All three resets together at their minimum lengths, from mid-traffic
    start_traffic(70, 5, 8000);
    begin
      longint first_beats;
      first_beats = u_source.accepted_beats;
      while (u_source.accepted_beats < first_beats + 100) @(negedge clk);
    end
    wait_cycles(random_range(0, 300));
    note("all three resets at their minimum lengths");
    assert_core_reset();
    presetn = 0;
    trst_n = 0;
    u_tap.abort = 1;
    fork
      begin
        wait_cycles(31);
        @(posedge clk);
        #(clk_period_ns / 4.0);
        rst_n = 1;
        open_stream(80, make_stream(STREAM_FIXED, 700, 1, 700));
        send_bytes(80, remaining(80));
      end
      begin
        repeat (4) @(posedge pclk);
        #1.0;
        presetn = 1;
        first_id_read("after all three resets");
      end
      begin
        #80.0;
        trst_n = 1;
        u_tap.abort = 0;
      end
    join
    check_idcode("after all three resets");
    configure(0, 0);
    start_traffic(81, 3, 4000);
    finish_run();
  endtask

  // ===============================================================
  // Run: power
  // ===============================================================

  // Every open flow's page must be in memory before the lane supply is cut
  bit eviction_check = 1;

  always @(negedge pwr_req) begin
    if (eviction_check && u_regulator.checking && rst_n) begin
      for (int flow = 0; flow < FLOW_COUNT; flow++)
        if (flow_bench[flow] && flow_status[flow] == STATUS_OPEN && !u_memory.page_complete(flow))
          fail($sformatf("pwr_req fell while open flow %0d had no complete page in memory", flow));
    end
  end

  task automatic wait_power_off(real timeout_ns, string what);
    real deadline;
    logic [31:0] status;
    deadline = $realtime + timeout_ns;
    while (pwr_req || pwr_good) begin
      @(negedge clk);
      if ($realtime > deadline) fail($sformatf("%s: lanes not powered down after %0.0f ns", what, timeout_ns));
    end
    read_status(status);
    if (status[2]) fail($sformatf("%s: STATUS.LANES_ON is 1 with the lanes powered down", what));
  endtask

  task automatic wait_lanes_on(string what);
    wait_status(STATUS_RULES_VALID | STATUS_LANES_ON, STATUS_RULES_VALID | STATUS_LANES_ON, 60000.0, what);
  endtask

  function automatic deflate_stream copy_stream(deflate_stream source);
    deflate_stream copy;
    copy = new();
    copy.data = source.data;
    copy.produced = source.produced;
    copy.events = source.events;
    copy.closed = 1;
    return copy;
  endfunction

  task automatic run_power();
    deflate_stream first;
    int flows [$];
    int lost [$];
    longint writes_before;
    logic [31:0] data;
    int sweep;
    real deadline;

    watchdog_ns = 2500000.0;
    u_regulator.up_delay_ns = 600.0;
    u_regulator.down_delay_ns = 300.0;
    bring_up(2, 400);
    memory_full_rate();

    // A match, power-down by time-out, and a wake by a packet with the same match
    for (int attempt = 0; attempt < 40; attempt++) begin
      first = make_stream(STREAM_FIXED, 20000, 1, 3000);
      open_stream(200, first);
      send_bytes(200, 1200);
      if (u_sink.outstanding_flow(200) > 0) break;
      wait_idle(100000.0, "first packet");
    end
    if (u_sink.outstanding_flow(200) == 0) fail("bench error: no stream with a match in its first packet");
    if (remaining(200) < 1500) fail("bench error: the first stream is too short to stay open");
    wait_idle(100000.0, "packet with a match");
    wait_power_off(100000.0, "automatic policy after the idle time-out");
    open_stream(201, copy_stream(first));
    send_bytes(201, 1200);
    send_bytes(200, 1500);
    wait_idle(200000.0, "wake by a packet with the same match");
    if (!pwr_good) fail("lanes off after the wake");

    // Wake in each cycle of the regulator's switching delay
    u_regulator.down_delay_ns = 10.0;
    u_regulator.up_delay_ns = 100.0;
    reg_write(REG_IDLE_TIMEOUT, 64);
    sweep = $rtoi(u_regulator.down_delay_ns / clk_period_ns) + 4;
    for (int delay = 0; delay < sweep; delay++) begin
      deadline = $realtime + 100000.0;
      while (pwr_req) begin
        @(negedge clk);
        if ($realtime > deadline) fail("lanes not powered down in the wake sweep");
      end
      wait_cycles(delay);
      open_stream(230 + delay, make_stream(STREAM_STORED, 400, 1, 400));
      send_bytes(230 + delay, remaining(230 + delay));
      wait_idle(100000.0, $sformatf("wake %0d cycles after pwr_req fell", delay));
    end
    note($sformatf("woke the lanes in each of %0d cycles after pwr_req fell", sweep));

    // Loss of pwr_good during a page transfer
    u_regulator.down_delay_ns = 300.0;
    u_regulator.up_delay_ns = 600.0;
    reg_write(REG_CONTROL, 32'h1);
    wait_lanes_on("policy always on");
    reg_write(REG_IRQ_STATUS, 32'hF);
    flows = '{210, 211, 212, 213};
    open_resident(flows, STREAM_MIXED, 9000, 600);
    open_stream(214, make_stream(STREAM_MIXED, 9000, 1, 3000));
    writes_before = u_memory.write_beats_total;
    send_bytes(214, 1500);
    deadline = $realtime + 100000.0;
    while (u_memory.write_beats_total < writes_before + 300) begin
      @(negedge clk);
      if ($realtime > deadline) fail("no eviction after a new flow onto four open flows");
    end
    // Flows whose page is whole in memory are not lost; the others are
    flows = '{210, 211, 212, 213, 214};
    foreach (flows[index]) if (!u_memory.page_complete(flows[index])) lost.push_back(flows[index]);
    if (lost.size() < 4) fail($sformatf("only %0d flows without a page at the power loss, expected 4 or 5", lost.size()));
    foreach (lost[index]) reference_lose(lost[index]);
    u_memory.fault_cycle = u_memory.cycle;
    u_regulator.fault = 1;
    note("pwr_good lost during an eviction");
    wait_cycles(3000);
    if (u_memory.open_transactions() != 0)
      fail($sformatf("%0d AXI4 transactions still open 3,000 cycles after the power loss", u_memory.open_transactions()));
    foreach (lost[index]) begin
      if (!u_sink.lost_seen[lost[index]]) fail($sformatf("no flow-lost report for resident flow %0d", lost[index]));
      u_memory.invalidate_page(lost[index]);
    end
    reg_read(REG_IRQ_STATUS, data);
    if ((data & (IRQ_POWER_FAULT | IRQ_FLOW_LOST)) != (IRQ_POWER_FAULT | IRQ_FLOW_LOST))
      fail($sformatf("IRQ_STATUS is %08h after a power loss with resident flows", data));
    u_regulator.fault = 0;
    wait_lanes_on("lanes on again after the power loss");
    u_memory.fault_cycle = -1;
    foreach (lost[index]) send_after_end(lost[index], random_range(1, 60));
    open_stream(214, make_stream(STREAM_FIXED, 3000, 1, 3000));
    send_bytes(214, remaining(214));
    wait_idle(200000.0, "packets after the power loss");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Core reset with the lanes on: pwr_req waits until pwr_good is seen low
    u_regulator.down_delay_ns = 3000.0;
    core_reset(32);
    deadline = $realtime + 10000.0;
    while (pwr_good) begin
      @(negedge clk);
      if (pwr_req) fail("pwr_req is 1 after a core reset while pwr_good is still high");
      if ($realtime > deadline) fail("regulator did not power down after the core reset");
    end
    configure(0, 0);
    start_traffic(220, 3, 3000);
    finish_run();
  endtask

  // ===============================================================
  // Run: pages
  // ===============================================================

  task automatic run_pages();
    int flows [$];
    int all_flows [$];
    longint writes_seen [FLOW_COUNT];
    int victim;
    int base;
    int points [$];

    watchdog_ns = 3000000.0;
    u_regulator.up_delay_ns = 600.0;
    u_regulator.down_delay_ns = 300.0;
    bring_up(0, 0);
    memory_full_rate();

    // A new stream onto an occupied lane, then the old flows at once,
    // with write responses delayed, without and with W back-pressure
    for (int variant = 0; variant < 2; variant++) begin
      base = 300 + 10 * variant;
      u_memory.b_latency = 300;
      u_memory.b_extra_max = 100;
      u_memory.w_ready_percent = 100;
      flows = '{base, base + 1, base + 2, base + 3};
      open_resident(flows, STREAM_MIXED, 8000, 600);

      // W back-pressure from the new stream on; the evictions that made
      // room for the resident flows above ran at full rate
      u_memory.w_ready_percent = variant ? 30 : 100;
      open_stream(base + 4, make_stream(STREAM_MIXED, 8000, 1, 3000));
      send_bytes(base + 4, 600);
      foreach (flows[index]) send_bytes(flows[index], 600);
      wait_idle(300000.0, "re-dispatch of an evicted flow");
      all_flows = '{base, base + 1, base + 2, base + 3, base + 4};
      foreach (all_flows[index]) send_bytes(all_flows[index], 600);
      wait_idle(300000.0, "old flows again");
    end

    // A prefetched swap whose lane frees late
    note("prefetched swap");
    memory_full_rate();
    flows = '{320, 321, 322, 323};
    open_resident(flows, STREAM_FIXED, 12000, 600);
    snapshot_writes(writes_seen);
    open_stream(324, make_stream(STREAM_FIXED, 12000, 1, 3000));
    send_bytes(324, 600);
    wait_idle(200000.0, "new flow onto full lanes");
    victim = evicted_flow(flows, writes_seen);
    if (victim < 0) fail("no page evicted for the new flow");
    all_flows = '{320, 321, 322, 323, 324};
    foreach (all_flows[index]) if (all_flows[index] != victim) send_bytes(all_flows[index], 1500);
    foreach (all_flows[index]) if (all_flows[index] != victim) send_bytes(all_flows[index], 1500);
    foreach (all_flows[index]) if (all_flows[index] != victim) send_bytes(all_flows[index], 1500);
    send_bytes(victim, 1500);
    wait_cycles(1500);
    note($sformatf("queued flow %0d: %0d beats of its page read while every lane was busy", victim,
                   u_memory.page_read_beats[victim]));
    wait_idle(300000.0, "prefetched swap");
    note($sformatf("queued flow %0d: %0d read bursts outside the nine page bursts", victim,
                   u_memory.page_split_reads[victim]));
    if (u_memory.page_split_reads[victim] == 0) fail($sformatf("queued flow %0d was filled without a prefetch", victim));
    foreach (all_flows[index]) send_bytes(all_flows[index], 600);
    wait_idle(300000.0, "flows after the prefetched swap");

    // Core reset at points of a swap, then both flows again from the start
    points = '{0, 700};
    foreach (points[point]) begin
      longint reads_before;
      real deadline;
      base = 330 + 10 * point;
      flows = '{base, base + 1, base + 2, base + 3};
      open_resident(flows, STREAM_MIXED, 8000, 600);
      snapshot_writes(writes_seen);
      open_stream(base + 4, make_stream(STREAM_MIXED, 8000, 1, 3000));
      send_bytes(base + 4, 600);
      wait_idle(200000.0, "new flow before the reset");
      victim = evicted_flow(flows, writes_seen);
      if (victim < 0) fail("no page evicted for the new flow");
      reads_before = u_memory.read_beats_total;
      send_bytes(victim, 600);
      deadline = $realtime + 100000.0;
      while (u_memory.read_beats_total == reads_before) begin
        @(negedge clk);
        if ($realtime > deadline) fail("swap read no beat");
      end
      wait_cycles(points[point]);
      note($sformatf("core reset %0d cycles after the first read beat of a swap", points[point]));
      core_reset(32);
      configure(0, 0);
      all_flows = '{base, base + 1, base + 2, base + 3, base + 4};
      foreach (all_flows[index]) send_after_end(all_flows[index], 20);
      foreach (all_flows[index]) open_stream(all_flows[index], make_stream(STREAM_MIXED, 1500, 1, 1500));
      send_round_robin(all_flows, 1500);
      wait_idle(300000.0, "both flows after a core reset in mid-swap");
    end
    note($sformatf("%0d page writes with a history below 32 KB, %0d window positions past it checked for zero",
                   u_memory.stale_evictions, u_memory.stale_positions));
    if (u_memory.stale_positions == 0) fail("no window position past a short history was checked");
    finish_run();
  endtask

  // ===============================================================
  // Run: late_bresp_start
  // ===============================================================
  // A flow in memory swaps out an idle flow, and the write response of
  // that eviction's last burst is held for thousands of cycles. A stream
  // start for the flow that left arrives at once, so its header waits for
  // that response (Geldrop-DSE Interface, section 2.4), while the new
  // stream takes a lane whose idle flow is evicted meanwhile.

  localparam int LATE_HOLD_CYCLES = 3000;

  task automatic run_late_bresp_start();
    int flows [$];
    int all_flows [$];
    longint writes_seen [FLOW_COUNT];
    int stored;
    int leaving;
    int second;
    longint accepted_before;
    int evictions_before;
    longint reports_before;
    deflate_stream short_stream;
    real deadline;

    watchdog_ns = 200000.0;
    bring_up(0, 0);
    memory_full_rate();
    u_memory.b_latency = 1;
    u_memory.b_extra_max = 59;

    // Four idle open flows in the lanes and a fifth that evicts one of them
    flows = '{259, 1325, 700, 1800};
    open_resident(flows, STREAM_FIXED, 3000, 300);
    snapshot_writes(writes_seen);
    open_stream(0, make_stream(STREAM_FIXED, 3000, 1, 3000));
    send_bytes(0, 300);
    wait_idle(100000.0, "fifth flow onto four idle flows");
    stored = evicted_flow(flows, writes_seen);
    if (stored < 0) fail("a fifth flow onto four occupied lanes evicted no page");
    all_flows = '{259, 1325, 700, 1800, 0};

    // The stored flow's packet swaps out an idle flow, whose last response is held
    u_memory.hold_next_eviction(LATE_HOLD_CYCLES);
    send_bytes(stored, 300);
    deadline = $realtime + 20000.0;
    while (u_memory.held_write_cycle < 0) begin
      @(negedge clk);
      if ($realtime > deadline)
        fail($sformatf("packet of stored flow %0d: no eviction wrote its last page burst in 20 us", stored));
    end
    leaving = u_memory.held_flow;
    evictions_before = u_memory.eviction_flows.size();
    if (leaving == stored || leaving < 0 || !flow_used[leaving])
      fail($sformatf("packet of stored flow %0d evicted flow %0d, not one of the idle flows", stored, leaving));

    // Stream start for the flow that left: 8 bytes that inflate to 775, so
    // the lane writes its window
    accepted_before = u_source.accepted_beats;
    short_stream = new();
    short_stream.start_fixed(1);
    short_stream.literal(byte'(random_below(144)));
    for (int copy = 0; copy < 3; copy++) short_stream.match(258, 1);
    short_stream.end_block(1);
    short_stream.finish();
    open_stream(leaving, short_stream);
    if (remaining(leaving) != 8) fail($sformatf("bench error: new stream of %0d bytes, expected 8", remaining(leaving)));
    reports_before = u_sink.flow_received[leaving];
    send_bytes(leaving, 8);
    if (u_sink.outstanding_flow(leaving) == 0) fail("bench error: the new stream expects no report");
    note($sformatf("flow %0d swapped out flow %0d; its last write response held %0d cycles; stream start for flow %0d",
                   stored, leaving, LATE_HOLD_CYCLES, leaving));

    // The header must be taken during the hold
    deadline = $realtime + 2.0 * LATE_HOLD_CYCLES * clk_period_ns;
    while (u_source.accepted_beats == accepted_before) begin
      @(negedge clk);
      if (u_memory.held_response_cycle >= 0 || $realtime > deadline)
        fail($sformatf("stream start for flow %0d not accepted before its eviction's last write response", leaving));
    end
    note($sformatf("stream start for flow %0d taken %0d cycles after the held burst's last W beat", leaving,
                   u_memory.cycle - u_memory.held_write_cycle));

    // The eviction of a second idle flow starts during the hold, so the new
    // stream's lane is one whose flow leaves
    deadline = $realtime + 2.0 * LATE_HOLD_CYCLES * clk_period_ns;
    while (u_memory.held_response_cycle < 0) begin
      @(negedge clk);
      if ($realtime > deadline)
        fail($sformatf("held write response of flow %0d not taken by the master", leaving));
    end
    second = u_memory.eviction_flows.size() > evictions_before ? u_memory.eviction_flows[evictions_before] : -1;
    if (second < 0 || second == stored || second == leaving)
      fail($sformatf("no eviction of another idle flow started while the response of flow %0d was held, %s", leaving,
                     "so no lane took its new stream during an eviction"));
    note($sformatf("held response taken at cycle %0d; eviction of flow %0d started meanwhile; %0d write beats in the hold",
                   u_memory.held_response_cycle, second, u_memory.held_response_beats - u_memory.held_write_beats));
    if (u_sink.flow_received[leaving] != reports_before)
      fail($sformatf("flow %0d: new stream reported before its eviction's last write response", leaving));

    // The new stream must be inflated and reported after the response
    deadline = $realtime + 20000.0;
    while (u_sink.outstanding_flow(leaving) != 0) begin
      @(negedge clk);
      if ($realtime > deadline)
        fail($sformatf("flow %0d: new stream not reported 20 us after its eviction's held write response;%s", leaving,
                       u_sink.missing_text()));
    end

    // Traffic goes on: a packet of every open stream and a new stream on the flow that left
    open_stream(leaving, make_stream(STREAM_FIXED, 3000, 1, 3000));
    foreach (all_flows[index]) send_bytes(all_flows[index], 600);
    wait_idle(100000.0, "flows after the held write response");
    finish_run();
  endtask

  // ===============================================================
  // Run: rules
  // ===============================================================

  function automatic void send_interleaved_some(int flows [$], int low, int high, int packets);
    int live [$];
    foreach (flows[index]) if (remaining(flows[index]) > 0) live.push_back(flows[index]);
    while (live.size() > 0 && packets > 0) begin
      int pick;
      pick = random_below(live.size());
      send_bytes(live[pick], random_range(low, high));
      if (remaining(live[pick]) == 0) live.delete(pick);
      packets--;
    end
  endfunction

  task automatic run_rules();
    rule_image second;
    rule_image third;
    rule_image fourth;
    int flows [$];
    int all_flows [$];
    longint writes_seen [FLOW_COUNT];
    longint due;
    longint first_beats;
    longint beats_before;
    longint generation_before;
    int victim;
    int chosen;
    logic [31:0] data;

    watchdog_ns = 2000000.0;
    bring_up(0, 0);
    memory_back_pressure();
    u_source.gap_percent = 20;
    u_sink.ready_percent = 80;
    second = new();
    second.build_random(seed * 11 + 5, 40);
    third = new();
    third.build_random(seed * 13 + 7, 60);
    fourth = new();
    fourth.build_random(seed * 17 + 9, 80);
    reg_write(REG_IRQ_STATUS, 32'hF);

    // A load requested inside a packet during traffic
    flows = '{400, 401, 402, 403, 404, 405};
    foreach (flows[index]) open_stream(flows[index], make_stream(STREAM_STORED, 5000, 1, 3000));
    send_interleaved_some(flows, 200, 1000, 14);
    wait_accepted(200000.0, "traffic before the load");
    chosen = -1;
    foreach (flows[index]) if (remaining(flows[index]) >= 300 && chosen < 0) chosen = flows[index];
    if (chosen < 0) fail("bench error: no flow with data left");
    first_beats = u_source.accepted_beats;
    send_bytes(chosen, 300);
    while (u_source.accepted_beats == first_beats) @(negedge clk);
    u_source.hold = 1;
    software_rule_load_inside(second, due);
    u_source.hold = 0;
    wait_accepted(200000.0, "rest of the packet after the load request");
    rule_beats_due = due;
    send_interleaved(flows, 200, 1500);
    wait_rule_load(due);
    wait_idle(400000.0, "traffic after a load inside a packet");
    reg_read(REG_IRQ_STATUS, data);
    if (!data[1]) fail("IRQ_STATUS.RULE_LOAD_DONE not set after a rule load");
    reg_write(REG_IRQ_STATUS, IRQ_RULE_DONE);
    reg_read(REG_IRQ_STATUS, data);
    if (data[1]) fail("IRQ_STATUS.RULE_LOAD_DONE not cleared by writing 1");

    // A flow evicted under the old image and filled under the new one
    flows = '{420, 421, 422, 423};
    open_resident(flows, STREAM_STORED, 3000, 600);
    snapshot_writes(writes_seen);
    open_stream(424, make_stream(STREAM_STORED, 3000, 1, 3000));
    send_bytes(424, 600);
    wait_idle(200000.0, "eviction under the old image");
    victim = evicted_flow(flows, writes_seen);
    if (victim < 0) fail("no page evicted for the new flow");
    software_rule_load(third, 1);
    send_bytes(victim, 1500);
    wait_idle(200000.0, "fill under the new image");
    all_flows = '{420, 421, 422, 423, 424};
    foreach (all_flows[index]) send_bytes(all_flows[index], 600);
    wait_idle(300000.0, "flows after the reload");

    // RULE_LOAD while a load runs is ignored
    memory_full_rate();
    u_memory.r_gap_percent = 90;
    beats_before = u_memory.rule_read_beats;
    generation_before = rule_generation;
    software_rule_load(fourth, 0);
    read_status(data);
    if (!data[3]) fail("STATUS.RULE_LOAD_BUSY is 0 during a slow rule load");
    reg_write(REG_COMMAND, 32'h1);
    read_status(data);
    if (!data[3]) fail("slow rule load ended before the second command; the bench cannot test it");
    wait_rule_load(beats_before + IMAGE_BEATS);
    wait_cycles(3000);
    if (u_memory.rule_read_beats != beats_before + IMAGE_BEATS)
      fail($sformatf("RULE_LOAD during a load was not ignored: %0d image beats read",
                     u_memory.rule_read_beats - beats_before));
    read_status(data);
    if (data[23:16] != (generation_before + 1) % 256)
      fail($sformatf("RULE_GEN moved from %0d to %0d for two commands during one load", generation_before, data[23:16]));
    memory_back_pressure();

    play_case("rule_reload", 0, 600000.0);
    finish_run();
  endtask

  // ===============================================================
  // Run: rule_wrap
  // ===============================================================
  // A flow evicted in a state other than 0 is filled again after 256
  // software loads, when RULE_GEN reads as it did at the eviction. Under
  // the first image every byte leads to state 0x5A without a report. Under
  // the last one every byte leads to state 9, and the step from state 0
  // reports 0x11, from state 0x5A 0x33 and from state 9 nothing, so a
  // continued state and a restarted one give different reports.

  function automatic rule_image wrap_image(bit last);
    rule_image image;
    image = new();
    for (int value = 0; value < 256; value++) image.class_of[value] = 4'd0;
    for (int state = 0; state < 256; state++) begin
      for (int c = 0; c < 16; c++) begin
        if (!last) image.entry[state][c] = {8'h00, 8'h5A};
        else if (state == 0) image.entry[state][c] = {8'h11, 8'h09};
        else if (state == 8'h5A) image.entry[state][c] = {8'h33, 8'h09};
        else if (state == 9) image.entry[state][c] = {8'h00, 8'h09};
        else image.entry[state][c] = {8'h44, 8'h09};
      end
    end
    image.pack();
    return image;
  endfunction

  // Software load of the image already at RULE_BASE with the fewest
  // register accesses: the command, then STATUS once the image is read
  task automatic repeat_rule_load(rule_image image);
    logic [31:0] status;
    longint due;
    real deadline;
    due = u_memory.rule_read_beats + IMAGE_BEATS;
    reg_write(REG_COMMAND, 32'h1);
    reference_rule_load(image);
    rule_generation = (rule_generation + 1) % 256;
    rule_beats_due = due;
    deadline = $realtime + 40000.0;
    while (u_memory.rule_read_beats < due) begin
      @(negedge clk);
      if ($realtime > deadline) fail("rule load read fewer than 260 image beats in 40 us");
    end
    do begin
      read_status(status);
      if ($realtime > deadline) fail($sformatf("STATUS is %08h 40 us after a rule load was started", status));
    end while (status[3] || !status[1]);
    if (status[23:16] != rule_generation[7:0])
      fail($sformatf("STATUS.RULE_GEN is %0d after a rule load, expected %0d", status[23:16], rule_generation));
  endtask

  task automatic run_rule_wrap();
    rule_image first;
    rule_image last;
    int flows [$];
    int all_flows [$];
    longint writes_seen [FLOW_COUNT];
    longint generation_evicted;
    int victim;

    watchdog_ns = 800000.0;
    bring_up(0, 0);
    memory_full_rate();
    first = wrap_image(0);
    last = wrap_image(1);
    software_rule_load(first, 1);

    // Flow 77 reaches state 0x5A, and four new flows push it out
    open_stream(77, make_stream(STREAM_STORED, 4000, 1, 4000));
    send_bytes(77, 200);
    wait_idle(200000.0, "first packet of flow 77");
    if (flow_state[77] != 8'h5A) fail("bench error: flow 77 is not in state 0x5A");
    flows = '{78, 79, 80, 81};
    all_flows = '{77, 78, 79, 80, 81};
    snapshot_writes(writes_seen);
    foreach (flows[index]) begin
      open_stream(flows[index], make_stream(STREAM_STORED, 4000, 1, 4000));
      send_bytes(flows[index], 200);
    end
    wait_idle(200000.0, "four new flows onto the lanes");
    if (evicted_flow(all_flows, writes_seen) != 77) fail("four new flows did not evict flow 77");
    generation_evicted = rule_generation;

    // 255 loads of the same image, then one of the last image
    for (int load = 0; load < 255; load++) repeat_rule_load(first);
    software_rule_load(last, 1);
    if (rule_generation != generation_evicted) fail("bench error: RULE_GEN is not back at its value of the eviction");
    note($sformatf("256 rule loads since flow 77 was evicted, RULE_GEN %0d again", rule_generation));

    // The resident flows step to state 9; flow 77 restarts at state 0
    foreach (flows[index]) send_bytes(flows[index], 100);
    wait_idle(200000.0, "resident flows under the last image");
    snapshot_writes(writes_seen);
    fill_packet(77, 100, "flow 77 after 256 rule loads");
    victim = evicted_flow(all_flows, writes_seen);
    if (victim < 0) fail("the fill of flow 77 evicted no flow");

    // Flows evicted after the last load continue in state 9: the ones that
    // leave for the next fills, until flow 77 leaves again
    for (int attempt = 0; attempt < 4 && victim != 77; attempt++) begin
      int filled;
      filled = victim;
      snapshot_writes(writes_seen);
      fill_packet(filled, 100, $sformatf("flow %0d evicted after the last load", filled));
      victim = evicted_flow(all_flows, writes_seen);
      if (victim < 0) fail($sformatf("the fill of flow %0d evicted no flow", filled));
    end
    if (victim != 77) fail("bench error: flow 77 did not leave its lane again");
    fill_packet(77, 100, "flow 77 evicted after the last load");
    finish_run();
  endtask

  // ===============================================================
  // Run: evictions
  // ===============================================================
  // Each round makes three evictions back to back and asks at once for the
  // third flow again. The first eviction's write responses return `delay`
  // cycles after the last W beat of their bursts, 1 to 5 in turn, so that
  // in some round its last one returns as the next eviction takes its place
  // among the evictions whose responses are due. The second eviction's last
  // response is still due when the third starts, and the third's last one
  // returns 40 cycles after its last W beat. The memory fails a read of the
  // third flow's page before that response.

  task automatic run_evictions();
    int flows [$];
    int next_flow;
    int first_eviction;
    int third;
    real deadline;

    watchdog_ns = 800000.0;
    bring_up(0, 0);
    memory_full_rate();
    flows = '{500, 501, 502, 503};
    open_resident(flows, STREAM_STORED, 30000, 200);
    next_flow = 510;
    for (int delay = 1; delay < 6; delay++) begin
      first_eviction = u_memory.eviction_flows.size();
      u_memory.response_plan = '{delay, 20, 40};

      // A stream that ends in its one packet, then two open ones
      open_stream(next_flow, make_stream(STREAM_STORED, 40, 1, 3000));
      send_bytes(next_flow, 40);
      for (int index = 1; index < 3; index++) begin
        open_stream(next_flow + index, make_stream(STREAM_STORED, 30000, 1, 30000));
        send_bytes(next_flow + index, 200);
      end
      deadline = $realtime + 20000.0;
      while (u_memory.eviction_flows.size() < first_eviction + 3) begin
        @(negedge clk);
        if ($realtime > deadline) fail("three new flows onto four open flows made fewer than three evictions");
      end
      third = u_memory.eviction_flows[first_eviction + 2];
      note($sformatf("round %0d: flows %0d, %0d and %0d evicted, flow %0d asked for again", delay,
                     u_memory.eviction_flows[first_eviction], u_memory.eviction_flows[first_eviction + 1], third,
                     third));
      fill_packet(third, 200, $sformatf("evictions with the first one's responses %0d cycles late", delay));
      if (u_memory.response_plan.size() != 0) fail("bench error: an eviction of the round took no response delay");
      next_flow += 3;
    end
    finish_run();
  endtask

  // ===============================================================
  // Run: regs
  // ===============================================================

  task automatic expect_refused_write(logic [11:0] address, logic [31:0] data, logic [2:0] protection, string what);
    logic [31:0] unused;
    bit error;
    int outcome;
    u_apb.access(1, address, data, 4'hF, protection, unused, error, outcome);
    if (outcome != 0) fail($sformatf("%s: transfer did not complete", what));
    if (!error) fail($sformatf("%s: no PSLVERR", what));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    bit error;
    int outcome;
    logic [11:0] unmapped [$];
    logic [31:0] status;
    longint due;
    bit seen_busy;
    bit seen_lane;

    watchdog_ns = 1500000.0;
    hardware_image = new();
    hardware_image.build_random(seed * 7 + 3, 96);
    u_memory.page_base = PAGE_BASE;
    current_rule_address = place_image(hardware_image);
    memory_full_rate();

    // The supply stays off while the base registers hold test values, so no
    // power-up rule load reads from them
    u_regulator.fault = 1;
    #200.0;
    trst_n = 1;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    u_regulator.checking = 1;
    wait_cycles(8);

    // Reset values
    check_register(REG_ID, 32'hFFFF_FFFF, 32'h4453_4501, "ID");
    check_register(REG_CONTROL, 32'h0000_0007, 32'h0, "CONTROL reset value");
    check_register(REG_IRQ_ENABLE, 32'h0000_000F, 32'h0, "IRQ_ENABLE reset value");
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h0001_0000, "IDLE_TIMEOUT reset value");
    check_register(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND reads 0");
    check_register(REG_ID | 12'h1, 32'hFFFF_FFFF, 32'h4453_4501, "address bit 0 ignored");
    check_register(REG_ID | 12'h3, 32'hFFFF_FFFF, 32'h4453_4501, "address bits 1:0 ignored");

    // Read and write
    reg_write(REG_PAGE_BASE_LO, 32'hFFFF_FFFF);
    check_register(REG_PAGE_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_F000, "PAGE_BASE_LO all ones");
    reg_write(REG_PAGE_BASE_HI, 32'h0000_00A5);
    check_register(REG_PAGE_BASE_HI, 32'h0000_00FF, 32'h0000_00A5, "PAGE_BASE_HI");
    reg_write(REG_RULE_BASE_LO, 32'h1234_5FFF);
    check_register(REG_RULE_BASE_LO, 32'hFFFF_FFFF, 32'h1234_5000, "RULE_BASE_LO");
    reg_write(REG_RULE_BASE_HI, 32'h0000_005A);
    check_register(REG_RULE_BASE_HI, 32'h0000_00FF, 32'h0000_005A, "RULE_BASE_HI");
    reg_write(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF);
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h00FF_FFFF, "IDLE_TIMEOUT all ones");
    reg_write(REG_IRQ_ENABLE, 32'h0000_000A);
    check_register(REG_IRQ_ENABLE, 32'h0000_000F, 32'h0000_000A, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005);
    check_register(REG_IRQ_ENABLE, 32'h0000_000F, 32'h0000_0005, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int value = 0; value < 8; value++) begin
      reg_write(REG_CONTROL, value);
      check_register(REG_CONTROL, 32'h7, value, "CONTROL");
    end
    reg_write(REG_CONTROL, 32'h0);

    // Byte strobes
    reg_write(REG_IDLE_TIMEOUT, 32'h0012_3456);
    u_apb.access(1, REG_IDLE_TIMEOUT, 32'hAABB_CCDD, 4'b0101, 3'b001, data, error, outcome);
    if (error) fail("strobed write ended with PSLVERR");
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h00BB_34DD, "IDLE_TIMEOUT after a write with pstrb 0101");
    u_apb.access(1, REG_IDLE_TIMEOUT, 32'h0000_0000, 4'b0000, 3'b001, data, error, outcome);
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h00BB_34DD, "IDLE_TIMEOUT after a write with pstrb 0000");
    u_apb.access(1, REG_PAGE_BASE_LO, 32'h0000_0000, 4'b1000, 3'b001, data, error, outcome);
    check_register(REG_PAGE_BASE_LO, 32'hFFFF_FFFF, 32'h00FF_F000, "PAGE_BASE_LO after a write with pstrb 1000");

    // Unmapped, read-only and unprivileged accesses
    unmapped = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      u_apb.access(0, unmapped[index], 0, 4'h0, 3'b001, data, error, outcome);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %03h: pslverr %0d data %08h, expected PSLVERR and 0", unmapped[index], error, data));
      expect_refused_write(unmapped[index], 32'hFFFF_FFFF, 3'b001, $sformatf("write to unmapped %03h", unmapped[index]));
    end
    expect_refused_write(REG_ID, 32'h0, 3'b001, "write to ID");
    check_register(REG_ID, 32'hFFFF_FFFF, 32'h4453_4501, "ID after a write");
    reg_read(REG_STATUS, status);
    expect_refused_write(REG_STATUS, 32'hFFFF_FFFF, 3'b001, "write to STATUS");
    expect_refused_write(REG_IDLE_TIMEOUT, 32'h0000_0777, 3'b000, "unprivileged write");
    expect_refused_write(REG_CONTROL, 32'h0000_0007, 3'b010, "unprivileged write");
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, 32'h00BB_34DD, "IDLE_TIMEOUT after an unprivileged write");
    check_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL after an unprivileged write");
    u_apb.access(0, REG_ID, 0, 4'h0, 3'b000, data, error, outcome);
    if (error || data != 32'h4453_4501) fail("unprivileged read refused");

    // Function: records, power, rules
    u_regulator.fault = 0;
    configure(0, 0);
    read_status(status);
    if (!status[0] || !status[1] || !status[2]) fail($sformatf("STATUS %08h after configuration", status));

    // RULE_LOAD_DONE, W1C and irq
    reg_write(REG_IRQ_STATUS, 32'hF);
    check_register(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing");
    reg_write(REG_IRQ_ENABLE, IRQ_RULE_DONE);
    software_rule_load(hardware_image, 1);
    check_register(REG_IRQ_STATUS, 32'hF, IRQ_RULE_DONE, "IRQ_STATUS after a rule load");
    repeat (4) @(negedge pclk);
    if (!irq) fail("irq is 0 with RULE_LOAD_DONE enabled and set");
    reg_write(REG_IRQ_STATUS, 32'h0);
    check_register(REG_IRQ_STATUS, 32'hF, IRQ_RULE_DONE, "IRQ_STATUS after writing 0");
    u_apb.access(1, REG_IRQ_STATUS, 32'hF, 4'b0000, 3'b001, data, error, outcome);
    check_register(REG_IRQ_STATUS, 32'hF, IRQ_RULE_DONE, "IRQ_STATUS after a write with pstrb 0000");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    repeat (4) @(negedge pclk);
    if (irq) fail("irq is 1 with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, IRQ_RULE_DONE);
    repeat (4) @(negedge pclk);
    if (!irq) fail("irq is 0 after IRQ_ENABLE set again");
    reg_write(REG_IRQ_STATUS, IRQ_RULE_DONE);
    repeat (4) @(negedge pclk);
    if (irq) fail("irq is 1 after IRQ_STATUS was cleared");
    check_register(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after writing 1");

    // RULE_LOAD_BUSY during a slow load, RULE_GEN counts software loads
    u_memory.r_gap_percent = 90;
    seen_busy = 0;
    software_rule_load(hardware_image, 0);
    due = rule_beats_due;
    for (int poll = 0; poll < 6; poll++) begin
      read_status(status);
      if (status[3]) seen_busy = 1;
    end
    if (!seen_busy) fail("STATUS.RULE_LOAD_BUSY never 1 during a slow rule load");
    wait_rule_load(due);
    u_memory.r_gap_percent = 0;

    // AXI4 error responses
    reg_write(REG_IRQ_ENABLE, IRQ_AXI_ERROR);
    reg_write(REG_IRQ_STATUS, 32'hF);
    u_memory.r_error_count = 1;
    software_rule_load(hardware_image, 1);
    check_register(REG_IRQ_STATUS, IRQ_AXI_ERROR, IRQ_AXI_ERROR, "IRQ_STATUS after a read with SLVERR");
    repeat (4) @(negedge pclk);
    if (!irq) fail("irq is 0 with AXI_ERROR enabled and set");
    reg_write(REG_IRQ_STATUS, IRQ_AXI_ERROR);
    check_register(REG_IRQ_STATUS, IRQ_AXI_ERROR, 32'h0, "IRQ_STATUS.AXI_ERROR after clearing");

    // LANE_BUSY during traffic, and a write error on an eviction
    seen_lane = 0;
    begin
      int flows [$];
      longint writes;
      real deadline;
      int held;
      flows = '{500, 501, 502, 503};
      foreach (flows[index]) open_stream(flows[index], make_stream(STREAM_STORED, 20000, 1, 20000));

      // The report stream is held, so each lane stops once its report
      // credits and the merger's queue are used up; nothing may be lost
      u_sink.ready_percent = 0;
      foreach (flows[index]) send_bytes(flows[index], 1400);
      for (int poll = 0; poll < 10; poll++) begin
        read_status(status);
        if (status[7:4] != 0) seen_lane = 1;
      end
      if (!seen_lane) fail("STATUS.LANE_BUSY never set with four lanes inflating");
      wait_cycles(2500);
      held = 0;
      foreach (flows[index]) if (u_sink.outstanding_flow(flows[index]) > held) held = u_sink.outstanding_flow(flows[index]);
      if (held < 7) fail($sformatf("bench error: at most %0d reports of one flow held back, 7 are needed", held));
      u_sink.ready_percent = 100;

      // Round-robin merge: every lane holds reports, so they leave in turn
      // and no flow takes more than 4 of the first 12 after the release
      begin
        int taken [4];
        int accepted;
        accepted = 0;
        deadline = $realtime + 2000.0;
        foreach (taken[index]) taken[index] = 0;
        while (accepted < 12) begin
          @(posedge clk);
          if ($realtime > deadline) fail("fewer than 12 reports within 2 us of releasing the report stream");
          if (m_axis_tvalid && m_axis_tready) begin
            int flow;
            flow = int'(m_axis_tdata[60:50]);
            if (flow >= 500 && flow <= 503) taken[flow - 500]++;
            accepted++;
          end
        end
        foreach (taken[index])
          if (taken[index] > 4)
            fail($sformatf("flow %0d took %0d of the first 12 reports with four lanes waiting", 500 + index, taken[index]));
      end
      wait_idle(200000.0, "four open flows");
      u_memory.b_error_count = 1;
      writes = u_memory.write_beats_total;
      open_stream(504, make_stream(STREAM_STORED, 3000, 1, 3000));
      send_bytes(504, remaining(504));
      deadline = $realtime + 100000.0;
      while (u_memory.write_beats_total < writes + PAGE_BEATS) begin
        @(negedge clk);
        if ($realtime > deadline) fail("no eviction for a new flow onto four open flows");
      end
      wait_idle(200000.0, "eviction with a write error");
      check_register(REG_IRQ_STATUS, IRQ_AXI_ERROR, IRQ_AXI_ERROR, "IRQ_STATUS after a write response with SLVERR");
    end
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    finish_run();
  endtask

  // ===============================================================
  // Run: tap
  // ===============================================================
  // The TAP has two crossings: the BIST start (RUN, from tck into clk)
  // and the BIST status (from clk into tck). trst_n and rst_n are each
  // asserted at their minimum lengths in every cycle of both.

  localparam logic [31:0] KEPT_TIMEOUT     = 32'h0000_A5C3;
  localparam logic [31:0] STATUS_LANE_BUSY = 32'h0000_00F0;

  // CONTROL for memory BIST. POWER_POLICY 3 keeps the lanes on as 0 does
  // but differs from the reset value, so check_core_kept sees a reset.
  localparam logic [31:0] BIST_CONTROL     = 32'h0000_0006;

  // Every control output stays known while the sweeps run. With trst_n
  // alone acting, the core keeps its lanes on and sends nothing.
  bit crossing_watch  = 0;
  bit core_idle_watch = 0;

  always @(posedge clk) begin
    if (crossing_watch) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid,
                      m_axi_rready, pwr_req}))
        fail($sformatf("a control output is unknown around the TAP's crossings (tready tvalid aw w b ar r pwr_req %b)",
                       {s_axis_tready, m_axis_tvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid,
                        m_axi_rready, pwr_req}));
      if (core_idle_watch && (!pwr_req || m_axis_tvalid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid))
        fail($sformatf("the idle core moved with only trst_n acting (pwr_req %0d tvalid %0d aw %0d w %0d ar %0d)",
                       pwr_req, m_axis_tvalid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid));
    end
  end

  always @(posedge pclk) begin
    if (crossing_watch && $isunknown({apb_pready, apb_pslverr, irq}))
      fail($sformatf("an APB control output is unknown around the TAP's crossings (pready %b pslverr %b irq %b)",
                     apb_pready, apb_pslverr, irq));
    if (crossing_watch && core_idle_watch && irq) fail("irq rose on the idle core with only trst_n acting");
  end

  always @(posedge tck) begin
    if (crossing_watch && $isunknown(tdo)) fail("tdo is unknown around the TAP's crossings");
  end

  // Four bits into MBIST_CTRL: the last two in become RUN and the reserved
  // bit, and the first two in come out behind the two captured bits, which
  // shows a 2-bit register under the MBIST_CTRL instruction
  task automatic write_run(bit run, output bit previous, input string when);
    logic [63:0] captured;
    u_tap.data(4, {60'h0, 1'b0, run, 2'b11}, captured);
    if (captured[3:1] != 3'b110)
      fail($sformatf("MBIST_CTRL scan %s shifted out %04b; a 2-bit register with bit 1 reading 0 gives 110 and RUN",
                     when, captured[3:0]));
    previous = captured[0];
  endtask

  // Each reset for its minimum length: 32 clk or 2 tck
  task automatic hold_reset(bit core);
    if (core) begin
      assert_core_reset();
      repeat (32) @(posedge clk);
      @(negedge clk);
      rst_n = 1;
    end else begin
      trst_n = 0;
      u_tap.abort = 1;
      #80.0;
      trst_n = 1;
      u_tap.abort = 0;
    end
  endtask

  // Registers and lanes that trst_n alone must leave as they were
  task automatic check_core_kept(string when);
    check_register(REG_CONTROL, 32'h7, BIST_CONTROL, $sformatf("CONTROL %s", when));
    check_register(REG_IDLE_TIMEOUT, 32'h00FF_FFFF, KEPT_TIMEOUT, $sformatf("IDLE_TIMEOUT %s", when));
    check_register(REG_STATUS, STATUS_READY | STATUS_LANES_ON, STATUS_READY | STATUS_LANES_ON,
                   $sformatf("STATUS %s", when));
  endtask

  // Block at rest for memory BIST
  task automatic rest_for_bist();
    reg_write(REG_CONTROL, BIST_CONTROL);
    wait_status(STATUS_LANES_ON | STATUS_RULE_BUSY | STATUS_LANE_BUSY, STATUS_LANES_ON, 60000.0,
                "block at rest for memory BIST");
  endtask

  // Conditions read over APB just before RUN is set
  task automatic check_bist_ready(string when);
    logic [31:0] control;
    logic [31:0] status;
    reg_read(REG_CONTROL, control);
    read_status(status);
    if (control[0] || control[2:1] == 2'd1 || control[2:1] == 2'd2)
      fail($sformatf("CONTROL is %08h before RUN is set %s; memory BIST needs ENABLE 0 and POWER_POLICY always on",
                     control, when));
    if (!status[2] || status[3] || status[7:4] != 0)
      fail($sformatf("STATUS is %08h before RUN is set %s; memory BIST needs LANES_ON 1, RULE_LOAD_BUSY 0, LANE_BUSY 0",
                     status, when));
  endtask

  // Sets RUN and polls DONE and FAIL until the run has ended
  task automatic run_bist_to_done(string what);
    logic [63:0] captured;
    bit previous;
    real deadline;
    u_tap.instruction(4'b1000);
    check_bist_ready($sformatf("for %s", what));
    write_run(1, previous, $sformatf("that starts %s", what));
    if (previous) fail($sformatf("RUN read 1 before %s", what));
    u_tap.instruction(4'b1001);
    deadline = $realtime + 800000.0;
    do begin
      u_tap.data(2, 64'h0, captured);
      if (captured[1]) fail($sformatf("MBIST_STAT shows FAIL during %s", what));
      if ($realtime > deadline) fail($sformatf("%s not done after 800 us", what));
    end while (!captured[0]);
    u_tap.instruction(4'b1000);
  endtask

  // Reset in the BIST start crossing. RUN is loaded at the tck edge that
  // leaves Update-DR. Point -1 asserts the reset just after the falling
  // edge inside Update-DR, where IEEE 1149.1 updates a data register, and
  // point k just after the k-th clk edge that follows the loading edge.
  task automatic reset_in_start_crossing(bit core, int point, output bit previous);
    fork
      write_run(1, previous, $sformatf("that sets RUN at point %0d", point));
      begin
        @(u_tap.update_entered);
        if (point < 0) begin
          @(negedge tck);
          @(posedge clk);
        end else begin
          @(posedge tck);
          repeat (point) @(posedge clk);
        end
        #0.05;
        hold_reset(core);
      end
    join
  endtask

  // Reset in the BIST status crossing. After a completed run, clearing RUN
  // sends DONE back into tck; the reset falls in the middle of the tck
  // cycle in which DONE changes in clk (cycle 0) or of the next (cycle 1).
  task automatic reset_in_status_crossing(bit core, int cycle);
    logic [63:0] captured;
    bit previous;
    string where;
    where = $sformatf("trst_n in cycle %0d of the BIST status crossing", cycle);
    if (core) where = $sformatf("rst_n in cycle %0d of the BIST status crossing", cycle);
    fork
      write_run(0, previous, "that clears RUN after a completed run");
      begin
        @(u_tap.update_entered);
        @(posedge tck);
        repeat (cycle) @(posedge tck);
        #20.0;
        hold_reset(core);
      end
    join
    if (!previous) fail("MBIST_CTRL read RUN 0 after a run it had started");

    // The registers are set again before the lanes power up and load rules
    if (core) configure(0, 0);

    // trst_n resets the TAP and RUN, rst_n leaves both
    if (!core) begin
      check_idcode($sformatf("after %s", where));
      u_tap.instruction(4'b1000);
    end
    write_run(0, previous, $sformatf("after %s", where));
    if (previous) fail($sformatf("MBIST_CTRL reads RUN 1 after %s", where));

    // No macro failed, so FAIL must read 0; DONE is not specified here
    u_tap.instruction(4'b1001);
    u_tap.data(2, 64'h0, captured);
    if (captured[1]) fail($sformatf("MBIST_STAT reads FAIL after %s", where));
    note($sformatf("%s: MBIST_STAT DONE reads %0d", where, captured[0]));
    u_tap.instruction(4'b1000);
  endtask

  // trst_n in each cycle of the BIST start crossing; the TAP, RUN and the
  // status must then read as after reset, and the core must keep its state
  task automatic sweep_start_trst();
    logic [63:0] captured;
    bit previous;
    u_tap.reset_by_tms();
    u_tap.instruction(4'b1000);
    for (int point = -1; point <= 4; point++) begin
      check_bist_ready($sformatf("at point %0d of the trst_n sweep", point));
      reset_in_start_crossing(0, point, previous);
      if (previous) fail($sformatf("MBIST_CTRL read RUN 1 before point %0d; trst_n resets it", point));
      check_idcode($sformatf("after trst_n at point %0d of the BIST start crossing", point));
      u_tap.instruction(4'b1001);
      u_tap.data(2, 64'h0, captured);
      if (captured[1])
        fail($sformatf("MBIST_STAT shows FAIL after trst_n at point %0d of the BIST start crossing", point));
      u_tap.instruction(4'b1000);
    end
    write_run(0, previous, "after the last trst_n of the start crossing");
    if (previous) fail("MBIST_CTRL reads RUN 1 after trst_n at point 4 of the BIST start crossing");
  endtask

  // rst_n in each cycle of the BIST start crossing; the TAP and RUN must
  // come through it unchanged. Each point after the first sets RUN while
  // the lanes are still off after the last core reset, against the BIST
  // procedure, because this sweep tests the reset crossing and not a run.
  task automatic sweep_start_core();
    bit previous;
    u_tap.reset_by_tms();
    u_tap.instruction(4'b1000);
    for (int point = -1; point <= 4; point++) begin
      write_run(0, previous, $sformatf("before point %0d", point));
      if (point >= 0 && !previous)
        fail($sformatf("MBIST_CTRL reads RUN 0 after rst_n at point %0d of the BIST start crossing", point - 1));
      reset_in_start_crossing(1, point, previous);
      if (previous) fail($sformatf("MBIST_CTRL read RUN 1 at point %0d just after it was cleared", point));
    end
    write_run(0, previous, "after the last rst_n of the start crossing");
    if (!previous) fail("MBIST_CTRL reads RUN 0 after rst_n at point 4 of the BIST start crossing");
  endtask

  // Test-Logic-Reset reached by tms 2,000 cycles into a run. A run takes
  // 20,480 cycles on the 2,048-word context macros, so a run left going
  // would show DONE in a status read 21,000 cycles after RUN loads.
  // MBIST_CTRL is read last, because its scan updates RUN and would stop
  // a run that Test-Logic-Reset had left going.
  task automatic stop_by_test_logic_reset();
    logic [63:0] captured;
    longint loaded;
    bit previous;
    u_tap.instruction(4'b1000);
    check_bist_ready("for the run stopped by Test-Logic-Reset");
    u_tap.data(2, 64'h1, captured);
    loaded = core_cycle;
    wait_cycles(2000);
    u_tap.reset_by_tms();

    u_tap.instruction(4'b1001);
    u_tap.data(62, 64'h0, captured);
    if (captured[61:0] != 0)
      fail($sformatf("MBIST_STAT reads %016h after Test-Logic-Reset by tms during memory BIST", captured[61:0]));

    if (core_cycle < loaded + 21000) wait_cycles(int'(loaded + 21000 - core_cycle));
    u_tap.data(62, 64'h0, captured);
    if (captured[61:0] != 0)
      fail($sformatf("MBIST_STAT reads %016h at the end of a run stopped by Test-Logic-Reset", captured[61:0]));

    u_tap.instruction(4'b1000);
    write_run(0, previous, "after Test-Logic-Reset by tms during memory BIST");
    if (previous) fail("MBIST_CTRL captures RUN 1 after Test-Logic-Reset by tms during memory BIST");
  endtask

  task automatic run_tap();
    logic [63:0] captured;
    real deadline;
    bit done;
    bit first_read;

    watchdog_ns = 1500000.0;
    bring_up(0, 0);

    // IDCODE after trst_n with tck stopped, then running
    tck_running = 0;
    #100.0;
    trst_n = 0;
    #100.0;
    trst_n = 1;
    #50.0;
    tck_running = 1;
    check_idcode("after trst_n with tck stopped");

    // Instruction capture, BYPASS and unknown instructions
    u_tap.reset_by_tms();
    u_tap.instruction(4'b1111);
    u_tap.data(16, 64'hA5C3, captured);
    if (captured[15:0] != {16'hA5C3} << 1) fail($sformatf("BYPASS shifted %04h for A5C3", captured[15:0]));
    u_tap.instruction(4'b0110);
    u_tap.data(16, 64'h3C5A, captured);
    if (captured[15:0] != {16'h3C5A} << 1) fail($sformatf("unknown instruction shifted %04h, not as BYPASS", captured[15:0]));
    u_tap.instruction(4'b0001);
    u_tap.data(32, 64'h0, captured);
    if (captured[31:0] != 32'h1D5E_0001) fail($sformatf("IDCODE instruction read %08h", captured[31:0]));

    // Memory BIST of all 60 macros
    reg_write(REG_IDLE_TIMEOUT, KEPT_TIMEOUT);
    rest_for_bist();
    crossing_watch = 1;
    core_idle_watch = 1;
    stop_by_test_logic_reset();
    u_tap.instruction(4'b1000);
    check_bist_ready("for the memory BIST of all macros");
    u_tap.data(2, 64'h1, captured);
    u_tap.data(2, 64'h1, captured);
    if (captured[1] != 0) fail("MBIST_CTRL reserved bit reads 1");
    u_tap.instruction(4'b1001);
    deadline = $realtime + 800000.0;
    done = 0;
    first_read = 1;
    while (!done) begin
      u_tap.data(62, 64'h0, captured);
      done = captured[0];

      // March C- takes 10 accesses a word, 18 us on the 2,048-word context
      // macros, so the first status read comes well before the end
      if (first_read && done) fail("MBIST_STAT shows DONE at the first read after RUN was set");
      first_read = 0;
      if ($realtime > deadline) fail("memory BIST not done after 800 us");
    end
    if (captured[1] || captured[61:2] != 0)
      fail($sformatf("memory BIST reports FAIL %0d, failing macros %015h", captured[1], captured[61:2]));
    note("memory BIST passed");
    u_tap.instruction(4'b1000);

    // Resets in the BIST status crossing. Each point costs a completed run
    // of about 18 us, so trst_n falls in cycle 1, while DONE is inside the
    // synchronizer, and rst_n in cycle 0, before its first edge.
    reset_in_status_crossing(0, 1);
    check_core_kept("after trst_n in the BIST status crossing");
    core_idle_watch = 0;
    run_bist_to_done("the second memory BIST run");
    reset_in_status_crossing(1, 0);

    // trst_n in the BIST start crossing, and 2,000 cycles into a run
    reg_write(REG_IDLE_TIMEOUT, KEPT_TIMEOUT);
    rest_for_bist();
    core_idle_watch = 1;
    sweep_start_trst();
    u_tap.instruction(4'b1000);
    check_bist_ready("for the run cut by trst_n");
    u_tap.data(2, 64'h1, captured);
    wait_cycles(2000);
    trst_n = 0;
    #80.0;
    trst_n = 1;
    check_idcode("after trst_n during memory BIST");
    check_core_kept("after trst_n in the BIST start crossing and during a run");
    core_idle_watch = 0;

    // rst_n in the BIST start crossing; the engine then works after a core reset
    sweep_start_core();
    crossing_watch = 0;
    core_reset(40);
    configure(0, 0);
    start_traffic(610, 4, 1200);

    // No run since the core reset, so DONE and FAIL read 0
    u_tap.instruction(4'b1001);
    u_tap.data(62, 64'h0, captured);
    if (captured[61:0] != 0) fail($sformatf("MBIST_STAT reads %016h after a core reset without a run", captured[61:0]));
    finish_run();
  endtask

  // ===============================================================
  // Run: tap_fault
  // ===============================================================
  // One context macro's model carries a cell that rises only on the second
  // of two back-to-back writes of 1 (Geldrop-DSE Top-Level Bench, section
  // 3.1). March C- reads each word before it writes it, so the cell fails
  // the next read of 1, and MBIST_STAT must name that macro alone.

  localparam int CONTEXT_FAIL_BIT = 56;

  task automatic run_tap_fault();
    logic [63:0] captured;
    logic [59:0] expected;
    string macro;
    real deadline;
    bit previous;

    watchdog_ns = 300000.0;
    if (!$value$plusargs("mbist_fault_macro=%s", macro))
      fail("run tap_fault needs +mbist_fault_macro naming a context macro's model");
    expected = '0;
    if (macro == "u_flow_context.u_record_low.u_macro") expected[CONTEXT_FAIL_BIT] = 1'b1;
    else if (macro == "u_flow_context.u_record_high.u_macro") expected[CONTEXT_FAIL_BIT + 1] = 1'b1;
    else fail($sformatf("+mbist_fault_macro=%s names no context macro's model", macro));

    bring_up(0, 0);
    rest_for_bist();
    u_tap.reset_by_tms();
    u_tap.instruction(4'b1000);
    check_bist_ready("for the memory BIST with a faulty context macro");
    write_run(1, previous, "that starts the memory BIST with a faulty context macro");
    if (previous) fail("RUN read 1 before the memory BIST with a faulty context macro");

    u_tap.instruction(4'b1001);
    deadline = $realtime + 200000.0;
    do begin
      u_tap.data(62, 64'h0, captured);
      if ($realtime > deadline) fail("memory BIST with a faulty context macro not done after 200 us");
    end while (!captured[0]);
    if (!captured[1] || captured[61:2] != expected)
      fail($sformatf("memory BIST reports FAIL %0d, failing macros %015h, expected FAIL 1 and %015h for %s",
                     captured[1], captured[61:2], expected, macro));
    note($sformatf("memory BIST names the faulty macro alone: failing macros %015h", captured[61:2]));

    // Clearing RUN ends the run, and MBIST_STAT reads all zeros
    u_tap.instruction(4'b1000);
    write_run(0, previous, "that ends the memory BIST with a faulty context macro");
    if (!previous) fail("RUN read 0 after the memory BIST with a faulty context macro");
    u_tap.instruction(4'b1001);
    u_tap.data(62, 64'h0, captured);
    if (captured[61:0] != 0) fail($sformatf("MBIST_STAT reads %016h after RUN was cleared", captured[61:0]));
    finish_run();
  endtask

  // ===============================================================
  // Runs: random mixes
  // ===============================================================

  task automatic run_random();
    int flows [$];
    int flow_count;
    int base;
    int policy;

    watchdog_ns = 3000000.0;
    u_regulator.up_delay_ns = real'(random_range(100, 800));
    u_regulator.down_delay_ns = real'(random_range(50, 400));
    policy = random_percent(40) ? 2 : 0;
    bring_up(policy, policy == 2 ? random_range(300, 3000) : 0);
    memory_back_pressure();
    u_source.gap_percent = random_range(0, 50);
    u_sink.ready_percent = random_range(30, 100);
    flow_count = random_range(5, 10);
    base = 700 + random_below(1000);
    for (int flow = base; flow < base + flow_count; flow++) flows.push_back(flow);
    note($sformatf("random mix: %0d flows from %0d, policy %0d", flow_count, base, policy));

    for (int round = 0; round < 1; round++) begin
      foreach (flows[index]) begin
        int kind;
        if (flow_status[flows[index]] == STATUS_OPEN && remaining(flows[index]) > 0 && random_percent(60)) continue;
        kind = random_percent(80) ? random_below(STREAM_ERROR1) : random_range(STREAM_ERROR1, STREAM_KINDS - 1);
        open_stream(flows[index], make_stream(kind, random_range(300, 7000), random_percent(85), random_range(500, 4000)));
      end
      send_interleaved_some(flows, 1, 1500, random_range(5, 30));
      if (policy == 0 && random_percent(50))
        software_rule_load(random_percent(50) ? hardware_image : new_random_image(), 0);
      send_interleaved(flows, 1, 1500);
      foreach (flows[index])
        if (flow_status[flows[index]] != STATUS_OPEN && random_percent(30)) send_after_end(flows[index], random_range(1, 80));
      if (random_percent(40)) memory_back_pressure();
    end
    finish_run();
  endtask

  function automatic rule_image new_random_image();
    rule_image image;
    image = new();
    image.build_random(random32(), random_range(20, 200));
    return image;
  endfunction

  // ===============================================================
  // Run: murphi (counterexamples of the protocol models)
  // ===============================================================
  // Each scenario is named after the counterexample it repeats.

  task automatic hold_then_release(string channel, int cycles);
    case (channel)
      "w":  u_memory.w_ready_percent = 0;
      "aw": u_memory.aw_ready_percent = 0;
      default: ;
    endcase
    wait_cycles(cycles);
    u_memory.w_ready_percent = 100;
    u_memory.aw_ready_percent = 100;
  endtask

  function automatic int one_of_new_writes(int flows [$], longint writes_seen [FLOW_COUNT]);
    foreach (flows[index]) if (u_memory.page_write_beats[flows[index]] > writes_seen[flows[index]]) return flows[index];
    return -1;
  endfunction

  task automatic run_murphi();
    int flows [$];
    int all_flows [$];
    longint writes_seen [FLOW_COUNT];
    longint reads_before;
    longint received_before;
    int victim;
    int restarted;
    real deadline;

    watchdog_ns = 3000000.0;
    u_regulator.up_delay_ns = 400.0;
    u_regulator.down_delay_ns = 200.0;
    bring_up(0, 0);
    memory_full_rate();
    flows = '{900, 901, 902, 903};
    open_resident(flows, STREAM_STORED, 30000, 600);

    // page_write_after_evict_beat: new stream onto an occupied lane with W held
    snapshot_writes(writes_seen);
    open_stream(904, make_stream(STREAM_STORED, 30000, 1, 30000));
    send_bytes(904, 900);
    hold_then_release("w", 1500);
    wait_idle(200000.0, "new stream with W held");
    victim = evicted_flow(flows, writes_seen);
    if (victim < 0) fail("no page evicted for the new stream");
    all_flows = '{900, 901, 902, 903, 904};

    // page_fill_after_evict_beat: swap with W held and R at full rate
    send_bytes(victim, 600);
    hold_then_release("w", 1500);
    wait_idle(200000.0, "swap with W held");
    foreach (all_flows[index]) send_bytes(all_flows[index], 300);
    wait_idle(300000.0, "every flow after the swaps with W held");

    // page_read_after_eviction: re-dispatch at once with AW held, then B held
    u_memory.b_latency = 500;
    snapshot_writes(writes_seen);
    open_stream(905, make_stream(STREAM_STORED, 30000, 1, 30000));
    send_bytes(905, 600);
    foreach (all_flows[index]) send_bytes(all_flows[index], 200);
    hold_then_release("aw", 1000);
    wait_idle(300000.0, "re-dispatch with AW and B held");
    all_flows.push_back(905);
    u_memory.b_latency = 10;

    // page_resident_at_request: two packets of a flow whose fill has R held back
    victim = -1;
    foreach (all_flows[index])
      if (victim < 0 && u_memory.page_complete(all_flows[index]) && flow_status[all_flows[index]] == STATUS_OPEN)
        victim = all_flows[index];
    if (victim < 0) fail("no evicted open flow for the fill with R held back");
    u_memory.r_latency = 600;
    reads_before = u_memory.page_read_beats[victim];
    u_sink.pin_lane[victim] = 1;
    u_sink.pinned_lane[victim] = -1;
    send_bytes(victim, 300);
    send_bytes(victim, 300);
    wait_idle(300000.0, "two packets during a fill");
    u_sink.pin_lane[victim] = 0;
    if (u_memory.page_read_beats[victim] - reads_before != PAGE_BEATS)
      fail($sformatf("flow %0d was filled with %0d beats for two packets, expected one fill of %0d", victim,
                     u_memory.page_read_beats[victim] - reads_before, PAGE_BEATS));
    u_memory.r_latency = 10;

    // record_bypass_write_queue: two one-beat packets of a non-resident flow,
    // then of a new stream, back to back
    victim = -1;
    foreach (all_flows[index])
      if (victim < 0 && u_memory.page_complete(all_flows[index]) && flow_status[all_flows[index]] == STATUS_OPEN)
        victim = all_flows[index];
    if (victim < 0) fail("no evicted open flow for the one-beat packets");
    reads_before = u_memory.page_read_beats[victim];
    u_sink.pin_lane[victim] = 1;
    u_sink.pinned_lane[victim] = -1;
    send_bytes(victim, 20);
    send_bytes(victim, 12);
    wait_idle(300000.0, "two one-beat packets of a non-resident flow");
    u_sink.pin_lane[victim] = 0;
    if (u_memory.page_read_beats[victim] - reads_before != PAGE_BEATS)
      fail($sformatf("two one-beat packets of flow %0d read %0d page beats, expected one fill", victim,
                     u_memory.page_read_beats[victim] - reads_before));
    snapshot_writes(writes_seen);
    open_stream(906, make_stream(STREAM_STORED, 30000, 1, 30000));
    u_sink.pin_lane[906] = 1;
    send_bytes(906, 20);
    send_bytes(906, 12);
    send_bytes(906, 300);
    wait_idle(300000.0, "two one-beat packets of a new stream");
    u_sink.pin_lane[906] = 0;
    all_flows.push_back(906);

    // record_snoop_writes: new stream, continuation and new stream again, back to back
    begin
      longint writes_before;
      writes_before = u_memory.write_beats_total;
      open_stream(909, make_stream(STREAM_STORED, 30000, 1, 30000));
      u_sink.pin_lane[909] = 1;
      send_bytes(909, 20);
      send_bytes(909, 12);
      open_stream(909, make_stream(STREAM_STORED, 30000, 1, 30000));
      send_bytes(909, 30);
      send_bytes(909, 300);
      wait_idle(300000.0, "three one-beat packets of one flow");
      u_sink.pin_lane[909] = 0;
      if (u_memory.write_beats_total - writes_before != PAGE_BEATS)
        fail($sformatf("three packets of one new flow caused %0d page write beats, expected one eviction",
                       u_memory.write_beats_total - writes_before));
      all_flows.push_back(909);
    end

    // record_done_in_pipeline and page_new_stream_during_eviction: a flow
    // restarts on another lane while its eviction waits for B
    u_memory.b_latency = 800;
    snapshot_writes(writes_seen);
    open_stream(907, make_stream(STREAM_STORED, 30000, 1, 30000));
    send_bytes(907, 600);
    deadline = $realtime + 100000.0;
    restarted = -1;
    while (restarted < 0) begin
      @(negedge clk);
      restarted = one_of_new_writes(all_flows, writes_seen);
      if ($realtime > deadline) fail("no eviction for the new stream");
    end
    received_before = u_sink.flow_received[restarted];
    open_stream(restarted, make_stream(STREAM_STORED, 30000, 1, 30000));
    u_sink.pin_lane[restarted] = 1;
    u_sink.pinned_lane[restarted] = -1;
    send_bytes(restarted, 600);
    send_bytes(restarted, 300);
    while (u_memory.page_pending[restarted] > 0 || !u_memory.page_complete(restarted)) begin
      @(negedge clk);
      if (u_sink.flow_received[restarted] != received_before)
        fail($sformatf("flow %0d reported its new stream before the write responses of its eviction", restarted));
      if ($realtime > deadline + 200000.0) fail("eviction of the restarted flow did not complete");
    end
    wait_idle(300000.0, "restart during an eviction");
    u_sink.pin_lane[restarted] = 0;
    u_memory.b_latency = 10;
    all_flows.push_back(907);
    open_stream(908, make_stream(STREAM_STORED, 30000, 1, 30000));
    send_bytes(908, 600);
    all_flows.push_back(908);
    foreach (all_flows[index]) send_bytes(all_flows[index], 300);
    wait_idle(300000.0, "every flow after the restart");

    // page_loss_parked_new_stream: a new stream parked behind an ending one at a power loss
    open_stream(910, make_stream(STREAM_STORED, 4000, 1, 4000));
    while (remaining(910) > 0) send_bytes(910, 1000);
    open_stream(910, make_stream(STREAM_STORED, 4000, 1, 4000));
    send_bytes(910, 1000);
    wait_accepted(100000.0, "packets parked before the power loss");
    wait_cycles(300);
    foreach (all_flows[index]) u_sink.may_lose[all_flows[index]] = 1;
    reference_lose(910);
    foreach (all_flows[index])
      if (flow_status[all_flows[index]] == STATUS_OPEN && !u_memory.page_complete(all_flows[index]))
        reference_lose(all_flows[index]);
    u_memory.fault_cycle = u_memory.cycle;
    u_regulator.fault = 1;
    wait_cycles(3000);
    if (u_memory.open_transactions() != 0) fail("AXI4 transactions open 3,000 cycles after the power loss");
    for (int flow = 0; flow < FLOW_COUNT; flow++) if (u_sink.lost_seen[flow]) u_memory.invalidate_page(flow);
    u_regulator.fault = 0;
    wait_lanes_on("lanes on after the power loss");
    u_memory.fault_cycle = -1;
    send_after_end(910, 40);
    open_stream(910, make_stream(STREAM_FIXED, 3000, 1, 3000));
    send_bytes(910, remaining(910));
    wait_idle(200000.0, "flows after the power loss");

    // record_clear_before_read: a core reset with s_axis_tvalid held high
    // through it, then two packets of one flow at once
    open_stream(911, make_stream(STREAM_STORED, 1400, 1, 1400));
    @(negedge clk);
    assert_core_reset();
    u_source.present_in_reset = 1;
    u_sink.pin_lane[911] = 1;
    u_sink.pinned_lane[911] = -1;
    send_bytes(911, 32);
    send_bytes(911, remaining(911));
    wait_cycles(40);
    rst_n = 1;
    u_source.present_in_reset = 0;
    configure(0, 0);
    wait_idle(200000.0, "two packets at the end of the record clear");
    finish_run();
  endtask

  // ===============================================================
  // Run: rules_off
  // ===============================================================
  // A software rule load requested with the lanes off waits for them to
  // come on. Under the automatic policy a packet that waits at the port for
  // the load wakes them; under always off they stay off until the policy
  // changes. The load then advances RULE_GEN by one, and both flows restart
  // at state 0 under the new image.

  // New image at a new RULE_BASE and COMMAND.RULE_LOAD with the lanes off
  task automatic rule_load_lanes_off(rule_image image, int flows [$], output longint due);
    logic [31:0] status;
    bit moved;
    moved = 0;
    foreach (flows[index]) if (flow_state[flows[index]] != 0) moved = 1;
    if (!moved) fail("bench error: every flow is in state 0 before the rule load");
    software_rule_load_inside(image, due);
    rule_beats_due = due;
    read_status(status);
    if (status[2] || !status[3])
      fail($sformatf("STATUS is %08h after RULE_LOAD with the lanes off; expected LANES_ON 0 and RULE_LOAD_BUSY 1",
                     status));
  endtask

  // One packet for each flow, each with match reports under the new image
  task automatic packets_after_load(int flows [$]);
    foreach (flows[index]) begin
      send_bytes(flows[index], 300);
      if (u_sink.outstanding_flow(flows[index]) == 0)
        fail($sformatf("bench error: flow %0d expects no match report under the new image", flows[index]));
      if (remaining(flows[index]) == 0) fail($sformatf("bench error: flow %0d sent its whole stream", flows[index]));
    end
  endtask

  // The waiting packets wake the lanes, and the load runs before them
  task automatic wake_for_load(longint due, string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 2000.0 * clk_period_ns;
    while (!pwr_req) begin
      @(negedge clk);
      if ($realtime > deadline) begin
        read_status(status);
        fail({$sformatf("%s: packets wait for a rule load with the lanes off and do not wake them; ", what),
              $sformatf("STATUS %08h, pwr_req %0d, s_axis_tready %0d after 2,000 cycles", status, pwr_req,
                        s_axis_tready)});
      end
    end
    wait_rule_load(due);
    wait_idle(200000.0, what);
  endtask

  task automatic run_rules_off();
    rule_image second;
    rule_image third;
    int flows [$];
    longint due;
    logic [31:0] status;

    watchdog_ns = 400000.0;
    u_regulator.up_delay_ns = 200.0;
    u_regulator.down_delay_ns = 100.0;
    bring_up(2, 300);
    memory_full_rate();
    second = new();
    second.build_random(seed * 19 + 3, 8);
    third = new();
    third.build_random(seed * 23 + 5, 8);

    // Automatic policy: the lanes time out with two open streams
    flows = '{120, 121};
    open_resident(flows, STREAM_FIXED, 6000, 300);
    wait_power_off(100000.0, "automatic policy after the idle time-out");
    rule_load_lanes_off(second, flows, due);

    // The load alone wakes nothing; a packet then does
    repeat (1000) begin
      @(negedge clk);
      if (pwr_req) fail("pwr_req rose for a rule load with no packet waiting");
    end
    packets_after_load(flows);
    wake_for_load(due, "automatic policy, packets after a rule load with the lanes off");

    // Always off: the load and the packets wait until the policy allows a wake
    reg_write(REG_CONTROL, 32'h3);
    policy_setting = 1;
    wait_power_off(100000.0, "always-off policy");
    rule_load_lanes_off(third, flows, due);
    packets_after_load(flows);
    repeat (1000) begin
      @(negedge clk);
      if (pwr_req) fail("pwr_req rose under the always-off policy");
    end
    read_status(status);
    if (status[2] || !status[3])
      fail($sformatf("STATUS is %08h under the always-off policy with a rule load requested", status));
    if (u_memory.rule_read_beats != due - IMAGE_BEATS) fail("rule image read under the always-off policy");
    reg_write(REG_CONTROL, 32'h5);
    policy_setting = 2;
    wake_for_load(due, "automatic policy set after a rule load under always off");
    finish_run();
  endtask

  // ===============================================================
  // Run: rule_power_down
  // ===============================================================
  // A software rule load waits for four busy lanes, and the always-off
  // policy is written before they finish, so the load still waits when the
  // power-down begins. It must run before the power-down or with the load
  // after the next power-up, and RULE_GEN must advance by one (Geldrop-DSE
  // Interface, sections 2.4 and 4.1). Which of the two happens can turn on
  // the last cycle of the power-down's evictions. In the first round two
  // lanes hold ended streams, which need no page write. In the others all
  // four streams stay open, and the write responses of their evictions come
  // 0, 1 and 2 cycles after the last W beat of each burst.

  localparam int LOAD_LANE_BYTES = 1500;
  localparam int LOAD_TAIL_BYTES = 8;

  // Image reads around the fall of pwr_req
  bit     image_watch = 0;
  longint image_request_cycle = -1;
  longint image_beats_at_fall = -1;
  longint image_fall_cycle = -1;

  always @(posedge clk) begin
    if (image_watch && rst_n && m_axi_arvalid && m_axi_arready && image_request_cycle < 0 &&
        u_memory.flow_of(longint'(m_axi_araddr) >> 5) < 0)
      image_request_cycle = core_cycle;
  end

  always @(negedge pwr_req) begin
    if (image_watch) begin
      image_fall_cycle = core_cycle;
      image_beats_at_fall = u_memory.rule_read_beats;
    end
  end

  task automatic rule_load_at_power_down(int open_count, int delay, int base, rule_image image);
    int lanes [$];
    int waiting;
    longint due;
    longint first_beat;
    longint generation_before;
    logic [31:0] status;
    real deadline;
    byte unsigned data [$];
    string what;
    string outcome;

    what = $sformatf("rule load waiting at a power-down of %0d open streams, write response delay %0d", open_count,
                     delay);
    lanes = '{base, base + 1, base + 2, base + 3};
    waiting = base + 4;

    // Open streams keep their last bytes for after the power-up
    foreach (lanes[index]) begin
      open_stream(lanes[index], copy_tail_stream(LOAD_LANE_BYTES, 0));
      send_bytes(lanes[index], remaining(lanes[index]) - (index < open_count ? LOAD_TAIL_BYTES : 0));
    end
    wait_accepted(100000.0, what);
    repeat (open_count) u_memory.response_plan.push_back(delay);

    // The load, then a packet of a fifth flow that waits at the port for it
    first_beat = u_memory.rule_read_beats;
    generation_before = rule_generation;
    image_request_cycle = -1;
    image_fall_cycle = -1;
    image_watch = 1;
    software_rule_load_inside(image, due);
    rule_beats_due = due;
    open_stream(waiting, make_stream(STREAM_FIXED, 600, 1, 600));
    for (int index = 0; index < 40; index++) data.push_back(flow_stream[waiting].data[index]);
    push_packet(waiting, 1, data);
    flow_sent[waiting] = 40;

    // Always off while the lanes are busy and the load waits
    wait_cycles(200);
    reg_write(REG_CONTROL, 32'h3);
    policy_setting = 1;
    read_status(status);
    if (status[7:4] == 0 || !status[3] || u_memory.rule_read_beats != first_beat)
      fail($sformatf("bench error: %s: STATUS %08h after the policy write, %0d image beats read; %s", what, status,
                     u_memory.rule_read_beats - first_beat, "the lanes must be busy and the load waiting"));
    wait_power_off(100000.0, what);
    if (u_memory.response_plan.size() != 0)
      fail($sformatf("bench error: %s: %0d of %0d evictions seen before the power-down", what,
                     open_count - u_memory.response_plan.size(), open_count));
    if (image_beats_at_fall == first_beat) begin
      outcome = "with the power-up load";
    end else if (image_beats_at_fall >= due) begin
      outcome = "before the power-down";
    end else begin
      outcome = $sformatf("from %0d cycles before pwr_req fell, with %0d of %0d image beats read at the fall",
                          image_fall_cycle - image_request_cycle, image_beats_at_fall - first_beat, IMAGE_BEATS);
    end

    // The waiting packet enters the reference only now, because the
    // power-down monitor wants a page for every open stream
    reference_packet(waiting, 1, 40);
    wait_cycles(100);
    reg_write(REG_CONTROL, 32'h1);
    policy_setting = 0;

    // The load ends soon after the power-up, however it began
    deadline = $realtime + 10000.0;
    forever begin
      read_status(status);
      if (u_memory.rule_read_beats >= due &&
          (status & (STATUS_RULES_VALID | STATUS_RULE_BUSY | STATUS_LANES_ON)) == (STATUS_RULES_VALID | STATUS_LANES_ON))
        break;
      if ($realtime > deadline)
        fail({$sformatf("%s: no rule load 10,000 ns after the always-on policy; STATUS %08h (RULES_VALID %0d, ", what,
                        status, status[1]),
              $sformatf("LANES_ON %0d, RULE_LOAD_BUSY %0d), s_axis_tready %0d, pwr_good %0d; the load ran %s", status[2],
                        status[3], s_axis_tready, pwr_good, outcome)});
    end
    if (status[23:16] != (generation_before + 1) % 256)
      fail($sformatf("%s: RULE_GEN is %0d, expected %0d for one software load", what, status[23:16],
                     (generation_before + 1) % 256));
    image_watch = 0;
    note($sformatf("%s: the load ran %s", what, outcome));

    // The waiting packet and the rest of every open stream
    foreach (lanes[index]) send_bytes(lanes[index], remaining(lanes[index]));
    send_bytes(waiting, remaining(waiting));
    wait_idle(200000.0, what);
  endtask

  task automatic run_rule_power_down();
    rule_image image;

    watchdog_ns = 400000.0;
    u_regulator.up_delay_ns = 200.0;
    u_regulator.down_delay_ns = 100.0;
    bring_up(0, 0);
    memory_full_rate();
    for (int round = 0; round < 4; round++) begin
      image = new();
      image.build_random(seed * 31 + round, 64);
      rule_load_at_power_down(round == 0 ? 2 : 4, round == 0 ? 0 : round - 1, 1400 + 5 * round, image);
    end
    finish_run();
  endtask

  // ===============================================================
  // Run: flow_loss
  // ===============================================================
  // pwr_good falls at a range of points after the first write burst of a
  // power-down, under the automatic and the always-off policy, and of the
  // first of two queued swaps. Each flow whose page is not whole in memory
  // then, or that was bound to a lane, must get one flow-lost report, and
  // its next packet draws error 6 with offset 0. A flow whose page was
  // completed gets none. +points=N keeps the first N points of each sweep.

  // Cycle of the first write burst since the monitor was armed
  bit     first_write_armed = 0;
  longint first_write_cycle = -1;
  longint armed_write_beats = 0;

  always @(posedge clk) begin
    if (first_write_armed && rst_n && m_axi_awvalid && m_axi_awready) begin
      first_write_cycle = core_cycle;
      first_write_armed = 0;
    end
  end

  function automatic void arm_first_write();
    first_write_cycle = -1;
    first_write_armed = 1;
    armed_write_beats = u_memory.write_beats_total;
  endfunction

  // pwr_good falls `offset` cycles after the first write burst since the
  // monitor was armed; `bound` are flows bound to a lane at that time
  task automatic loss_after_write(int offset, int flows [$], int bound [$], string what);
    real deadline;
    logic [31:0] data;
    int lost_count;

    deadline = $realtime + 100000.0;
    while (first_write_armed || core_cycle < first_write_cycle + offset) begin
      @(negedge clk);
      if ($realtime > deadline) fail($sformatf("%s: no page write", what));
    end
    if (core_cycle != first_write_cycle + offset)
      fail($sformatf("bench error: %s reached its point %0d cycles late", what, core_cycle - first_write_cycle - offset));
    foreach (flows[index]) begin
      u_sink.may_lose[flows[index]] = 1;
      u_sink.lost_seen[flows[index]] = 0;
    end
    eviction_check = 0;
    u_memory.fault_cycle = u_memory.cycle;
    u_regulator.fault = 1;
    note($sformatf("%s: pwr_good falls %0d cycles after the first write burst, after %0d write beats", what, offset,
                   u_memory.write_beats_total - armed_write_beats));

    // Issued bursts complete with empty strobes, then the reports leave
    deadline = $realtime + 3000.0 * clk_period_ns;
    do begin
      wait_cycles(50);
      if ($realtime > deadline)
        fail($sformatf("%s: %0d AXI4 transactions still open 3,000 cycles after the power loss", what,
                       u_memory.open_transactions()));
    end while (u_memory.open_transactions() != 0);
    wait_cycles(200);

    lost_count = 0;
    foreach (flows[index]) begin
      int flow;
      bit lost;
      flow = flows[index];
      lost = !u_memory.page_complete(flow);
      foreach (bound[other]) if (bound[other] == flow) lost = 1;
      if (lost && !u_sink.lost_seen[flow])
        fail($sformatf("%s, pwr_good fall %0d cycles after the first write burst: no flow-lost report for flow %0d, %s",
                       what, offset, flow, u_memory.page_complete(flow) ? "which was bound to a lane"
                                                                         : "whose page is not whole in memory"));
      if (!lost && u_sink.lost_seen[flow])
        fail($sformatf("%s, pwr_good fall %0d cycles after the first write burst: flow-lost report for flow %0d, %s",
                       what, offset, flow, "whose page is whole in memory"));
      if (lost) begin
        flow_status[flow] = STATUS_FAILED;
        flow_length[flow] = 0;
        u_sink.must_lose[flow] = 1;
        u_memory.invalidate_page(flow);
        lost_count++;
      end else begin
        u_sink.may_lose[flow] = 0;
      end
    end
    if (lost_count == 0) fail($sformatf("bench error: %s lost no flow", what));
    note($sformatf("%s: %0d of %0d flows lost", what, lost_count, flows.size()));
    reg_read(REG_IRQ_STATUS, data);
    if ((data & (IRQ_POWER_FAULT | IRQ_FLOW_LOST)) != (IRQ_POWER_FAULT | IRQ_FLOW_LOST))
      fail($sformatf("%s: IRQ_STATUS is %08h after a power loss with lost flows", what, data));
    reg_write(REG_IRQ_STATUS, 32'hF);
    u_regulator.fault = 0;
    u_memory.fault_cycle = -1;
    eviction_check = 1;
  endtask

  // Every lost flow's next packet draws error 6 with offset 0
  task automatic packets_after_loss(int flows [$], string what);
    foreach (flows[index]) if (flow_status[flows[index]] == STATUS_FAILED) send_after_end(flows[index], 20);
    wait_idle(200000.0, $sformatf("%s: packets after the power loss", what));
  endtask

  // Four open flows in the lanes, then a power-down that evicts them
  task automatic loss_in_power_down(int policy, int offset, int base);
    int flows [$];
    int bound [$];
    longint bursts_before;
    string what;
    what = $sformatf("power-down under policy %0d", policy);
    flows = '{base, base + 1, base + 2, base + 3};
    reg_write(REG_IDLE_TIMEOUT, policy == 2 ? 200 : 20000);
    reg_write(REG_CONTROL, 32'h5);
    bursts_before = u_memory.write_bursts_total;
    arm_first_write();
    open_resident(flows, STREAM_STORED, 3000, 200);
    if (u_memory.write_bursts_total != bursts_before)
      fail($sformatf("bench error: %s began before its flows were resident", what));

    // The first write burst can come before the APB write has ended
    fork
      if (policy == 1) reg_write(REG_CONTROL, 32'h3);
      loss_after_write(offset, flows, bound, what);
    join

    // The packets after the loss find the lanes held off
    reg_write(REG_CONTROL, 32'h3);
    packets_after_loss(flows, what);
  endtask

  // Six open flows, four in the lanes; the two in memory come back at once
  task automatic loss_in_swaps(int offset, int base);
    int flows [$];
    int queued [$];
    reg_write(REG_CONTROL, 32'h1);
    flows = '{base, base + 1, base + 2, base + 3, base + 4, base + 5};
    open_resident(flows, STREAM_STORED, 3000, 200);
    foreach (flows[index]) if (u_memory.page_complete(flows[index])) queued.push_back(flows[index]);
    if (queued.size() != 2) fail($sformatf("bench error: %0d of six flows in memory, expected 2", queued.size()));
    arm_first_write();
    foreach (queued[index]) send_bytes(queued[index], 200);
    loss_after_write(offset, flows, queued, "two queued swaps");
    packets_after_loss(flows, "two queued swaps");
  endtask

  task automatic run_flow_loss();
    int down_points [2][$];
    int swap_points [$];
    int points;
    int base;

    watchdog_ns = 3000000.0;
    u_regulator.up_delay_ns = 200.0;
    u_regulator.down_delay_ns = 100.0;
    bring_up(2, 200);
    memory_full_rate();
    if (!$value$plusargs("points=%d", points)) points = 8;

    // Points inside the first eviction, around its end and inside the
    // second; the first eviction's last write beat comes about 1,040 cycles
    // after its first write burst
    down_points[0] = '{520, 1, 1061, 1500, 260, 1040, 780, 1082};
    down_points[1] = '{1030, 1500, 1, 640, 1050, 390, 900, 1200};
    swap_points    = '{450, 1, 900, 225, 675, 120, 330, 800};
    base = 1000;
    for (int policy = 2; policy >= 1; policy--) begin
      foreach (down_points[2 - policy][index]) begin
        if (index >= points) break;
        loss_in_power_down(policy, down_points[2 - policy][index], base);
        base += 4;
      end
    end
    foreach (swap_points[index]) begin
      if (index >= points) break;
      loss_in_swaps(swap_points[index], base);
      base += 6;
    end
    finish_run();
  endtask

  // ===============================================================
  // Run selection
  // ===============================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_directory)) case_directory = "tests/cases";
    seed_random(seed);
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));

    // A run may name several tests, separated by commas, run one after another
    begin
      int start;
      start = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name.getc(index) == ",") begin
          later_tests.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end
      end
    end

    while (later_tests.size() != 0) begin
      test_name = later_tests.pop_front();
      test_start_ns = $realtime;
      run_test();
    end
  end

  task automatic run_test();
    case (test_name)
      "workload":  run_workload();
      "swap":      run_swap();
      "streams":   run_streams();
      "after_end": run_after_end();
      "resets":    run_resets();
      "power":     run_power();
      "pages":     run_pages();
      "late_bresp_start": run_late_bresp_start();
      "rules":     run_rules();
      "rule_wrap": run_rule_wrap();
      "evictions": run_evictions();
      "regs":      run_regs();
      "tap":       run_tap();
      "tap_fault": run_tap_fault();
      "random":    run_random();
      "murphi":    run_murphi();
      "rules_off": run_rules_off();
      "flow_loss": run_flow_loss();
      "rule_power_down": run_rule_power_down();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
