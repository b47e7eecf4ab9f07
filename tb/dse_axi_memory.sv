// ---------------------------------------------------------------
// dse_axi_memory.sv  AXI4 slave memory with latency and checks
// ---------------------------------------------------------------

module dse_axi_memory
  import dse_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [1:0]   m_axi_bresp,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  typedef struct {
    longint beat;
    int     length;
    int     done;
    longint ready_cycle;
    longint accept_cycle;
    bit     zero_strobe;
    int     response_delay;
    bit     held;
  } burst_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  // ===============================================================
  // Settings
  // ===============================================================

  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent  = 100;
  int unsigned ar_ready_percent = 100;
  int unsigned r_gap_percent    = 0;
  int unsigned r_latency        = 10;
  int unsigned b_latency        = 10;
  int unsigned b_extra_max      = 0;
  int unsigned r_error_count    = 0;
  int unsigned b_error_count    = 0;

  // Power-loss window: zero strobes allowed, no new write bursts
  longint fault_cycle = -1;

  // Write response delay after the last W beat of a burst, one entry for
  // each eviction in the order of their first write bursts; an eviction
  // without an entry takes b_latency and b_extra_max
  int     response_plan [$];

  // Write response of the last page burst (page beat 1,024) of the next
  // eviction, held this many cycles after its last W beat (0: no hold).
  // The cycles of that burst's last W beat and of its response, and the
  // write beats before each, show what happened while it was held.
  int     hold_last_response = 0;
  int     held_flow          = -1;
  longint held_write_cycle   = -1;
  longint held_response_cycle = -1;
  longint held_write_beats    = 0;
  longint held_response_beats = 0;

  longint page_base  = 0;
  bit     page_shape_check = 1;

  // Window positions at or past a short history must be written as zero;
  // the first violation is kept for the bench, which names the lane
  int     eviction_history [FLOW_COUNT];
  longint stale_evictions  = 0;
  longint stale_positions  = 0;
  bit     stale_found      = 0;
  int     stale_flow       = -1;
  int     stale_beat       = -1;
  int     stale_byte       = -1;
  int     stale_value      = 0;
  int     stale_history    = 0;

  // A prefetch reads at most this many beats from the start of a page
  localparam int PREFETCH_BEATS = 240;

  // ===============================================================
  // Storage and state
  // ===============================================================

  logic [255:0] memory_data  [longint];
  byte          memory_state [longint];
  int           pending      [longint];

  int     page_pending       [FLOW_COUNT];
  int     page_written       [FLOW_COUNT];
  longint page_read_beats    [FLOW_COUNT];
  longint page_write_beats   [FLOW_COUNT];
  bit     page_first_full    [FLOW_COUNT];

  // Read bursts of a page outside the nine page bursts: only a prefetch and
  // the fill after it make them
  longint page_split_reads   [FLOW_COUNT];

  // The page's last eviction: beats of its write bursts so far and the
  // response delay of its plan entry (-1 without one). An eviction starts
  // with the burst at page beat 0, because it writes the page in
  // ascending order.
  int     eviction_beats     [FLOW_COUNT];
  int     eviction_delay     [FLOW_COUNT];
  int     eviction_flows     [$];

  burst_t      write_bursts [$];
  burst_t      response_queue [$];
  burst_t      read_bursts [$];
  write_beat_t early_beats [$];

  longint cycle = 0;
  longint last_activity = 0;
  longint read_beats_total  = 0;
  longint write_beats_total = 0;
  longint write_bursts_total = 0;
  longint read_bursts_total = 0;
  longint rule_read_bursts = 0;
  longint rule_read_beats = 0;
  int     last_write_flow = -1;
  longint last_rule_read_cycle = -1;
  bit     in_reset = 1;

  // Measurement window
  bit     measuring = 0;
  longint first_read_cycle = -1;
  longint first_read_beat  = -1;
  longint last_read_cycle  = -1;
  longint last_write_cycle = -1;
  real    first_write_ns   = -1.0;
  real    last_write_ns    = -1.0;
  longint measured_read_beats  = 0;
  longint measured_write_beats = 0;

  // Previous cycle, for the stability rules
  bit           aw_waiting = 0;
  logic [39:0]  aw_held_addr;
  logic [7:0]   aw_held_length;
  bit           w_waiting = 0;
  write_beat_t  w_held;
  bit           ar_waiting = 0;
  logic [39:0]  ar_held_addr;
  logic [7:0]   ar_held_length;

  bit r_presented = 0;
  bit b_presented = 0;

  initial begin
    m_axi_awready = 0;
    m_axi_wready  = 0;
    m_axi_bvalid  = 0;
    m_axi_bresp   = 0;
    m_axi_arready = 0;
    m_axi_rvalid  = 0;
    m_axi_rdata   = '0;
    m_axi_rresp   = 0;
    m_axi_rlast   = 0;
    aw_held_addr  = '0;
    aw_held_length = '0;
    w_held        = '0;
    ar_held_addr  = '0;
    ar_held_length = '0;
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      page_pending[flow] = 0;
      page_written[flow] = 0;
      page_read_beats[flow] = 0;
      page_write_beats[flow] = 0;
      page_first_full[flow] = 0;
      page_split_reads[flow] = 0;
      eviction_history[flow] = -1;
      eviction_beats[flow] = 0;
      eviction_delay[flow] = -1;
    end
  end

  // ===============================================================
  // Bench access
  // ===============================================================

  function automatic void preload(longint address, logic [255:0] data);
    memory_data[address >> 5] = data;
    memory_state[address >> 5] = 1;
  endfunction

  function automatic logic [255:0] peek(longint address);
    if (!memory_data.exists(address >> 5)) return '0;
    return memory_data[address >> 5];
  endfunction

  function automatic int open_transactions();
    return write_bursts.size() + response_queue.size() + read_bursts.size() + early_beats.size();
  endfunction

  function automatic longint idle_cycles();
    if (open_transactions() != 0) return 0;
    return cycle - last_activity;
  endfunction

  function automatic int flow_of(longint beat);
    longint offset;
    offset = (beat << 5) - page_base;
    if (offset < 0 || offset >= FLOW_COUNT * PAGE_STRIDE) return -1;
    return int'(offset / PAGE_STRIDE);
  endfunction

  function automatic int index_in_page(longint beat);
    longint offset;
    offset = (beat << 5) - page_base;
    return int'((offset % PAGE_STRIDE) >> 5);
  endfunction

  // A page holds a flow's current copy once it was written whole since its last read
  function automatic bit page_complete(int flow);
    return page_pending[flow] == 0 && page_written[flow] >= PAGE_BEATS;
  endfunction

  // Pages of flows that are lost or cleared must never be read again
  function automatic void invalidate_page(int flow);
    longint first;
    first = (page_base + flow * PAGE_STRIDE) >> 5;
    for (longint beat = first; beat < first + PAGE_BEATS; beat++) begin
      if (memory_state.exists(beat) && memory_state[beat] == 2) memory_state[beat] = 0;
    end
    page_written[flow] = 0;
  endfunction

  function automatic void hold_next_eviction(int cycles);
    hold_last_response = cycles;
    held_flow = -1;
    held_write_cycle = -1;
    held_response_cycle = -1;
  endfunction

  function automatic void start_measure();
    measuring = 1;
    first_read_cycle = -1;
    first_read_beat = -1;
    last_read_cycle = -1;
    last_write_cycle = -1;
    first_write_ns = -1.0;
    last_write_ns = -1.0;
    measured_read_beats = 0;
    measured_write_beats = 0;
  endfunction

  // ===============================================================
  // Checks
  // ===============================================================

  // A prefetch reads the first beats of a page in bursts that start at the
  // page's 4 KB boundaries. Only its last burst may be shorter than 128 beats,
  // so a burst at beat 128 must follow a whole burst at beat 0.
  function automatic bit prefetch_shape(int flow, int index, int length);
    if (index + length + 1 > PREFETCH_BEATS) return 0;
    if (index == 0) return 1;
    return index == 128 && page_first_full[flow];
  endfunction

  // The rest of a prefetched page: a read up to the next 4 KB boundary, since
  // the interface fixes the prefetch and whole-page bursts but not this one
  function automatic bit remainder_shape(int index, int length);
    return index % 128 != 0 && (index + length + 1) % 128 == 0 && index + length + 1 <= 1024;
  endfunction

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length, bit write);
    longint beat;
    int flow;
    int index;
    beat = longint'(address) >> 5;
    if (address[4:0] != 0) fail($sformatf("%s address %010h is not 32-byte aligned", channel, address));
    if (length > 127) fail($sformatf("%s burst of %0d beats at %010h exceeds 128", channel, length + 1, address));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096)
      fail($sformatf("%s burst at %010h of %0d beats crosses a 4 KB boundary", channel, address, length + 1));
    flow = flow_of(beat);
    if (write && flow < 0) fail($sformatf("write burst at %010h outside the page area", address));
    if (flow >= 0 && page_shape_check) begin
      index = index_in_page(beat);
      if (index + int'(length) >= PAGE_BEATS)
        fail($sformatf("%s burst at %010h runs past the end of page %0d", channel, address, flow));
      if ((index % 128 != 0 || (index < 1024 && length != 127) || (index == 1024 && length != 7)) &&
          (write || (!prefetch_shape(flow, index, int'(length)) && !remainder_shape(index, int'(length)))))
        fail($sformatf("%s burst at %010h (page %0d beat %0d, %0d beats) is not one of the nine page bursts",
                       channel, address, flow, index, length + 1));
    end
  endfunction

  function automatic void accept_aw();
    burst_t burst;
    check_burst("write", m_axi_awaddr, m_axi_awlen, 1);
    if (fault_cycle >= 0 && cycle > fault_cycle + 16)
      fail($sformatf("write burst at %010h issued after the lanes lost power", m_axi_awaddr));
    burst.beat = longint'(m_axi_awaddr) >> 5;
    burst.length = int'(m_axi_awlen);
    last_write_flow = flow_of(burst.beat);
    burst.done = 0;
    burst.ready_cycle = 0;
    burst.accept_cycle = cycle;
    burst.zero_strobe = 0;
    burst.response_delay = -1;
    burst.held = 0;
    for (int index = 0; index <= burst.length; index++) begin
      longint beat;
      beat = burst.beat + index;
      if (pending.exists(beat)) pending[beat]++;
      else pending[beat] = 1;
    end
    if (flow_of(burst.beat) >= 0) begin
      int flow;
      flow = flow_of(burst.beat);
      page_pending[flow] += burst.length + 1;
      if (index_in_page(burst.beat) == 0) begin
        eviction_beats[flow] = 0;
        eviction_delay[flow] = response_plan.size() > 0 ? response_plan.pop_front() : -1;
        eviction_flows.push_back(flow);
        if (hold_last_response > 0 && held_flow < 0) held_flow = flow;
      end
      eviction_beats[flow] += burst.length + 1;
      burst.response_delay = eviction_delay[flow];
      if (flow == held_flow && index_in_page(burst.beat) == 1024 && held_write_cycle < 0) begin
        burst.response_delay = hold_last_response;
        burst.held = 1;
      end
    end
    write_bursts.push_back(burst);
    write_bursts_total++;
    while (early_beats.size() > 0 && write_bursts.size() > 0) begin
      write_beat_t beat;
      beat = early_beats.pop_front();
      place_write_beat(beat);
    end
  endfunction

  // State beat 0 bits [99:84] hold the history, which a page write brings
  // before its window beats. Below 32,768 every window position from the
  // history on must be zero (Geldrop-DSE Interface, section 6.3).
  function automatic void check_window_beat(longint beat, logic [255:0] data);
    int flow;
    int index;
    int first;
    flow = flow_of(beat);
    if (flow < 0) return;
    index = index_in_page(beat);
    if (index == 0) begin
      eviction_history[flow] = data[99:84] < 16'd32768 ? int'(data[99:84]) : -1;
      if (eviction_history[flow] >= 0) stale_evictions++;
      return;
    end
    if (index < 8 || eviction_history[flow] < 0) return;
    first = 32 * (index - 8);
    for (int position = 0; position < 32; position++) begin
      if (first + position >= eviction_history[flow]) begin
        stale_positions++;
        if (data[8 * position +: 8] != 8'h00 && !stale_found) begin
          stale_found = 1;
          stale_flow = flow;
          stale_beat = index;
          stale_byte = position;
          stale_value = int'(data[8 * position +: 8]);
          stale_history = eviction_history[flow];
        end
      end
    end
    if (index == PAGE_BEATS - 1) eviction_history[flow] = -1;
  endfunction

  function automatic void place_write_beat(write_beat_t beat);
    longint address;
    bit final_beat;
    final_beat = write_bursts[0].done == write_bursts[0].length;
    address = write_bursts[0].beat + write_bursts[0].done;
    if (beat.last != final_beat)
      fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %010h", beat.last, write_bursts[0].done,
                     write_bursts[0].length + 1, write_bursts[0].beat << 5));
    if (beat.strobe == '1) begin
      check_window_beat(address, beat.data);
      memory_data[address] = beat.data;
      memory_state[address] = 2;
    end else if (beat.strobe == '0) begin
      if (fault_cycle < 0)
        fail($sformatf("write beat at %010h with all strobes zero outside a power-loss completion", address << 5));
      write_bursts[0].zero_strobe = 1;
    end else begin
      fail($sformatf("write beat at %010h with partial strobes %08h", address << 5, beat.strobe));
    end
    write_bursts[0].done++;
    if (write_bursts[0].done > write_bursts[0].length) begin
      burst_t burst;
      burst = write_bursts.pop_front();
      if (burst.response_delay >= 0) burst.ready_cycle = cycle + burst.response_delay;
      else burst.ready_cycle = cycle + b_latency + random_below(b_extra_max + 1);
      if (burst.held) begin
        held_write_cycle = cycle;
        held_write_beats = write_beats_total;
      end
      response_queue.push_back(burst);
    end
  endfunction

  function automatic void accept_w();
    write_beat_t beat;
    beat.data = m_axi_wdata;
    beat.strobe = m_axi_wstrb;
    beat.last = m_axi_wlast;
    write_beats_total++;
    if (measuring) begin
      last_write_cycle = cycle;
      if (first_write_ns < 0) first_write_ns = $realtime;
      last_write_ns = $realtime;
      measured_write_beats++;
    end
    if (write_bursts.size() > 0) place_write_beat(beat);
    else if (early_beats.size() < 512) early_beats.push_back(beat);
    else fail("more than 512 write beats ahead of their write address");
  endfunction

  function automatic void accept_b();
    burst_t burst;
    int flow;
    burst = response_queue.pop_front();
    flow = flow_of(burst.beat);
    if (burst.held) begin
      held_response_cycle = cycle;
      held_response_beats = write_beats_total;
    end
    for (int index = 0; index <= burst.length; index++) pending[burst.beat + index]--;
    if (flow >= 0) begin
      page_pending[flow] -= burst.length + 1;
      if (!burst.zero_strobe) begin
        page_written[flow] += burst.length + 1;
        page_write_beats[flow] += burst.length + 1;
      end
    end
  endfunction

  function automatic void accept_ar();
    burst_t burst;
    int flow;
    check_burst("read", m_axi_araddr, m_axi_arlen, 0);
    burst.beat = longint'(m_axi_araddr) >> 5;
    burst.length = int'(m_axi_arlen);
    burst.done = 0;
    burst.ready_cycle = cycle + r_latency;
    burst.accept_cycle = cycle;
    burst.zero_strobe = 0;
    burst.response_delay = -1;
    burst.held = 0;
    flow = flow_of(burst.beat);
    // A page is read only once its last eviction has written every beat and
    // every write response has returned, whichever beats the read covers
    // (Geldrop-DSE Specification, section 4.2)
    if (flow >= 0 && (page_pending[flow] > 0 || (eviction_beats[flow] > 0 && eviction_beats[flow] < PAGE_BEATS)))
      fail($sformatf("read of %010h (page %0d beat %0d) before its last eviction ended: %0d of %0d beats %s, %0d %s",
                     m_axi_araddr, flow, index_in_page(burst.beat), eviction_beats[flow], PAGE_BEATS,
                     "in write bursts", page_pending[flow], "beats without a write response"));
    for (int index = 0; index <= burst.length; index++) begin
      longint beat;
      beat = burst.beat + index;
      if (pending.exists(beat) && pending[beat] > 0)
        fail($sformatf("read of %010h before the write response of its last write (page %0d)", beat << 5, flow));
      if (!memory_state.exists(beat) || memory_state[beat] == 0)
        fail($sformatf("read of %010h, which holds no current page or rule image (page %0d)", beat << 5, flow));
    end
    if (flow >= 0) begin
      if (index_in_page(burst.beat) % 128 != 0 || (index_in_page(burst.beat) < 1024 && burst.length != 127))
        page_split_reads[flow]++;
      page_first_full[flow] = index_in_page(burst.beat) == 0 && burst.length == 127;
      page_written[flow] = 0;
      page_read_beats[flow] += burst.length + 1;
    end else begin
      rule_read_bursts++;
      last_rule_read_cycle = cycle;
    end
    read_bursts.push_back(burst);
    read_bursts_total++;
  endfunction

  function automatic void accept_r();
    read_beats_total++;
    if (flow_of(read_bursts[0].beat) < 0) rule_read_beats++;
    if (measuring) begin
      if (first_read_cycle < 0) begin
        first_read_cycle = cycle;
        first_read_beat = read_bursts[0].beat + read_bursts[0].done;
      end
      last_read_cycle = cycle;
      measured_read_beats++;
    end
    read_bursts[0].done++;
    if (read_bursts[0].done > read_bursts[0].length) void'(read_bursts.pop_front());
  endfunction

  // Abort every transaction together with the master (shared ARESETn)
  function automatic void reset_state();
    write_bursts.delete();
    response_queue.delete();
    read_bursts.delete();
    early_beats.delete();
    pending.delete();
    foreach (memory_state[beat]) if (memory_state[beat] == 2) memory_state[beat] = 0;
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      page_pending[flow] = 0;
      page_written[flow] = 0;
      page_first_full[flow] = 0;
      eviction_history[flow] = -1;
      eviction_beats[flow] = 0;
      eviction_delay[flow] = -1;
    end
    response_plan.delete();
    hold_last_response = 0;
    held_flow = -1;
    r_presented = 0;
    b_presented = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
  endfunction

  // ===============================================================
  // Sampling edge
  // ===============================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (!in_reset) reset_state();
      in_reset = 1;
    end else begin
      in_reset = 0;

      // Valid and payload hold until accepted
      if (aw_waiting && (!m_axi_awvalid || m_axi_awaddr != aw_held_addr || m_axi_awlen != aw_held_length))
        fail("write address withdrawn or changed before it was accepted");
      if (w_waiting && (!m_axi_wvalid || m_axi_wdata != w_held.data || m_axi_wstrb != w_held.strobe ||
                        m_axi_wlast != w_held.last))
        fail("write beat withdrawn or changed before it was accepted");
      if (ar_waiting && (!m_axi_arvalid || m_axi_araddr != ar_held_addr || m_axi_arlen != ar_held_length))
        fail("read address withdrawn or changed before it was accepted");
      if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready}))
        fail("unknown AXI4 valid or ready");

      aw_waiting = m_axi_awvalid && !m_axi_awready;
      aw_held_addr = m_axi_awaddr;
      aw_held_length = m_axi_awlen;
      w_waiting = m_axi_wvalid && !m_axi_wready;
      w_held.data = m_axi_wdata;
      w_held.strobe = m_axi_wstrb;
      w_held.last = m_axi_wlast;
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      ar_held_addr = m_axi_araddr;
      ar_held_length = m_axi_arlen;

      if (m_axi_awvalid && m_axi_awready) accept_aw();
      if (m_axi_wvalid && m_axi_wready) accept_w();
      if (m_axi_bvalid && m_axi_bready) begin
        accept_b();
        b_presented = 0;
      end
      if (m_axi_arvalid && m_axi_arready) accept_ar();
      if (m_axi_rvalid && m_axi_rready) begin
        accept_r();
        r_presented = 0;
      end
      if ((m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready) ||
          (m_axi_arvalid && m_axi_arready) || (m_axi_rvalid && m_axi_rready))
        last_activity = cycle;
    end
  end

  // ===============================================================
  // Responses, driven on the falling edge
  // ===============================================================

  always @(negedge clk) begin
    if (!rst_n) begin
      m_axi_awready <= 0;
      m_axi_wready  <= 0;
      m_axi_arready <= 0;
      m_axi_bvalid  <= 0;
      m_axi_rvalid  <= 0;
      m_axi_rlast   <= 0;
    end else begin
      m_axi_awready <= random_percent(aw_ready_percent);
      m_axi_wready  <= random_percent(w_ready_percent);
      m_axi_arready <= random_percent(ar_ready_percent);

      // Write responses in order
      if (!b_presented && response_queue.size() > 0 && response_queue[0].ready_cycle <= cycle) begin
        b_presented = 1;
        m_axi_bresp <= 2'b00;
        if (b_error_count > 0) begin
          m_axi_bresp <= 2'b10;
          b_error_count--;
        end
      end
      m_axi_bvalid <= b_presented;

      // Read data in order
      if (!r_presented && read_bursts.size() > 0 && read_bursts[0].ready_cycle <= cycle &&
          !random_percent(r_gap_percent)) begin
        longint beat;
        beat = read_bursts[0].beat + read_bursts[0].done;
        r_presented = 1;
        m_axi_rdata <= memory_data.exists(beat) ? memory_data[beat] : '0;
        m_axi_rlast <= read_bursts[0].done == read_bursts[0].length;
        m_axi_rresp <= 2'b00;
        if (r_error_count > 0) begin
          m_axi_rresp <= 2'b10;
          r_error_count--;
        end
      end
      m_axi_rvalid <= r_presented;
    end
  end

endmodule
