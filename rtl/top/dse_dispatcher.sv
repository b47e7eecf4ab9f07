// ---------------------------------------------------------------------------
// dse_dispatcher.sv  Stream intake, flow lookup, park rings, input links
// ---------------------------------------------------------------------------
module dse_dispatcher
  import dse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Compressed stream
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic [255:0]      s_axis_tdata,
  input  logic [31:0]       s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic [11:0]       s_axis_tuser,

  // Input links
  output logic [3:0]        cin_valid,
  output logic [255:0]      cin_data,
  output logic [5:0]        cin_bytes,
  output logic              cin_last,
  input  logic [3:0]        cin_credit,

  // Lane status
  input  logic [3:0]        status_idle,
  input  logic [3:0]        status_rules_valid,
  input  logic [3:0][1:0]   status_stream,

  // Flow records
  output logic              record_lookup_valid,
  output logic [10:0]       record_lookup_flow,
  input  logic [41:0]       record_lookup_data,
  output logic              record_write_valid,
  output logic [10:0]       record_write_flow,
  output logic [41:0]       record_write_data,
  input  logic              record_write_grant,
  input  logic              records_ready,

  // Page operations
  output logic [3:0]        op_request,
  output logic [3:0][1:0]   op_kind,
  output logic [3:0]        op_old_valid,
  output logic [3:0][10:0]  op_old_flow,
  output logic [3:0][1:0]   op_old_stream,
  output logic [3:0][10:0]  op_new_flow,
  output logic [3:0]        op_new_start,
  input  logic [3:0]        op_accept,
  input  logic [3:0]        op_lane_ready,
  input  logic [3:0]        op_done,
  input  logic [3:0]        lane_touch,
  input  logic              result_valid,
  input  logic [1:0]        result_lane,
  input  logic [10:0]       result_flow,
  input  logic [1:0]        result_stream,
  input  logic [39:0]       result_length,
  output logic              result_taken,
  input  logic              evict_lost_valid,
  input  logic [1:0]        evict_lost_lane,
  input  logic [10:0]       evict_lost_flow,
  output logic              queue_valid,
  output logic [10:0]       queue_flow,
  input  logic              rule_hold,
  output logic              rules_drained,
  input  logic              pager_idle,

  // Reports
  output logic              report_valid,
  output logic [63:0]       report_data,
  input  logic              report_ready,
  input  logic              lane_reports_empty,
  input  logic [3:0][2:0]   lane_reports_left,
  input  logic [3:0]        lane_report_taken,

  // Registers and sequencer
  input  logic              ctl_enable,
  input  logic              seq_lanes_on,
  input  logic              seq_power_down_req,
  input  logic              seq_power_lost,
  output logic [3:0]        sts_lane_busy,
  output logic              evt_flow_lost,
  output logic              dp_lanes_drained,
  output logic              dp_activity,
  output logic              dp_wake_req,

  // Memory test of staging buffer 0
  input  logic              park_test_select,
  input  logic              park_test_enable,
  input  logic              park_test_write,
  input  logic [7:0]        park_test_address,
  input  logic [255:0]      park_test_write_data,
  output logic [255:0]      park_read_data
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int LANES = 4;
  localparam int RING  = 64;

  // Lane states
  localparam logic [1:0] LANE_EMPTY  = 2'd0;
  localparam logic [1:0] LANE_BOUND  = 2'd1;
  localparam logic [1:0] LANE_ACTIVE = 2'd2;

  // Page operation kinds
  localparam logic [1:0] OP_NEW     = 2'd0;
  localparam logic [1:0] OP_RESTART = 2'd1;
  localparam logic [1:0] OP_EVICT   = 2'd2;

  // Packet modes
  localparam logic [1:0] PACKET_APPEND  = 2'd0;
  localparam logic [1:0] PACKET_DROP    = 2'd1;
  localparam logic [1:0] PACKET_DISCARD = 2'd2;

  // A lane counts as idle this many cycles after its last beat or command:
  // six for the lane's registered status and its pins, one for the status
  // register here, and two for the beat's own output registers.
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  localparam logic [2:0] FULL_CREDIT = 3'(CIN_DEPTH);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Port stage and skid register
  logic              tready_q;
  logic              accept;
  logic              in_packet_q;
  logic              in_packet_next;
  logic              stop_at_boundary;
  logic              r0_valid_q;
  logic              r0_first_q;
  logic              r0_last_q;
  logic [11:0]       r0_user_q;
  logic [5:0]        r0_count_q;
  logic [255:0]      r0_data_q;
  logic              skid_valid_q;
  logic              skid_first_q;
  logic              skid_last_q;
  logic [11:0]       skid_user_q;
  logic [5:0]        skid_count_q;
  logic [255:0]      skid_data_q;
  logic              skid_valid_next;
  logic              r0_free;
  logic              r0_load;
  logic              skid_load;
  logic              r0_clk;
  logic              skid_clk;

  // Record of the header in stage 0
  logic [1:0]        r0_age_q;
  logic [41:0]       r0_record_q;
  logic              snoop_r0;
  logic [41:0]       r0_record_now;

  // Decision stage
  logic              r1_valid_q;
  logic              r1_first_q;
  logic              r1_last_q;
  logic [10:0]       r1_flow_q;
  logic              r1_start_q;
  logic [5:0]        r1_count_q;
  logic [255:0]      r1_data_q;
  logic              r1_record_sram_q;
  logic [41:0]       r1_record_q;
  logic [41:0]       r1_record;
  logic              snoop_r1;
  logic              r1_load;
  logic              r1_go;
  logic              r1_clk;
  logic [5:0]        port_count;

  // Write stage
  logic              r2_valid_q;
  logic [1:0]        r2_lane_q;
  logic [5:0]        r2_slot_q;
  logic              r2_last_q;
  logic              r2_short_q;
  logic [5:0]        r2_count_q;
  logic [255:0]      r2_data_q;
  logic              r2_load;
  logic              r2_clk;

  // Packet state
  logic [1:0]        packet_mode_q;
  logic [1:0]        packet_lane_q;
  logic              packet_open_q;
  logic [LANES-1:0]  packet_on_lane;

  // Decision terms
  logic [LANES-1:0]  lane_hit;
  logic [LANES-1:0]  out_hit;
  logic [1:0]        hit_lane;
  logic [1:0]        stream_state;
  logic [39:0]       stream_length;
  logic [LANES-1:0]  lane_free;
  logic [LANES-1:0]  free_empty;
  logic [LANES-1:0]  free_closed;
  logic [1:0]        free_lane;
  logic              free_any;
  logic              header;
  logic              do_append;
  logic              do_bind;
  logic              do_drop;
  logic              do_mark;
  logic              header_wait;
  logic [1:0]        target_lane;
  logic              bind_blocked;
  logic [LANES-1:0]  ring_full;
  logic              r1_hold;

  // Lanes
  logic [LANES-1:0][1:0]   lane_state_q;
  logic [LANES-1:0][10:0]  lane_flow_q;
  logic [LANES-1:0]        op_busy_q;
  logic [LANES-1:0]        request_q;
  logic [LANES-1:0][1:0]   request_kind_q;
  logic [LANES-1:0]        request_old_valid_q;
  logic [LANES-1:0][10:0]  request_old_flow_q;
  logic [LANES-1:0][1:0]   request_old_stream_q;
  logic [LANES-1:0]        request_new_start_q;
  logic [LANES-1:0]        out_valid_q;
  logic [LANES-1:0][10:0]  out_flow_q;
  logic [LANES-1:0]        out_open_q;
  logic [LANES-1:0]        out_written_q;
  logic [LANES-1:0][2:0]   out_reports_q;
  logic [LANES-1:0][2:0]   credit_q;
  logic [LANES-1:0][3:0]   settle_q;
  logic [LANES-1:0]        settled;
  logic [LANES-1:0]        drained;
  logic [LANES-1:0]        restart_ready;
  logic [LANES-1:0]        evict_ready;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_quiet;

  // Lane status registers
  logic [LANES-1:0]        idle_q;
  logic [LANES-1:0]        rules_valid_q;
  logic [LANES-1:0][1:0]   stream_q;
  logic [LANES-1:0]        credit_in_q;

  // Park rings
  logic [LANES-1:0][5:0]   write_slot_q;
  logic [LANES-1:0][5:0]   read_slot_q;
  logic [LANES-1:0][6:0]   reserved_q;
  logic [LANES-1:0][6:0]   written_q;
  logic [LANES-1:0][6:0]   reserved_up;
  logic [LANES-1:0][6:0]   reserved_down;
  logic [LANES-1:0]        mark_valid_q;
  logic [LANES-1:0][5:0]   mark_slot_q;
  logic [LANES-1:0]        at_mark;
  logic [255:0]            side_last;
  logic [255:0]            side_short;
  logic [LANES-1:0]        side_clk;

  // Forwarding
  logic [LANES-1:0]        can_read;
  logic [LANES-1:0]        read_grant;
  logic [LANES-1:0]        read_priority_q;
  logic [2*LANES-1:0]      read_rotated;
  logic                    read_go;
  logic [1:0]              read_lane;
  logic [7:0]              read_address;
  logic                    fetch_valid_q;
  logic [1:0]              fetch_lane_q;
  logic [7:0]              fetch_address_q;
  logic                    fetch_last;
  logic                    fetch_short;
  logic [LANES-1:0]        cin_valid_q;
  logic [255:0]            cin_data_q;
  logic [5:0]              cin_bytes_q;
  logic                    cin_last_q;
  logic                    cin_clk;

  // Staging buffer 0
  logic                    park_enable;
  logic                    park_write;
  logic [7:0]              park_address;
  logic [255:0]            park_write_data;
  logic [255:0]            park_data;

  // Record writes
  logic                    write_loss;
  logic                    write_result;
  logic [LANES-1:0]        write_open;
  logic [1:0]              open_lane;
  logic                    open_any;
  logic                    write_taken;

  // Reports
  logic                    report_valid_q;
  logic [63:0]             report_data_q;
  logic                    report_push;
  logic [63:0]             report_word;

  // Power loss
  logic                    loss_q;
  logic                    loss_busy_q;
  logic [3:0]              loss_step_q;
  logic                    loss_reported_q;
  logic [LANES-1:0]        lost_lane_valid_q;
  logic [LANES-1:0][10:0]  lost_lane_flow_q;
  logic [LANES-1:0]        lost_request_q;
  logic                    pager_lost_valid_q;
  logic [1:0]              pager_lost_lane_q;
  logic [10:0]             pager_lost_flow_q;
  logic                    loss_slot_valid;
  logic                    loss_slot_lost;
  logic [10:0]             loss_slot_flow;
  logic [1:0]              loss_slot_lane;
  logic                    loss_slot_done;
  logic                    pager_duplicate;
  logic                    evt_flow_lost_q;

  // Status outputs
  logic                    accepted_q;
  logic                    queue_valid_q;
  logic [10:0]             queue_flow_q;
  logic                    drained_q;
  logic                    rules_drained_q;
  logic                    wake_q;

  // -------------------------------------------------------------------------
  // Lane status registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q        <= '0;
      rules_valid_q <= '0;
      stream_q      <= '0;
      credit_in_q   <= '0;
      loss_q        <= 1'b0;
    end else begin
      idle_q        <= status_idle;
      rules_valid_q <= status_rules_valid;
      stream_q      <= status_stream;
      credit_in_q   <= cin_credit;
      loss_q        <= seq_power_lost;
    end
  end

  // -------------------------------------------------------------------------
  // Port stage
  // -------------------------------------------------------------------------
  // The stream stops at a packet boundary while records are cleared, while
  // CONTROL.ENABLE is 0, during a rule load and while the lanes are drained
  // for power-down.
  assign accept           = s_axis_tvalid && tready_q;
  assign in_packet_next   = accept ? !s_axis_tlast : in_packet_q;
  assign stop_at_boundary = !records_ready || !ctl_enable || rule_hold
                            || (seq_power_down_req && seq_lanes_on);

  // Byte count of the keep, which is contiguous from bit 0: count bit k is
  // the parity of the number of multiples of 2^k up to the count.
  always_comb begin
    port_count = '0;
    for (int power = 0; power < 6; power++) begin
      for (int multiple = 1; multiple * (1 << power) <= 32; multiple++) begin
        port_count[power] = port_count[power] ^ s_axis_tkeep[multiple * (1 << power) - 1];
      end
    end
  end

  assign r0_free         = !r0_valid_q || r1_load;
  assign r0_load         = r0_free && (skid_valid_q || accept);
  assign skid_load       = !r0_free && !skid_valid_q && accept;
  assign skid_valid_next = !r0_free && (skid_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q     <= 1'b0;
      in_packet_q  <= 1'b0;
      r0_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      accepted_q   <= 1'b0;
    end else begin
      tready_q     <= !skid_valid_next && (in_packet_next || !stop_at_boundary);
      in_packet_q  <= in_packet_next;
      accepted_q   <= accept;
      skid_valid_q <= skid_valid_next;
      if (r0_free) begin
        r0_valid_q <= skid_valid_q || accept;
      end
    end
  end

  dse_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (r0_load),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    if (skid_valid_q) begin
      r0_first_q <= skid_first_q;
      r0_last_q  <= skid_last_q;
      r0_user_q  <= skid_user_q;
      r0_count_q <= skid_count_q;
      r0_data_q  <= skid_data_q;
    end else begin
      r0_first_q <= !in_packet_q;
      r0_last_q  <= s_axis_tlast;
      r0_user_q  <= s_axis_tuser;
      r0_count_q <= port_count;
      r0_data_q  <= s_axis_tdata;
    end
  end

  dse_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_first_q <= !in_packet_q;
    skid_last_q  <= s_axis_tlast;
    skid_user_q  <= s_axis_tuser;
    skid_count_q <= port_count;
    skid_data_q  <= s_axis_tdata;
  end

  // -------------------------------------------------------------------------
  // Record lookup
  // -------------------------------------------------------------------------
  // A header reads its record in its first cycle in stage 0. The read data
  // is valid for one cycle only, so whichever stage holds the header then
  // captures it. Every record write to a held header's flow replaces the
  // captured record, so a stalled header never decides on a stale record.
  assign record_lookup_valid = r0_valid_q && r0_first_q && (r0_age_q == 2'd0);
  assign record_lookup_flow  = r0_user_q[10:0];

  assign snoop_r0 = record_write_valid && record_write_grant
                    && (record_write_flow == r0_user_q[10:0]);
  assign snoop_r1 = record_write_valid && record_write_grant
                    && (record_write_flow == r1_flow_q);

  assign r0_record_now = snoop_r0 ? record_write_data
                       : ((r0_age_q == 2'd1) ? record_lookup_data : r0_record_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_age_q <= '0;
    end else if (r0_load) begin
      r0_age_q <= '0;
    end else if (r0_valid_q && r0_first_q && (r0_age_q != 2'd2)) begin
      r0_age_q <= r0_age_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_r0 || (r0_age_q == 2'd1)) begin
      r0_record_q <= r0_record_now;
    end
  end

  // -------------------------------------------------------------------------
  // Decision stage
  // -------------------------------------------------------------------------
  assign r1_load = r0_valid_q && (!r1_valid_q || r1_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= (r1_valid_q && !r1_go) || r1_load;
    end
  end

  dse_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r1_load),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_first_q <= r0_first_q;
    r1_last_q  <= r0_last_q;
    r1_flow_q  <= r0_user_q[10:0];
    r1_start_q <= r0_user_q[11];
    r1_count_q <= r0_count_q;
    r1_data_q  <= r0_data_q;
  end

  // A header that leaves stage 0 in the cycle of its read takes the record
  // from the macro in its first cycle here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_record_sram_q <= 1'b0;
    end else if (r1_load) begin
      r1_record_sram_q <= r0_first_q && (r0_age_q == 2'd0);
    end else begin
      r1_record_sram_q <= 1'b0;
    end
  end

  assign r1_record = r1_record_sram_q ? record_lookup_data : r1_record_q;

  always_ff @(posedge clk) begin
    if (r1_load) begin
      r1_record_q <= r0_record_now;
    end else if (snoop_r1) begin
      r1_record_q <= record_write_data;
    end else if (r1_record_sram_q) begin
      r1_record_q <= record_lookup_data;
    end
  end

  assign stream_state  = r1_record[1:0];
  assign stream_length = r1_record[41:2];

  // Residency: a flow is resident in the lane whose register holds it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    assign lane_hit[lane]  = (lane_state_q[lane] != LANE_EMPTY) && (lane_flow_q[lane] == r1_flow_q);
    assign out_hit[lane]   = out_valid_q[lane] && (out_flow_q[lane] == r1_flow_q);
    assign ring_full[lane] = reserved_q[lane] == 7'(RING);
  end

  always_comb begin
    hit_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_hit[lane]) begin
        hit_lane = 2'(lane);
      end
    end
  end

  // Free lanes: empty ones first, then lanes whose stream has closed, which
  // need no eviction, then any lane whose flow has no input left.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_free
    assign settled[lane] = (settle_q[lane] >= SETTLE_CYCLES) && idle_q[lane];
    assign drained[lane] = (credit_q[lane] == FULL_CREDIT) && settled[lane];

    assign lane_free[lane] = !op_busy_q[lane] && !request_q[lane] && !out_valid_q[lane]
                             && ((lane_state_q[lane] == LANE_EMPTY)
                                 || ((lane_state_q[lane] == LANE_ACTIVE) && seq_lanes_on
                                     && (reserved_q[lane] == '0) && !mark_valid_q[lane]
                                     && drained[lane] && !packet_on_lane[lane]));
    assign free_empty[lane]  = lane_free[lane] && (lane_state_q[lane] == LANE_EMPTY);
    assign free_closed[lane] = lane_free[lane] && (stream_q[lane] != STREAM_OPEN);
  end

  always_comb begin
    free_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        free_lane = 2'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (free_closed[lane]) begin
        free_lane = 2'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (free_empty[lane]) begin
        free_lane = 2'(lane);
      end
    end
  end

  assign free_any     = lane_free != '0;
  assign bind_blocked = seq_power_down_req && seq_lanes_on;
  assign header       = r1_valid_q && r1_first_q;

  // Header decisions
  always_comb begin
    do_append   = 1'b0;
    do_bind     = 1'b0;
    do_drop     = 1'b0;
    do_mark     = 1'b0;
    header_wait = 1'b0;
    target_lane = packet_lane_q;

    if (header) begin
      if (report_valid_q && (report_data_q[60:50] == r1_flow_q)) begin
        // The flow's last report, from this unit, leaves first
        header_wait = 1'b1;
      end else if (lane_hit != '0) begin
        target_lane = hit_lane;
        do_mark     = r1_start_q;
        header_wait = ring_full[hit_lane] || (r1_start_q && mark_valid_q[hit_lane]);
        do_append   = !header_wait;
      end else if (out_hit != '0) begin
        header_wait = 1'b1;
      end else if (!r1_start_q && (stream_state != STREAM_OPEN)) begin
        header_wait = report_valid_q;
        do_drop     = !header_wait;
      end else begin
        target_lane = free_lane;
        header_wait = !free_any || bind_blocked;
        do_bind     = !header_wait;
        do_append   = !header_wait;
      end
    end else if (r1_valid_q && (packet_mode_q == PACKET_APPEND)) begin
      header_wait = ring_full[packet_lane_q];
      do_append   = !header_wait;
    end
  end

  assign r1_hold = loss_q || loss_busy_q;
  assign r1_go   = r1_valid_q && !r1_hold && !header_wait;

  // Packet state
  for (genvar lane = 0; lane < LANES; lane++) begin : g_packet
    assign packet_on_lane[lane] = packet_open_q && (packet_mode_q == PACKET_APPEND)
                                  && (packet_lane_q == 2'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_mode_q <= PACKET_DISCARD;
      packet_lane_q <= '0;
      packet_open_q <= 1'b0;
    end else if (loss_q) begin
      if (packet_mode_q == PACKET_APPEND) begin
        packet_mode_q <= PACKET_DISCARD;
      end
    end else if (r1_go) begin
      if (r1_first_q) begin
        packet_mode_q <= do_drop ? PACKET_DROP : PACKET_APPEND;
        packet_lane_q <= target_lane;
      end
      packet_open_q <= !r1_last_q;
    end
  end

  // Prefetch hint: the header waits for a lane and will resume from memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= 1'b0;
      queue_flow_q  <= '0;
    end else begin
      queue_valid_q <= header && (lane_hit == '0) && (out_hit == '0) && !r1_start_q
                       && (stream_state == STREAM_OPEN) && !do_bind && !r1_hold;
      queue_flow_q  <= r1_flow_q;
    end
  end

  // -------------------------------------------------------------------------
  // Write stage
  // -------------------------------------------------------------------------
  assign r2_load = r1_go && do_append;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid_q <= 1'b0;
    end else begin
      r2_valid_q <= r2_load && !loss_q;
    end
  end

  dse_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r2_load),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_lane_q  <= target_lane;
    r2_slot_q  <= write_slot_q[target_lane];
    r2_last_q  <= r1_last_q;
    r2_short_q <= !r1_count_q[5];
    r2_count_q <= r1_count_q;
    r2_data_q  <= r1_data_q;
  end

  // -------------------------------------------------------------------------
  // Staging buffer 0
  // -------------------------------------------------------------------------
  // Lane L owns rows 64L to 64L+63. A beat with fewer than 32 bytes keeps
  // its byte count in its unused byte 31, so the side flops of a row hold
  // only the last and short flags.
  assign park_enable     = r2_valid_q || read_go;
  assign park_write      = r2_valid_q;
  assign park_address    = r2_valid_q ? {r2_lane_q, r2_slot_q} : read_address;
  assign park_write_data = r2_short_q ? {2'b00, r2_count_q, r2_data_q[247:0]} : r2_data_q;

  dse_sram_256x256 u_park (
    .clk             (clk),
    .enable          (park_enable),
    .write           (park_write),
    .address         (park_address),
    .write_data      (park_write_data),
    .read_data       (park_data),
    .test_select     (park_test_select),
    .test_enable     (park_test_enable),
    .test_write      (park_test_write),
    .test_address    (park_test_address),
    .test_write_data (park_test_write_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_side
    logic [RING-1:0] last_q;
    logic [RING-1:0] short_q;

    dse_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (r2_valid_q && (r2_lane_q == 2'(lane))),
      .test_enable (scan_en),
      .gated_clk   (side_clk[lane])
    );

    always_ff @(posedge side_clk[lane]) begin
      for (int slot = 0; slot < RING; slot++) begin
        if (r2_slot_q == 6'(slot)) begin
          last_q[slot]  <= r2_last_q;
          short_q[slot] <= r2_short_q;
        end
      end
    end

    assign side_last[RING*lane +: RING]  = last_q;
    assign side_short[RING*lane +: RING] = short_q;
  end

  // -------------------------------------------------------------------------
  // Forwarding to the input links
  // -------------------------------------------------------------------------
  // Ring writes take the macro first; reads use the other cycles. A lane is
  // read only with a credit, with its rules loaded and with its page command
  // sent, and never past a pending stream start.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign at_mark[lane]  = mark_valid_q[lane] && (mark_slot_q[lane] == read_slot_q[lane]);
    assign can_read[lane] = (lane_state_q[lane] == LANE_ACTIVE) && (written_q[lane] != '0)
                            && (credit_q[lane] != '0) && rules_valid_q[lane] && seq_lanes_on
                            && !at_mark[lane] && !loss_q && !loss_busy_q;
  end

  assign read_rotated = {can_read, can_read} & ~({{LANES{1'b1}}, read_priority_q} - 1'b1)
                        | {can_read, {LANES{1'b0}}};

  always_comb begin
    read_grant = '0;
    read_lane  = '0;
    for (int index = 2 * LANES - 1; index >= 0; index--) begin
      if (read_rotated[index]) begin
        read_grant            = '0;
        read_grant[index % LANES] = 1'b1;
        read_lane             = 2'(index % LANES);
      end
    end
  end

  assign read_go      = !r2_valid_q && (can_read != '0);
  assign read_address = {read_lane, read_slot_q[read_lane]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_priority_q <= LANES'(1);
      fetch_valid_q   <= 1'b0;
      fetch_lane_q    <= '0;
      fetch_address_q <= '0;
    end else begin
      if (read_go) begin
        read_priority_q <= {read_grant[LANES-2:0], read_grant[LANES-1]};
      end
      fetch_valid_q   <= read_go;
      fetch_lane_q    <= read_lane;
      fetch_address_q <= read_address;
    end
  end

  // The side flops of the row are read beside the macro, a cycle later
  assign fetch_last  = side_last[fetch_address_q];
  assign fetch_short = side_short[fetch_address_q];

  // Input link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_valid_q     <= '0;
      cin_bytes_q     <= '0;
      cin_last_q      <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        cin_valid_q[lane] <= fetch_valid_q && !loss_q && (fetch_lane_q == 2'(lane));
      end
      if (fetch_valid_q) begin
        cin_bytes_q <= fetch_short ? park_data[253:248] : 6'd32;
        cin_last_q  <= fetch_last;
      end
    end
  end

  dse_clock_gate u_cin_gate (
    .clk         (clk),
    .enable      (fetch_valid_q),
    .test_enable (scan_en),
    .gated_clk   (cin_clk)
  );

  always_ff @(posedge cin_clk) begin
    cin_data_q <= {fetch_short ? 8'd0 : park_data[255:248], park_data[247:0]};
  end

  // -------------------------------------------------------------------------
  // Lane registers
  // -------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // A lane whose flow has no input left starts the pending stream start,
    // or gives its page back when the lanes are to be powered down.
    assign restart_ready[lane] = (lane_state_q[lane] == LANE_ACTIVE) && at_mark[lane]
                                 && drained[lane] && !op_busy_q[lane] && seq_lanes_on
                                 && !loss_busy_q;
    assign evict_ready[lane]   = (lane_state_q[lane] == LANE_ACTIVE) && seq_power_down_req
                                 && seq_lanes_on && (reserved_q[lane] == '0)
                                 && !mark_valid_q[lane] && drained[lane] && !op_busy_q[lane]
                                 && !out_valid_q[lane] && !packet_on_lane[lane]
                                 && !(header && lane_hit[lane]) && !loss_busy_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_state_q[lane]         <= LANE_EMPTY;
        lane_flow_q[lane]          <= '0;
        op_busy_q[lane]            <= 1'b0;
        request_q[lane]            <= 1'b0;
        request_kind_q[lane]       <= OP_NEW;
        request_old_valid_q[lane]  <= 1'b0;
        request_old_flow_q[lane]   <= '0;
        request_old_stream_q[lane] <= '0;
        request_new_start_q[lane]  <= 1'b0;
        out_valid_q[lane]          <= 1'b0;
        out_flow_q[lane]           <= '0;
        out_open_q[lane]           <= 1'b0;
        out_written_q[lane]        <= 1'b0;
        out_reports_q[lane]        <= '0;
        mark_valid_q[lane]         <= 1'b0;
        mark_slot_q[lane]          <= '0;
      end else if (loss_q) begin
        // Every lane loses its flow; the loss sequence writes their records
        lane_state_q[lane] <= LANE_EMPTY;
        op_busy_q[lane]    <= 1'b0;
        request_q[lane]    <= 1'b0;
        mark_valid_q[lane] <= 1'b0;
      end else begin
        if (op_accept[lane]) begin
          request_q[lane] <= 1'b0;
        end
        if (op_done[lane]) begin
          op_busy_q[lane] <= 1'b0;
        end
        if (op_lane_ready[lane] && (lane_state_q[lane] == LANE_BOUND)) begin
          lane_state_q[lane] <= LANE_ACTIVE;
          if (request_kind_q[lane] == OP_RESTART) begin
            mark_valid_q[lane] <= 1'b0;
          end
        end

        // New flow
        if (r1_go && do_bind && (target_lane == 2'(lane))) begin
          lane_state_q[lane]         <= LANE_BOUND;
          lane_flow_q[lane]          <= r1_flow_q;
          op_busy_q[lane]            <= 1'b1;
          request_q[lane]            <= 1'b1;
          request_kind_q[lane]       <= OP_NEW;
          request_old_valid_q[lane]  <= lane_state_q[lane] == LANE_ACTIVE;
          request_old_flow_q[lane]   <= lane_flow_q[lane];
          request_old_stream_q[lane] <= stream_q[lane];
          request_new_start_q[lane]  <= r1_start_q;
          if (lane_state_q[lane] == LANE_ACTIVE) begin
            out_valid_q[lane]   <= 1'b1;
            out_flow_q[lane]    <= lane_flow_q[lane];
            out_open_q[lane]    <= stream_q[lane] == STREAM_OPEN;
            out_written_q[lane] <= 1'b0;
            out_reports_q[lane] <= lane_reports_left[lane];
          end
        end

        // Stream start of the resident flow
        if (r1_go && do_mark && (target_lane == 2'(lane))) begin
          mark_valid_q[lane] <= 1'b1;
          mark_slot_q[lane]  <= write_slot_q[lane];
        end
        if (restart_ready[lane]) begin
          lane_state_q[lane]         <= LANE_BOUND;
          op_busy_q[lane]            <= 1'b1;
          request_q[lane]            <= 1'b1;
          request_kind_q[lane]       <= OP_RESTART;
          request_old_valid_q[lane]  <= 1'b0;
          request_new_start_q[lane]  <= 1'b1;
        end

        // Eviction for power-down
        if (evict_ready[lane]) begin
          lane_state_q[lane]         <= LANE_EMPTY;
          op_busy_q[lane]            <= 1'b1;
          request_q[lane]            <= 1'b1;
          request_kind_q[lane]       <= OP_EVICT;
          request_old_valid_q[lane]  <= 1'b1;
          request_old_flow_q[lane]   <= lane_flow_q[lane];
          request_old_stream_q[lane] <= stream_q[lane];
          request_new_start_q[lane]  <= 1'b0;
          out_valid_q[lane]          <= 1'b1;
          out_flow_q[lane]           <= lane_flow_q[lane];
          out_open_q[lane]           <= stream_q[lane] == STREAM_OPEN;
          out_written_q[lane]        <= 1'b0;
          out_reports_q[lane]        <= lane_reports_left[lane];
        end

        // The flow that left the lane may take a lane again once its record
        // is written, the pager has taken the operation that evicts it, and
        // the reports it left in the merger have gone. The pager runs one
        // operation at a time, so every later read or eviction of the flow
        // finds that eviction started, and waits for it; and every later
        // report of the flow follows those already queued.
        if (write_taken && ((write_result && (result_lane == 2'(lane))) || write_open[lane])) begin
          out_written_q[lane] <= 1'b1;
        end
        if (lane_report_taken[lane] && (out_reports_q[lane] != '0)) begin
          out_reports_q[lane] <= out_reports_q[lane] - 3'd1;
        end
        // An entry whose eviction request the loss cancelled stays for the
        // loss sequence, which reports its flow as lost
        if (out_valid_q[lane] && out_written_q[lane] && !request_q[lane]
            && (out_reports_q[lane] == '0) && !(loss_busy_q && lost_request_q[lane])) begin
          out_valid_q[lane] <= 1'b0;
        end
      end

      // The loss sequence closes the out entries after its last step, which
      // compares the pager's flow with them
      if (rst_n && loss_busy_q && loss_slot_done && (loss_step_q == 4'd9)) begin
        out_valid_q[lane] <= 1'b0;
      end
    end

    // Credits and settling
    always_ff @(posedge clk) begin
      if (!rst_n || !seq_lanes_on || loss_q) begin
        credit_q[lane] <= FULL_CREDIT;
        settle_q[lane] <= '0;
      end else begin
        credit_q[lane] <= credit_q[lane] + 3'(credit_in_q[lane])
                          - 3'(read_go && (read_lane == 2'(lane)));
        if ((read_go && (read_lane == 2'(lane))) || lane_touch[lane]
            || op_lane_ready[lane] || request_q[lane]) begin
          settle_q[lane] <= '0;
        end else if (settle_q[lane] != 4'hF) begin
          settle_q[lane] <= settle_q[lane] + 4'd1;
        end
      end
    end

    // Ring pointers
    assign reserved_down[lane] = reserved_q[lane] - 7'(read_go && (read_lane == 2'(lane)));
    assign reserved_up[lane]   = reserved_q[lane] + 7'(!(read_go && (read_lane == 2'(lane))));

    always_ff @(posedge clk) begin
      if (!rst_n || loss_q) begin
        write_slot_q[lane] <= '0;
        read_slot_q[lane]  <= '0;
        reserved_q[lane]   <= '0;
        written_q[lane]    <= '0;
      end else begin
        if (r2_load && (target_lane == 2'(lane))) begin
          write_slot_q[lane] <= write_slot_q[lane] + 6'd1;
        end
        if (read_go && (read_lane == 2'(lane))) begin
          read_slot_q[lane] <= read_slot_q[lane] + 6'd1;
        end
        // The append is known late, so it only picks one of two sums
        reserved_q[lane] <= (r2_load && (target_lane == 2'(lane))) ? reserved_up[lane]
                                                                     : reserved_down[lane];
        written_q[lane]  <= written_q[lane] + 7'(r2_valid_q && (r2_lane_q == 2'(lane)))
                            - 7'(read_go && (read_lane == 2'(lane)));
      end
    end

    assign lane_quiet[lane] = (lane_state_q[lane] == LANE_EMPTY) || drained[lane];
    assign lane_busy[lane]  = (lane_state_q[lane] != LANE_EMPTY)
                             && ((reserved_q[lane] != '0) || (credit_q[lane] != FULL_CREDIT)
                                 || !idle_q[lane] || op_busy_q[lane]);
  end

  // -------------------------------------------------------------------------
  // Record writes
  // -------------------------------------------------------------------------
  // The loss sequence writes first, then pager results, then the records of
  // open flows that left a lane. An out entry stays until its record is
  // written, and a header of its flow waits until then.
  always_comb begin
    open_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (out_valid_q[lane] && out_open_q[lane] && !out_written_q[lane]) begin
        open_lane = 2'(lane);
      end
    end
  end

  assign open_any     = (out_valid_q & out_open_q & ~out_written_q) != '0;
  assign write_loss   = loss_busy_q && loss_slot_valid && (report_valid_q == 1'b0 || !loss_slot_lost);
  assign write_result = !loss_busy_q && !loss_q && result_valid;

  always_comb begin
    write_open = '0;
    if (!loss_busy_q && !loss_q && !result_valid && open_any) begin
      write_open[open_lane] = 1'b1;
    end
  end

  always_comb begin
    record_write_valid = 1'b0;
    record_write_flow  = '0;
    record_write_data  = '0;
    if (write_loss) begin
      record_write_valid = 1'b1;
      record_write_flow  = loss_slot_flow;
      record_write_data  = loss_slot_lost ? {40'd0, STREAM_FAILED} : {40'd0, STREAM_OPEN};
    end else if (write_result) begin
      record_write_valid = 1'b1;
      record_write_flow  = result_flow;
      record_write_data  = {result_length, result_stream};
    end else if (open_any && (write_open != '0)) begin
      record_write_valid = 1'b1;
      record_write_flow  = out_flow_q[open_lane];
      record_write_data  = {40'd0, STREAM_OPEN};
    end
  end

  assign write_taken  = record_write_valid && record_write_grant;
  assign result_taken = write_taken && write_result;

  // -------------------------------------------------------------------------
  // Power loss
  // -------------------------------------------------------------------------
  // Steps: 0 waits one cycle for the pager's report of an unfinished
  // eviction and for the lane reports already queued to leave, 1 to 4 are
  // the flows of the lanes, 5 to 8 the out entries, 9 the pager's flow.
  always_comb begin
    loss_slot_valid = 1'b0;
    loss_slot_lost  = 1'b1;
    loss_slot_flow  = pager_lost_flow_q;
    loss_slot_lane  = pager_lost_lane_q;
    pager_duplicate = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((lost_lane_valid_q[lane] && (lost_lane_flow_q[lane] == pager_lost_flow_q))
          || (out_valid_q[lane] && (out_flow_q[lane] == pager_lost_flow_q))) begin
        pager_duplicate = 1'b1;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (loss_step_q == 4'(1 + lane)) begin
        loss_slot_valid = lost_lane_valid_q[lane];
        loss_slot_flow  = lost_lane_flow_q[lane];
        loss_slot_lane  = 2'(lane);
      end
      // A flow whose eviction had not been taken by the pager is lost too
      if (loss_step_q == 4'(5 + lane)) begin
        loss_slot_lost  = !out_open_q[lane] || lost_request_q[lane]
                          || (pager_lost_valid_q && (pager_lost_flow_q == out_flow_q[lane]));
        loss_slot_valid = out_valid_q[lane] && (loss_slot_lost || !out_written_q[lane]);
        loss_slot_flow  = out_flow_q[lane];
        loss_slot_lane  = 2'(lane);
      end
    end
    if (loss_step_q == 4'd9) begin
      loss_slot_valid = pager_lost_valid_q && !pager_duplicate;
    end
  end

  // A slot is done when its record is written and its report is queued
  assign loss_slot_done = !loss_slot_valid || write_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_busy_q        <= 1'b0;
      loss_step_q        <= '0;
      loss_reported_q    <= 1'b0;
      lost_lane_valid_q  <= '0;
      lost_lane_flow_q   <= '0;
      lost_request_q     <= '0;
      pager_lost_valid_q <= 1'b0;
      pager_lost_lane_q  <= '0;
      pager_lost_flow_q  <= '0;
      evt_flow_lost_q    <= 1'b0;
    end else begin
      evt_flow_lost_q <= 1'b0;
      if (loss_q) begin
        loss_busy_q     <= 1'b1;
        loss_step_q     <= '0;
        loss_reported_q <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          lost_lane_valid_q[lane] <= lane_state_q[lane] != LANE_EMPTY;
          lost_lane_flow_q[lane]  <= lane_flow_q[lane];
          lost_request_q[lane]    <= request_q[lane] && request_old_valid_q[lane];
        end
      end else if (loss_busy_q) begin
        if (loss_step_q == 4'd0) begin
          pager_lost_valid_q <= evict_lost_valid;
          pager_lost_lane_q  <= evict_lost_lane;
          pager_lost_flow_q  <= evict_lost_flow;
          if (lane_reports_empty) begin
            loss_step_q <= 4'd1;
          end
        end else if (loss_slot_done) begin
          if (loss_slot_valid && loss_slot_lost) begin
            loss_reported_q <= 1'b1;
          end
          if (loss_step_q == 4'd9) begin
            loss_busy_q     <= 1'b0;
            evt_flow_lost_q <= loss_reported_q || (loss_slot_valid && loss_slot_lost);
          end else begin
            loss_step_q <= loss_step_q + 4'd1;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reports
  // -------------------------------------------------------------------------
  assign report_push = (r1_go && do_drop) || (write_loss && write_taken && loss_slot_lost);
  assign report_word = do_drop && r1_go
                       ? {REPORT_ERROR, r1_flow_q, 2'b00, ERROR_AFTER_END, stream_length}
                       : {REPORT_LOST, loss_slot_flow, loss_slot_lane, 8'd0, 40'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid_q <= 1'b0;
      report_data_q  <= '0;
    end else if (report_push) begin
      report_valid_q <= 1'b1;
      report_data_q  <= report_word;
    end else if (report_ready) begin
      report_valid_q <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q       <= 1'b0;
      rules_drained_q <= 1'b0;
      wake_q          <= 1'b0;
    end else begin
      drained_q       <= seq_power_down_req && (lane_state_q == '0) && (op_busy_q == '0)
                         && (request_q == '0) && (out_valid_q == '0) && pager_idle
                         && lane_reports_empty && !loss_busy_q && !loss_q;
      rules_drained_q <= rule_hold && !in_packet_q && !tready_q && !r0_valid_q && !skid_valid_q
                         && !r1_valid_q && !r2_valid_q && !fetch_valid_q
                         && (reserved_q == '0) && (op_busy_q == '0) && (request_q == '0)
                         && (out_valid_q == '0) && !loss_busy_q && !loss_q && (lane_quiet == '1);
      // A packet held at the port for a rule load asks for the lanes too,
      // because the load itself waits for them
      wake_q          <= !seq_lanes_on && (r0_valid_q || skid_valid_q || r1_valid_q
                                           || (lane_state_q != '0)
                                           || (s_axis_tvalid && rule_hold && ctl_enable));
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  // The stream's ready falls with the reset itself, without a clock edge
  assign s_axis_tready    = tready_q && rst_n;
  assign cin_valid        = cin_valid_q;
  assign cin_data         = cin_data_q;
  assign cin_bytes        = cin_bytes_q;
  assign cin_last         = cin_last_q;

  assign op_request       = request_q;
  assign op_kind          = request_kind_q;
  assign op_old_valid     = request_old_valid_q;
  assign op_old_flow      = request_old_flow_q;
  assign op_old_stream    = request_old_stream_q;
  assign op_new_flow      = lane_flow_q;
  assign op_new_start     = request_new_start_q;
  assign queue_valid      = queue_valid_q;
  assign queue_flow       = queue_flow_q;
  assign rules_drained    = rules_drained_q;

  assign report_valid     = report_valid_q;
  assign report_data      = report_data_q;
  assign park_read_data   = park_data;

  assign sts_lane_busy    = lane_busy;
  assign evt_flow_lost    = evt_flow_lost_q;
  assign dp_lanes_drained = drained_q;
  assign dp_activity      = accepted_q || (lane_busy != '0);
  assign dp_wake_req      = wake_q;

endmodule
