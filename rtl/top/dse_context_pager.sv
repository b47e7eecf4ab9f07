// ---------------------------------------------------------------------------
// dse_context_pager.sv  AXI4 master moving pages and rule images
// ---------------------------------------------------------------------------
module dse_context_pager
  import dse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // System memory
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [1:0]        m_axi_bresp,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,

  // Page links
  output logic [3:0]        page_cmd_valid,
  output logic [1:0]        page_cmd_op,
  output logic [10:0]       page_cmd_flow,
  output logic              page_cmd_evict,
  output logic [3:0]        page_wr_valid,
  output logic [10:0]       page_wr_index,
  output logic [255:0]      page_wr_data,
  output logic [3:0]        page_rd_valid,
  output logic [10:0]       page_rd_index,
  input  logic [3:0]        page_rd_data_valid,
  input  logic [3:0][255:0] page_rd_data,
  output logic [7:0]        cfg_rule_gen,
  input  logic [3:0]        status_rules_valid,

  // Dispatcher
  input  logic [3:0]        op_request,
  input  logic [3:0][1:0]   op_kind,
  input  logic [3:0]        op_old_valid,
  input  logic [3:0][10:0]  op_old_flow,
  input  logic [3:0][1:0]   op_old_stream,
  input  logic [3:0][10:0]  op_new_flow,
  input  logic [3:0]        op_new_start,
  output logic [3:0]        op_accept,
  output logic [3:0]        op_lane_ready,
  output logic [3:0]        op_done,
  output logic [3:0]        lane_touch,
  output logic              result_valid,
  output logic [1:0]        result_lane,
  output logic [10:0]       result_flow,
  output logic [1:0]        result_stream,
  output logic [39:0]       result_length,
  input  logic              result_taken,
  output logic              evict_lost_valid,
  output logic [1:0]        evict_lost_lane,
  output logic [10:0]       evict_lost_flow,
  input  logic              queue_valid,
  input  logic [10:0]       queue_flow,
  output logic              rule_hold,
  input  logic              rules_drained,
  output logic              pager_idle,
  input  logic              records_ready,

  // Stale states in the flow records
  output logic              stale_walk_start,
  input  logic              stale_walk_busy,
  output logic              stale_read_valid,
  output logic [10:0]       stale_read_flow,
  input  logic              stale_read_grant,
  input  logic              stale_read_data,

  // Registers and sequencer
  input  logic [27:0]       ctl_page_base,
  input  logic [27:0]       ctl_rule_base,
  input  logic              cmd_rule_load,
  input  logic              seq_rule_load,
  input  logic              seq_lanes_on,
  input  logic              seq_power_down_req,
  input  logic              seq_power_lost,
  output logic              sts_rule_busy,
  output logic              sts_rules_valid,
  output logic [7:0]        sts_rule_gen,
  output logic              evt_rule_done,
  output logic              evt_axi_error,

  // Memory test of staging buffer 1
  input  logic              stage_test_select,
  input  logic              stage_test_enable,
  input  logic              stage_test_write,
  input  logic [7:0]        stage_test_address,
  input  logic [255:0]      stage_test_write_data,
  output logic [255:0]      stage_read_data
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int LANES = 4;

  localparam logic [10:0] PAGE_END      = 11'(PAGE_BEATS);
  localparam logic [10:0] RULE_END      = 11'(RULE_BEATS);
  localparam logic [10:0] LAST_BEAT     = 11'(PAGE_BEATS - 1);
  localparam logic [3:0]  PAGE_BURSTS   = 4'd9;

  // Staging buffer 1 holds up to 240 prefetched beats in rows 0 to 239 and
  // evicted beats in the ring of 16 rows from 240 while W stalls.
  localparam logic [10:0] PREFETCH_END  = 11'd240;

  // Evicted beats requested but not yet in the W register; the spill ring
  // and the holding register take all of them when W stalls.
  localparam logic [10:0] EVICT_WINDOW  = 11'd16;

  // Operation kinds, as sent by the dispatcher
  localparam logic [1:0]  OP_NEW        = 2'd0;
  localparam logic [1:0]  OP_RESTART    = 2'd1;
  localparam logic [1:0]  OP_EVICT      = 2'd2;

  // What happens to the old and the new flow of a lane
  localparam logic [1:0]  OLD_NONE      = 2'd0;
  localparam logic [1:0]  OLD_EVICT     = 2'd1;
  localparam logic [1:0]  OLD_RECLAIM   = 2'd2;
  localparam logic [1:0]  NEW_NONE      = 2'd0;
  localparam logic [1:0]  NEW_START     = 2'd1;
  localparam logic [1:0]  NEW_RESUME    = 2'd2;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Input registers
  logic                   loss_q;
  logic [LANES-1:0]       rules_valid_q;
  logic                   r_valid_q;
  logic [255:0]           r_data_q;
  logic                   r_error_q;
  logic                   b_valid_q;
  logic                   b_error_q;
  logic                   c_valid_q;
  logic [255:0]           c_data_q;
  logic [255:0]           c_kept;
  logic                   r_clk;
  logic                   c_clk;
  logic                   keep_clk;

  // Operation
  logic                   op_active_q;
  logic                   op_setup_q;
  logic [1:0]             op_lane_q;
  logic [1:0]             old_mode_q;
  logic [10:0]            old_flow_q;
  logic [1:0]             new_mode_q;
  logic [10:0]            new_flow_q;
  logic [14:0]            old_offset_q;
  logic [14:0]            new_offset_q;
  logic [27:0]            old_base_q;
  logic [27:0]            new_base_q;
  logic                   tracked_q;
  logic                   slot_q;
  logic                   cmd_sent_q;
  logic                   result_done_q;
  logic                   accept_go;
  logic [1:0]             accept_lane;
  logic [LANES-1:0]       accept_grant;
  logic [LANES-1:0]       accept_priority_q;
  logic [2*LANES-1:0]     accept_rotated;
  logic [LANES-1:0]       accept_request;
  logic                   op_complete;
  logic                   old_complete;
  logic                   new_complete;

  // Eviction
  logic [10:0]            evict_next_q;
  logic [10:0]            landed_q;
  logic                   state_done;
  logic [10:0]            staged_index;
  logic                   staged_permit;
  logic                   rd_go;
  logic                   rd_conflict;
  logic                   window_read_ok;
  logic [10:0]            in_flight;
  logic [10:0]            history_end_q;
  logic [31:0]            history_tail_q;
  logic [10:0]            landed_next;
  logic [31:0]            keep_q;

  // W path
  logic                   o_valid_q;
  logic [255:0]           o_data_q;
  logic                   o_strobe_q;
  logic                   o_last_q;
  logic                   o_burst_ready;
  logic                   burst_ready_q;
  logic [10:0]            w_loaded_next;
  logic                   o_load;
  logic                   k_valid_q;
  logic [255:0]           k_data_q;
  logic                   k_strobe_q;
  logic                   k_last_q;
  logic                   k_load;
  logic [1:0]             w_count_q;
  logic                   w_room;
  logic                   w_pop;
  logic                   w_pop_q;
  logic                   push;
  logic [1:0]             push_source;
  logic [255:0]           push_data;
  logic                   push_strobe;
  logic                   push_last;
  logic                   direct_ok;
  logic [3:0]             spill_write_q;
  logic [3:0]             spill_read_q;
  logic [4:0]             spill_used_q;
  logic                   spill_fetch_q;
  logic                   spill_write_go;
  logic                   spill_read_go;
  logic [10:0]            w_loaded_q;
  logic [10:0]            w_accepted_q;
  logic [10:0]            w_target_q;
  logic                   zero_fill_q;
  logic                   o_clk;
  logic                   k_clk;

  // AW
  logic                   aw_valid_q;
  logic [39:0]            aw_addr_q;
  logic [7:0]             aw_len_q;
  logic [3:0]             aw_count_q;
  logic                   aw_go;

  // Write response tracking: one slot for each eviction with writes due
  logic [1:0]             track_valid_q;
  logic [1:0]             track_open_q;
  logic [1:0][10:0]       track_flow_q;
  logic [1:0][3:0]        track_aw_q;
  logic [1:0][3:0]        track_b_q;
  logic                   track_old_q;
  logic [1:0]             track_due;
  logic [1:0]             track_done;
  logic                   b_slot;
  logic                   track_free_any;
  logic                   track_free_slot;
  logic                   old_in_track;
  logic                   new_in_track;
  logic                   queue_in_track;

  // Fill
  logic                   uses_prefetch_q;
  logic [7:0]             staged_total_q;
  logic [7:0]             staged_read_q;
  logic                   staged_done;
  logic                   stage_fetch_q;
  logic [10:0]            stage_fetch_index_q;
  logic                   stage_read_go;
  logic [10:0]            fill_next_q;
  logic [10:0]            fill_written_q;
  logic                   r_to_lane;
  logic                   r_to_stage;
  logic                   r_is_op;
  logic                   fill_ok;
  logic                   next_is_op;
  logic                   rready_q;
  logic                   bready_q;

  // Read accounting: R beats arrive as discards, then prefetch beats, then
  // beats of the operation or rule load, because AR is issued in that order.
  logic [10:0]            r_discard_q;
  logic [8:0]             r_stage_q;
  logic [10:0]            r_op_q;

  // AR
  logic                   ar_valid_q;
  logic [39:0]            ar_addr_q;
  logic [7:0]             ar_len_q;
  logic [10:0]            ar_next_q;
  logic                   ar_go;
  logic [1:0]             ar_job;
  logic [27:0]            ar_base;
  logic [10:0]            ar_from;
  logic [10:0]            ar_end;
  logic [7:0]             ar_beats;
  logic [1:0]             plan_job_q;
  logic [39:0]            plan_addr_q;
  logic [7:0]             plan_beats_q;
  logic                   plan_fresh_q;
  logic                   plan_still;

  // Prefetch
  logic                   prefetch_valid_q;
  logic                   prefetch_setup_q;
  logic [10:0]            prefetch_flow_q;
  logic [14:0]            prefetch_offset_q;
  logic [27:0]            prefetch_base_q;
  logic [10:0]            prefetch_asked_q;
  logic [7:0]             prefetch_landed_q;
  logic                   prefetch_start;
  logic                   prefetch_drop;
  logic                   accept_resume;
  logic                   accept_same;
  logic                   accept_staged;

  // Rule load
  logic                   rule_pending_q;
  logic                   rule_advance_q;
  logic                   rule_running_q;
  logic [10:0]            rule_ar_next_q;
  logic [7:0]             generation_q;
  logic                   rule_start;
  logic                   rule_done_q;
  logic                   stale_start_q;

  // Stale state of the new flow
  logic                   stale_read_q;
  logic                   stale_taken_q;
  logic                   new_stale_q;

  // Page link registers
  logic [LANES-1:0]       cmd_valid_q;
  logic [1:0]             cmd_op_q;
  logic [10:0]            cmd_flow_q;
  logic                   cmd_evict_q;
  logic [LANES-1:0]       wr_valid_q;
  logic [10:0]            wr_index_q;
  logic [255:0]           wr_data_q;
  logic [LANES-1:0]       rd_valid_q;
  logic [10:0]            rd_index_q;
  logic                   wr_go;
  logic                   wr_from_stage;
  logic [10:0]            wr_index;
  logic                   cmd_go;
  logic                   wr_restart;
  logic [255:0]           wr_source;
  logic [255:0]           wr_beat;
  logic                   wr_clk;

  // Staging buffer 1
  logic                   stage_enable;
  logic                   stage_write;
  logic [7:0]             stage_address;
  logic [255:0]           stage_write_data;
  logic [255:0]           stage_data;

  // Outputs to the dispatcher
  logic [LANES-1:0]       accept_q;
  logic [LANES-1:0]       ready_q;
  logic [LANES-1:0]       done_q;
  logic                   result_valid_q;
  logic [1:0]             result_lane_q;
  logic [10:0]            result_flow_q;
  logic [1:0]             result_stream_q;
  logic [39:0]            result_length_q;
  logic                   lost_valid_q;
  logic [1:0]             lost_lane_q;
  logic [10:0]            lost_flow_q;
  logic                   axi_error_q;
  logic                   loss_drain;

  // -------------------------------------------------------------------------
  // Page offset of a flow in 4 KB units: flow x 9
  // -------------------------------------------------------------------------
  function automatic logic [14:0] page_offset(input logic [10:0] flow);
    return {1'b0, flow, 3'd0} + {4'd0, flow};
  endfunction

  // Permission to write fill beat j into the lane: the old page's beat j
  // has been requested, and the old state beats have come back.
  function automatic logic fill_permit(input logic [10:0] index);
    if (!cmd_sent_q) begin
      return 1'b0;
    end else if (index < 11'(STATE_BEATS)) begin
      return state_done;
    end else begin
      return (old_mode_q != OLD_EVICT) || (evict_next_q > index) || (index >= PAGE_END);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_q        <= 1'b0;
      rules_valid_q <= '0;
      r_valid_q     <= 1'b0;
      r_error_q     <= 1'b0;
      b_valid_q     <= 1'b0;
      b_error_q     <= 1'b0;
      c_valid_q     <= 1'b0;
    end else begin
      loss_q        <= seq_power_lost;
      rules_valid_q <= status_rules_valid;
      r_valid_q     <= m_axi_rvalid && rready_q;
      r_error_q     <= m_axi_rvalid && rready_q && m_axi_rresp[1];
      b_valid_q     <= m_axi_bvalid && bready_q;
      b_error_q     <= m_axi_bvalid && bready_q && m_axi_bresp[1];
      c_valid_q     <= page_rd_data_valid[op_lane_q] && op_active_q && !loss_q;
    end
  end

  dse_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid && rready_q),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q <= m_axi_rdata;
  end

  dse_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (page_rd_data_valid[op_lane_q]),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_data_q <= page_rd_data[op_lane_q];
  end

  // -------------------------------------------------------------------------
  // Operation start
  // -------------------------------------------------------------------------
  // One operation runs at a time. The rule load goes first when it may
  // start; operations wait while a loss is being completed.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign accept_request[lane] = op_request[lane] && !accept_q[lane]
                                  && ((op_kind[lane] == OP_EVICT) || rules_valid_q[lane]);
  end

  assign accept_rotated = {accept_request, accept_request}
                          & ~({{LANES{1'b1}}, accept_priority_q} - 1'b1)
                          | {accept_request, {LANES{1'b0}}};

  always_comb begin
    accept_grant = '0;
    accept_lane  = '0;
    for (int index = 2 * LANES - 1; index >= 0; index--) begin
      if (accept_rotated[index]) begin
        accept_grant              = '0;
        accept_grant[index % LANES] = 1'b1;
        accept_lane               = 2'(index % LANES);
      end
    end
  end

  assign accept_go = !op_active_q && !rule_running_q && !rule_start && !loss_drain && !loss_q
                     && records_ready && !stale_walk_busy && seq_lanes_on && (accept_request != '0);

  // A resumed flow takes its prefetched beats. A new stream of the
  // prefetched flow, or a resume of another flow, drops them.
  assign accept_resume  = (op_kind[accept_lane] == OP_NEW) && !op_new_start[accept_lane];
  assign accept_same    = prefetch_valid_q && (op_new_flow[accept_lane] == prefetch_flow_q);
  assign accept_staged  = accept_go && accept_resume && accept_same;
  assign prefetch_drop  = accept_go && prefetch_valid_q && (op_kind[accept_lane] == OP_NEW)
                          && !(accept_resume && accept_same);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_active_q       <= 1'b0;
      op_setup_q        <= 1'b0;
      op_lane_q         <= '0;
      old_mode_q        <= OLD_NONE;
      old_flow_q        <= '0;
      new_mode_q        <= NEW_NONE;
      new_flow_q        <= '0;
      uses_prefetch_q   <= 1'b0;
      staged_total_q    <= '0;
      accept_priority_q <= LANES'(1);
    end else if (loss_q) begin
      op_active_q <= 1'b0;
      op_setup_q  <= 1'b0;
    end else if (accept_go) begin
      op_active_q       <= 1'b1;
      op_setup_q        <= 1'b1;
      op_lane_q         <= accept_lane;
      old_flow_q        <= op_old_flow[accept_lane];
      new_flow_q        <= op_new_flow[accept_lane];
      accept_priority_q <= {accept_grant[LANES-2:0], accept_grant[LANES-1]};

      if (!op_old_valid[accept_lane]) begin
        old_mode_q <= OLD_NONE;
      end else if (op_old_stream[accept_lane] == STREAM_OPEN) begin
        old_mode_q <= OLD_EVICT;
      end else begin
        old_mode_q <= OLD_RECLAIM;
      end

      if (op_kind[accept_lane] == OP_EVICT) begin
        new_mode_q <= NEW_NONE;
      end else if ((op_kind[accept_lane] == OP_RESTART) || op_new_start[accept_lane]) begin
        new_mode_q <= NEW_START;
      end else begin
        new_mode_q <= NEW_RESUME;
      end

      uses_prefetch_q <= accept_staged;
      staged_total_q  <= prefetch_asked_q[7:0];
    end else begin
      op_setup_q <= 1'b0;
      if (op_complete) begin
        op_active_q <= 1'b0;
      end
    end
  end

  // A resumed flow's record tells whether its saved state is stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_read_q  <= 1'b0;
      stale_taken_q <= 1'b0;
      new_stale_q   <= 1'b0;
    end else begin
      stale_taken_q <= stale_read_grant;
      if (accept_go) begin
        stale_read_q <= accept_resume;
        new_stale_q  <= 1'b0;
      end else if (stale_read_grant) begin
        stale_read_q <= 1'b0;
      end
      if (stale_taken_q) begin
        new_stale_q <= stale_read_data;
      end
    end
  end

  // Page addresses: the offsets at the start, the sums a cycle later
  always_ff @(posedge clk) begin
    if (accept_go) begin
      old_offset_q <= page_offset(op_old_flow[accept_lane]);
      new_offset_q <= page_offset(op_new_flow[accept_lane]);
    end
    if (op_setup_q) begin
      old_base_q <= ctl_page_base + {13'd0, old_offset_q};
      new_base_q <= ctl_page_base + {13'd0, new_offset_q};
    end
  end

  // -------------------------------------------------------------------------
  // Write response tracking
  // -------------------------------------------------------------------------
  // A page is read, and evicted again, only after every write response of
  // its last eviction has returned.
  for (genvar slot = 0; slot < 2; slot++) begin : g_track_due
    assign track_due[slot] = track_valid_q[slot] && (track_b_q[slot] != track_aw_q[slot]);
  end

  // Slots that free in this cycle
  for (genvar slot = 0; slot < 2; slot++) begin : g_track_done
    assign track_done[slot] = track_valid_q[slot] && !track_open_q[slot]
                              && (track_b_q[slot] + 4'(b_valid_q && (b_slot == 1'(slot))) == track_aw_q[slot]);
  end

  // Responses return in AW order, so they belong to the older slot first
  assign b_slot          = track_due[track_old_q] ? track_old_q : !track_old_q;
  assign track_free_any  = !track_valid_q[0] || !track_valid_q[1];
  assign track_free_slot = track_valid_q[0];

  assign old_in_track   = (track_valid_q[0] && (track_flow_q[0] == old_flow_q))
                          || (track_valid_q[1] && (track_flow_q[1] == old_flow_q));
  assign new_in_track   = (track_valid_q[0] && (track_flow_q[0] == new_flow_q))
                          || (track_valid_q[1] && (track_flow_q[1] == new_flow_q));
  assign queue_in_track = (track_valid_q[0] && (track_flow_q[0] == queue_flow))
                          || (track_valid_q[1] && (track_flow_q[1] == queue_flow));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_q <= '0;
      track_open_q  <= '0;
      track_flow_q  <= '0;
      track_aw_q    <= '0;
      track_b_q     <= '0;
      track_old_q   <= 1'b0;
      tracked_q     <= 1'b0;
      slot_q        <= 1'b0;
    end else begin
      // Allocate for the old flow of an eviction
      if (op_active_q && !op_setup_q && (old_mode_q == OLD_EVICT) && !tracked_q && !loss_q
          && track_free_any && !old_in_track) begin
        tracked_q                      <= 1'b1;
        slot_q                         <= track_free_slot;
        track_valid_q[track_free_slot] <= 1'b1;
        track_open_q[track_free_slot]  <= 1'b1;
        track_flow_q[track_free_slot]  <= old_flow_q;
        track_aw_q[track_free_slot]    <= '0;
        track_b_q[track_free_slot]     <= '0;
        // The other slot may free in this cycle, leaving this one the oldest
        if (!track_valid_q[!track_free_slot] || track_done[!track_free_slot]) begin
          track_old_q <= track_free_slot;
        end
      end
      if (accept_go) begin
        tracked_q <= 1'b0;
      end

      if (aw_go) begin
        track_aw_q[slot_q] <= track_aw_q[slot_q] + 4'd1;
      end
      if (b_valid_q) begin
        track_b_q[b_slot] <= track_b_q[b_slot] + 4'd1;
      end
      if ((op_complete || loss_q) && op_active_q && tracked_q) begin
        track_open_q[slot_q] <= 1'b0;
      end

      // Free a closed slot whose responses have all returned
      for (int slot = 0; slot < 2; slot++) begin
        if (track_done[slot]) begin
          track_valid_q[slot] <= 1'b0;
          if (track_valid_q[1-slot]) begin
            track_old_q <= 1'(1 - slot);
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Page reads from the lane
  // -------------------------------------------------------------------------
  // State beats land first; a new flow's command goes out only after them.
  assign state_done = (old_mode_q == OLD_NONE)
                      || ((old_mode_q == OLD_RECLAIM) && (landed_q != '0))
                      || ((old_mode_q == OLD_EVICT) && (landed_q >= 11'(STATE_BEATS)));

  assign in_flight = evict_next_q - w_loaded_q;

  // Never a read and a window write of the same macro pair in one cycle
  assign rd_conflict = wr_go && (wr_index[1:0] == evict_next_q[1:0]);

  // A lane that takes a new stream counts the window reads of its outgoing
  // flow from the stream's page command on, and holds the new stream's
  // window writes behind them. The window is therefore read only once that
  // command has gone out, however long the command waits.
  assign window_read_ok = (evict_next_q < 11'(STATE_BEATS)) || cmd_sent_q
                          || (new_mode_q != NEW_START);

  always_comb begin
    rd_go = 1'b0;
    if (op_active_q && !op_setup_q && !loss_q) begin
      if (old_mode_q == OLD_RECLAIM) begin
        rd_go = evict_next_q == '0;
      end else if (old_mode_q == OLD_EVICT) begin
        rd_go = tracked_q && (evict_next_q < PAGE_END) && (spill_used_q == '0) && !spill_fetch_q
                && (in_flight < EVICT_WINDOW) && (r_stage_q == '0) && !rd_conflict
                && window_read_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || accept_go) begin
      evict_next_q <= '0;
      landed_q     <= '0;
    end else begin
      evict_next_q <= evict_next_q + 11'(rd_go);
      landed_q     <= landed_q + 11'(c_valid_q);
    end
  end

  // Window bytes at or past the history in state beat 0 were never written
  // by the stream and may hold another flow's bytes, so they go out as zeros
  assign landed_next = landed_q + 11'(c_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_end_q <= 11'(STATE_BEATS);
    end else if (c_valid_q && (landed_q == '0)) begin
      history_end_q <= 11'(STATE_BEATS) + c_data_q[99:89];
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid_q && (landed_q == '0)) begin
      for (int lane_byte = 0; lane_byte < 32; lane_byte++) begin
        history_tail_q[lane_byte] <= 5'(lane_byte) < c_data_q[88:84];
      end
    end
  end

  dse_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (op_active_q),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    for (int lane_byte = 0; lane_byte < 32; lane_byte++) begin
      keep_q[lane_byte] <= (landed_next < history_end_q)
                           || ((landed_next == history_end_q) && history_tail_q[lane_byte]);
    end
  end

  for (genvar lane_byte = 0; lane_byte < 32; lane_byte++) begin : g_keep
    assign c_kept[8*lane_byte +: 8] = keep_q[lane_byte] ? c_data_q[8*lane_byte +: 8] : 8'd0;
  end

  // State beat 0 of a closed stream gives its status and final length
  always_ff @(posedge clk) begin
    if (!rst_n || loss_q) begin
      result_valid_q <= 1'b0;
      result_done_q  <= 1'b0;
    end else begin
      if (accept_go) begin
        result_done_q <= 1'b0;
      end
      if (c_valid_q && (old_mode_q == OLD_RECLAIM) && (landed_q == '0)) begin
        result_valid_q  <= 1'b1;
        result_lane_q   <= op_lane_q;
        result_flow_q   <= old_flow_q;
        result_stream_q <= c_data_q[12:11];
        result_length_q <= c_data_q[52:13];
      end else if (result_taken) begin
        result_valid_q <= 1'b0;
        result_done_q  <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Evicted beats to W
  // -------------------------------------------------------------------------
  // W is a queue of two registers: O drives the port and K holds the next
  // beat. A beat enters it only while it has room, decided from registers,
  // so WREADY reaches nothing but the two registers and the acceptance
  // count. A landed beat that finds the queue full, or older beats still in
  // the spill ring, goes to the ring; no page read is issued until the ring
  // is empty again.
  assign w_pop         = o_valid_q && m_axi_wready;
  assign w_room        = w_count_q != 2'd2;
  assign o_burst_ready = burst_ready_q;
  assign direct_ok     = (spill_used_q == '0) && !spill_fetch_q && w_room && o_burst_ready;

  assign spill_write_go = op_active_q && (old_mode_q == OLD_EVICT) && c_valid_q && !direct_ok;
  assign spill_read_go  = op_active_q && (spill_used_q != '0) && !c_valid_q && !spill_fetch_q
                          && w_room && o_burst_ready;

  always_comb begin
    push        = 1'b0;
    push_source = 2'd0;
    if (zero_fill_q) begin
      push        = w_room && (w_loaded_q != w_target_q);
      push_source = 2'd3;
    end else if (op_active_q && (old_mode_q == OLD_EVICT)) begin
      if (spill_fetch_q) begin
        push        = 1'b1;
        push_source = 2'd2;
      end else if (c_valid_q && direct_ok) begin
        push        = 1'b1;
        push_source = 2'd0;
      end
    end
  end

  always_comb begin
    case (push_source)
      2'd0:    push_data = c_kept;
      2'd2:    push_data = stage_data;
      default: push_data = '0;
    endcase
  end

  assign push_strobe = push_source != 2'd3;
  assign push_last   = (w_loaded_q[6:0] == 7'h7F) || (w_loaded_q == LAST_BEAT);

  assign w_loaded_next = w_loaded_q + 11'd1;

  // O takes K, or the pushed beat, whenever it is empty or accepted
  assign o_load = (!o_valid_q || w_pop) && (k_valid_q || push) && !loss_q;
  assign k_load = push && ((o_valid_q && !w_pop) || k_valid_q) && !loss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid_q     <= 1'b0;
      o_strobe_q    <= 1'b0;
      o_last_q      <= 1'b0;
      k_valid_q     <= 1'b0;
      k_strobe_q    <= 1'b0;
      k_last_q      <= 1'b0;
      w_count_q     <= '0;
      w_pop_q       <= 1'b0;
      burst_ready_q <= 1'b0;
      spill_write_q <= '0;
      spill_read_q  <= '0;
      spill_used_q  <= '0;
      spill_fetch_q <= 1'b0;
      w_loaded_q    <= '0;
      w_accepted_q  <= '0;
      w_target_q    <= '0;
      zero_fill_q   <= 1'b0;
    end else begin
      w_pop_q      <= w_pop;
      w_accepted_q <= w_accepted_q + 11'(w_pop_q);

      // The burst of the beat after the next has its address too, since at
      // most one beat enters the queue in a cycle
      burst_ready_q <= aw_count_q > 4'(w_loaded_next[10:7]);

      if (loss_q) begin
        // Issued bursts are completed with empty strobes. The beat on W
        // stays until accepted; the one in K and those in the ring are
        // dropped, and the empty beats take their places in the bursts.
        o_valid_q     <= o_valid_q && !w_pop;
        k_valid_q     <= 1'b0;
        w_count_q     <= {1'b0, o_valid_q && !w_pop};
        w_loaded_q    <= w_loaded_q - 11'(k_valid_q);
        spill_read_q  <= spill_write_q;
        spill_used_q  <= '0;
        spill_fetch_q <= 1'b0;
        zero_fill_q   <= 1'b1;
        w_target_q    <= (aw_count_q == PAGE_BURSTS) ? PAGE_END : {aw_count_q, 7'd0};
      end else begin
        if (o_load) begin
          o_valid_q  <= 1'b1;
          o_strobe_q <= k_valid_q ? k_strobe_q : push_strobe;
          o_last_q   <= k_valid_q ? k_last_q : push_last;
        end else if (w_pop) begin
          o_valid_q <= 1'b0;
        end

        if (k_load) begin
          k_valid_q  <= 1'b1;
          k_strobe_q <= push_strobe;
          k_last_q   <= push_last;
        end else if (o_load) begin
          k_valid_q <= 1'b0;
        end

        w_count_q     <= w_count_q + 2'(push) - 2'(w_pop);
        w_loaded_q    <= w_loaded_q + 11'(push);
        spill_fetch_q <= spill_read_go;
        spill_write_q <= spill_write_q + 4'(spill_write_go);
        spill_read_q  <= spill_read_q + 4'(spill_read_go);
        spill_used_q  <= spill_used_q + 5'(spill_write_go) - 5'(spill_read_go);

        if (zero_fill_q && (w_count_q == '0) && (w_loaded_q == w_target_q)) begin
          zero_fill_q <= 1'b0;
        end

        if (accept_go) begin
          w_loaded_q   <= '0;
          w_accepted_q <= '0;
        end
      end
    end
  end

  dse_clock_gate u_o_gate (
    .clk         (clk),
    .enable      (o_load),
    .test_enable (scan_en),
    .gated_clk   (o_clk)
  );

  always_ff @(posedge o_clk) begin
    o_data_q <= k_valid_q ? k_data_q : push_data;
  end

  dse_clock_gate u_k_gate (
    .clk         (clk),
    .enable      (k_load),
    .test_enable (scan_en),
    .gated_clk   (k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_data_q <= push_data;
  end

  // -------------------------------------------------------------------------
  // AW
  // -------------------------------------------------------------------------
  // A burst is committed only into an empty register, so AWREADY reaches
  // nothing but the valid flag
  assign aw_go = !aw_valid_q && op_active_q && !op_setup_q && !loss_q
                 && (old_mode_q == OLD_EVICT) && tracked_q && (aw_count_q != PAGE_BURSTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_count_q <= '0;
    end else begin
      if (aw_go) begin
        aw_valid_q <= 1'b1;
        aw_addr_q  <= {old_base_q + {24'd0, aw_count_q}, 12'd0};
        aw_len_q   <= (aw_count_q == PAGE_BURSTS - 4'd1) ? 8'd7 : 8'd127;
        aw_count_q <= aw_count_q + 4'd1;
      end else if (m_axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      if (accept_go) begin
        aw_count_q <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fill from staging and R
  // -------------------------------------------------------------------------
  // Permission to write the next staged beat into the lane: the old page's
  // beat of that index has been requested, and the old state beats are back.
  assign staged_index = {3'd0, staged_read_q};

  always_comb begin
    if (!cmd_sent_q) begin
      staged_permit = 1'b0;
    end else if (staged_index < 11'(STATE_BEATS)) begin
      staged_permit = state_done;
    end else begin
      staged_permit = (old_mode_q != OLD_EVICT) || (evict_next_q > staged_index)
                      || (staged_index >= PAGE_END);
    end
  end

  assign staged_done = !uses_prefetch_q || (staged_read_q == staged_total_q);
  assign next_is_op  = (r_discard_q == '0) && (r_stage_q == '0) && (r_op_q != '0);

  // Staged beats go first. R is ready only when the beats that can arrive
  // next may go straight into the lane, or cannot be beats of the operation:
  // none of its bursts is out yet, or other beats come before them.
  assign stage_read_go = op_active_q && !op_setup_q && !loss_q && (new_mode_q == NEW_RESUME)
                         && uses_prefetch_q && !staged_done && (r_stage_q == '0)
                         && staged_permit && !spill_write_go
                         && !spill_read_go && !(rready_q && next_is_op);

  // Beats up to two past the next one to leave R can arrive before this
  // decision takes effect, so all three must be free to enter the lane.
  assign fill_ok = staged_done && cmd_sent_q && state_done
                   && ((old_mode_q != OLD_EVICT) || (evict_next_q == PAGE_END)
                       || (evict_next_q > fill_next_q + 11'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      bready_q <= records_ready;
      rready_q <= records_ready && (loss_q || zero_fill_q || !op_active_q
                                    || (new_mode_q != NEW_RESUME) || (r_op_q == '0) || fill_ok
                                    || (({2'd0, r_stage_q} + r_discard_q) > 11'd2));
    end
  end

  assign r_is_op    = r_valid_q && (r_discard_q == '0) && (r_stage_q == '0);
  assign r_to_stage = r_valid_q && (r_discard_q == '0) && (r_stage_q != '0);
  assign r_to_lane  = r_is_op && (rule_running_q || (op_active_q && (new_mode_q == NEW_RESUME)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_read_q       <= '0;
      stage_fetch_q       <= 1'b0;
      stage_fetch_index_q <= '0;
      fill_next_q         <= '0;
      fill_written_q      <= '0;
    end else begin
      stage_fetch_q       <= stage_read_go;
      stage_fetch_index_q <= {3'd0, staged_read_q};
      if (stage_read_go) begin
        staged_read_q <= staged_read_q + 8'd1;
      end
      if (r_to_lane && !rule_running_q) begin
        fill_next_q <= fill_next_q + 11'd1;
      end
      if (wr_go) begin
        fill_written_q <= fill_written_q + 11'd1;
      end
      if (accept_go) begin
        staged_read_q  <= '0;
        fill_written_q <= '0;
        fill_next_q    <= accept_staged ? prefetch_asked_q : '0;
      end
      if (rule_start) begin
        fill_written_q <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Page commands and page writes
  // -------------------------------------------------------------------------
  // A new stream of a flow starts only once the flow's last eviction has all
  // its write responses, as a read of its page would
  assign cmd_go = op_active_q && !op_setup_q && !loss_q && !cmd_sent_q && state_done
                  && !stale_read_q && !stale_taken_q
                  && (new_mode_q != NEW_NONE) && !((new_mode_q == NEW_START) && new_in_track);

  assign wr_from_stage = stage_fetch_q && !loss_q;
  assign wr_go         = (r_to_lane && !loss_q) || wr_from_stage;
  assign wr_index      = wr_from_stage ? stage_fetch_index_q
                       : (rule_running_q ? fill_written_q : fill_next_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_sent_q  <= 1'b0;
      cmd_valid_q <= '0;
      cmd_op_q    <= '0;
      cmd_flow_q  <= '0;
      cmd_evict_q <= 1'b0;
      wr_valid_q  <= '0;
      wr_index_q  <= '0;
      rd_valid_q  <= '0;
      rd_index_q  <= '0;
    end else begin
      cmd_valid_q <= '0;
      wr_valid_q  <= '0;
      rd_valid_q  <= '0;

      if (accept_go || rule_start) begin
        cmd_sent_q <= 1'b0;
      end

      if (rule_start) begin
        cmd_valid_q <= '1;
        cmd_op_q    <= PAGE_RULES;
        cmd_evict_q <= 1'b0;
      end else if (cmd_go) begin
        cmd_sent_q             <= 1'b1;
        cmd_valid_q[op_lane_q] <= 1'b1;
        cmd_op_q               <= (new_mode_q == NEW_RESUME) ? PAGE_RESUME : PAGE_START;
        cmd_flow_q             <= new_flow_q;
        cmd_evict_q            <= old_mode_q == OLD_EVICT;
      end

      if (wr_go) begin
        wr_valid_q <= rule_running_q ? '1 : LANES'(1) << op_lane_q;
        wr_index_q <= wr_index;
      end

      if (rd_go) begin
        rd_valid_q[op_lane_q] <= 1'b1;
        rd_index_q            <= evict_next_q;
      end
    end
  end

  dse_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_go),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  // A flow whose saved state is stale restarts its automaton at state 0
  assign wr_source  = wr_from_stage ? stage_data : r_data_q;
  assign wr_restart = new_stale_q && !rule_running_q && (wr_index == '0);
  assign wr_beat    = {wr_source[255:61], wr_restart ? 8'd0 : wr_source[60:53], wr_source[52:0]};

  always_ff @(posedge wr_clk) begin
    wr_data_q <= wr_beat;
  end

  // -------------------------------------------------------------------------
  // Operation end
  // -------------------------------------------------------------------------
  assign old_complete = (old_mode_q == OLD_NONE)
                        || ((old_mode_q == OLD_RECLAIM) && result_done_q)
                        || ((old_mode_q == OLD_EVICT) && (w_accepted_q == PAGE_END));
  assign new_complete = (new_mode_q == NEW_NONE)
                        || (cmd_sent_q && ((new_mode_q == NEW_START) || (fill_written_q == PAGE_END)));
  assign op_complete  = op_active_q && !op_setup_q && old_complete && new_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || loss_q) begin
      accept_q <= '0;
      ready_q  <= '0;
      done_q   <= '0;
    end else begin
      accept_q <= accept_go ? accept_grant : '0;
      ready_q  <= cmd_go ? (LANES'(1) << op_lane_q) : '0;
      done_q   <= op_complete ? (LANES'(1) << op_lane_q) : '0;
    end
  end

  // Old flow whose eviction had not finished when the lanes lost power
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid_q <= 1'b0;
      lost_lane_q  <= '0;
      lost_flow_q  <= '0;
    end else if (loss_q) begin
      lost_valid_q <= op_active_q && (old_mode_q == OLD_EVICT)
                      && ((w_accepted_q + 11'(w_pop_q) + 11'(o_valid_q && o_strobe_q)) != PAGE_END);
      lost_lane_q  <= op_lane_q;
      lost_flow_q  <= old_flow_q;
    end
  end

  // -------------------------------------------------------------------------
  // Prefetch
  // -------------------------------------------------------------------------
  // While the pager is idle, the flow that waits for a lane has the first
  // beats of its page read into staging buffer 1.
  assign prefetch_start = !prefetch_valid_q && !op_active_q && (op_request == '0) && queue_valid
                          && !queue_in_track && !rule_pending_q && !rule_running_q && !loss_drain
                          && !loss_q && records_ready && (r_stage_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || loss_q) begin
      prefetch_valid_q  <= 1'b0;
      prefetch_setup_q  <= 1'b0;
      prefetch_asked_q  <= '0;
      prefetch_landed_q <= '0;
    end else begin
      prefetch_setup_q <= prefetch_start;
      if (prefetch_start) begin
        prefetch_valid_q  <= 1'b1;
        prefetch_flow_q   <= queue_flow;
        prefetch_asked_q  <= '0;
        prefetch_landed_q <= '0;
      end else if (accept_staged || prefetch_drop) begin
        prefetch_valid_q <= 1'b0;
      end
      if (prefetch_start) begin
        prefetch_offset_q <= page_offset(queue_flow);
      end
      if (prefetch_setup_q) begin
        prefetch_base_q <= ctl_page_base + {13'd0, prefetch_offset_q};
      end
      if (ar_go && (plan_job_q == 2'd2)) begin
        prefetch_asked_q <= prefetch_asked_q + {3'd0, plan_beats_q};
      end
      if (r_to_stage) begin
        prefetch_landed_q <= prefetch_landed_q + 8'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // AR
  // -------------------------------------------------------------------------
  // Jobs: 0 rule image, 1 fill of the operation, 2 prefetch. A burst ends at
  // a 4 KB boundary or at the end of the job.
  always_comb begin
    ar_job  = 2'd3;
    ar_base = new_base_q;
    ar_from = ar_next_q;
    ar_end  = PAGE_END;
    if (rule_running_q && (rule_ar_next_q < RULE_END)) begin
      ar_job  = 2'd0;
      ar_base = ctl_rule_base;
      ar_from = rule_ar_next_q;
      ar_end  = RULE_END;
    end else if (op_active_q && !op_setup_q && (new_mode_q == NEW_RESUME) && (ar_next_q < PAGE_END)
                 && !new_in_track && (r_stage_q == '0)) begin
      ar_job = 2'd1;
    end else if (prefetch_valid_q && !prefetch_setup_q && !op_active_q && (op_request == '0)
                 && !rule_pending_q && !rule_running_q && (r_op_q == '0)
                 && (prefetch_asked_q < PREFETCH_END)) begin
      ar_job  = 2'd2;
      ar_base = prefetch_base_q;
      ar_from = prefetch_asked_q;
      ar_end  = PREFETCH_END;
    end
  end

  always_comb begin
    if ((ar_end - ar_from) < (11'd128 - {4'd0, ar_from[6:0]})) begin
      ar_beats = 8'(ar_end - ar_from);
    end else begin
      ar_beats = 8'd128 - {1'b0, ar_from[6:0]};
    end
  end

  // The next burst is planned a cycle ahead, and committed only into an
  // empty register, so neither ARREADY nor the burst arithmetic lies in
  // front of the counters. A plan counts only if nothing that moves a job
  // happened in the cycle it was made.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_job_q   <= 2'd3;
      plan_fresh_q <= 1'b0;
    end else begin
      plan_job_q   <= ar_job;
      plan_fresh_q <= !(ar_go || accept_go || rule_start || prefetch_start || prefetch_setup_q
                        || op_setup_q || loss_q);
    end
  end

  always_ff @(posedge clk) begin
    plan_addr_q  <= {ar_base + {24'd0, ar_from[10:7]}, ar_from[6:0], 5'd0};
    plan_beats_q <= ar_beats;
  end

  always_comb begin
    case (plan_job_q)
      2'd0:    plan_still = rule_running_q;
      2'd1:    plan_still = op_active_q;
      2'd2:    plan_still = !op_active_q && (op_request == '0);
      default: plan_still = 1'b0;
    endcase
  end

  assign ar_go = !ar_valid_q && plan_fresh_q && plan_still && !loss_q && !loss_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_next_q  <= '0;
    end else begin
      if (ar_go) begin
        ar_valid_q <= 1'b1;
        ar_addr_q  <= plan_addr_q;
        ar_len_q   <= plan_beats_q - 8'd1;
      end else if (m_axi_arready) begin
        ar_valid_q <= 1'b0;
      end
      if (ar_go && (plan_job_q == 2'd1)) begin
        ar_next_q <= ar_next_q + {3'd0, plan_beats_q};
      end
      if (accept_go) begin
        ar_next_q <= accept_staged ? prefetch_asked_q : '0;
      end
    end
  end

  // Outstanding beats by kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_discard_q <= '0;
      r_stage_q   <= '0;
      r_op_q      <= '0;
    end else if (loss_q) begin
      r_discard_q <= r_discard_q + {2'd0, r_stage_q} + r_op_q - 11'(r_valid_q);
      r_stage_q   <= '0;
      r_op_q      <= '0;
    end else begin
      r_discard_q <= r_discard_q - 11'(r_valid_q && (r_discard_q != '0))
                     + (prefetch_drop ? {2'd0, r_stage_q} - 11'(r_to_stage) : 11'd0);
      r_stage_q   <= prefetch_drop ? '0
                   : r_stage_q - 9'(r_to_stage) + ((ar_go && (plan_job_q == 2'd2)) ? {1'b0, plan_beats_q} : 9'd0);
      r_op_q      <= r_op_q - 11'(r_is_op)
                     + ((ar_go && (plan_job_q != 2'd2)) ? {3'd0, plan_beats_q} : 11'd0);
    end
  end

  // -------------------------------------------------------------------------
  // Staging buffer 1
  // -------------------------------------------------------------------------
  // One access a cycle: prefetched beats landing, then the spill ring, then
  // staged fill reads. The first never meets the others, because reads of
  // the lane and of staged beats wait for every prefetched beat to land.
  always_comb begin
    stage_enable     = 1'b1;
    stage_write      = 1'b0;
    stage_address    = '0;
    stage_write_data = r_data_q;
    if (r_to_stage && !prefetch_drop) begin
      stage_write   = 1'b1;
      stage_address = prefetch_landed_q;
    end else if (spill_write_go) begin
      stage_write      = 1'b1;
      stage_address    = {4'hF, spill_write_q};
      stage_write_data = c_kept;
    end else if (spill_read_go) begin
      stage_address = {4'hF, spill_read_q};
    end else if (stage_read_go) begin
      stage_address = staged_read_q;
    end else begin
      stage_enable = 1'b0;
    end
  end

  dse_sram_256x256 u_stage (
    .clk             (clk),
    .enable          (stage_enable),
    .write           (stage_write),
    .address         (stage_address),
    .write_data      (stage_write_data),
    .read_data       (stage_data),
    .test_select     (stage_test_select),
    .test_enable     (stage_test_enable),
    .test_write      (stage_test_write),
    .test_address    (stage_test_address),
    .test_write_data (stage_test_write_data)
  );

  // -------------------------------------------------------------------------
  // Rule load
  // -------------------------------------------------------------------------
  // A software load waits until the lanes have finished all accepted input
  // and advances the generation; the load after power-up keeps it. A load
  // that wraps the generation ends only once the records' stale walk ends.
  // No load starts once the lanes begin to power down: the sequencer reads
  // the pager's idle flag a cycle late, so a load started then would go to
  // lanes that are being clamped. A load still waiting runs with the load
  // after the next power-up.
  assign rule_start = rule_pending_q && !rule_running_q && !op_active_q && !loss_drain && !loss_q
                      && records_ready && seq_lanes_on && !seq_power_down_req
                      && ((rules_valid_q == '0) || rules_drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_pending_q <= 1'b0;
      rule_advance_q <= 1'b0;
      rule_running_q <= 1'b0;
      rule_ar_next_q <= '0;
      generation_q   <= '0;
      rule_done_q    <= 1'b0;
      stale_start_q  <= 1'b0;
    end else begin
      rule_done_q   <= 1'b0;
      stale_start_q <= rule_start && rule_advance_q && (generation_q == 8'hFF);
      if (cmd_rule_load && !rule_running_q) begin
        rule_pending_q <= 1'b1;
        rule_advance_q <= 1'b1;
      end
      if (seq_rule_load) begin
        rule_pending_q <= 1'b1;
      end

      if (loss_q) begin
        rule_running_q <= 1'b0;
      end else if (rule_start) begin
        rule_pending_q <= 1'b0;
        rule_advance_q <= 1'b0;
        rule_running_q <= 1'b1;
        rule_ar_next_q <= '0;
        generation_q   <= generation_q + 8'(rule_advance_q);
      end else if (rule_running_q) begin
        if (ar_go && (plan_job_q == 2'd0)) begin
          rule_ar_next_q <= rule_ar_next_q + {3'd0, plan_beats_q};
        end
        if ((fill_written_q == RULE_END) && (rules_valid_q == '1) && !stale_walk_busy) begin
          rule_running_q <= 1'b0;
          rule_done_q    <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign loss_drain = zero_fill_q || (r_discard_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_q <= 1'b0;
    end else begin
      axi_error_q <= r_error_q || b_error_q;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  // Valid and ready fall with the reset itself, which asserts without the
  // clock, rather than at the next edge
  assign m_axi_awvalid    = aw_valid_q && rst_n;
  assign m_axi_awaddr     = aw_addr_q;
  assign m_axi_awlen      = aw_len_q;
  assign m_axi_wvalid     = o_valid_q && rst_n;
  assign m_axi_wdata      = o_data_q;
  assign m_axi_wstrb      = {32{o_strobe_q}};
  assign m_axi_wlast      = o_last_q;
  assign m_axi_bready     = bready_q && rst_n;
  assign m_axi_arvalid    = ar_valid_q && rst_n;
  assign m_axi_araddr     = ar_addr_q;
  assign m_axi_arlen      = ar_len_q;
  assign m_axi_rready     = rready_q && rst_n;

  assign page_cmd_valid   = cmd_valid_q;
  assign page_cmd_op      = cmd_op_q;
  assign page_cmd_flow    = cmd_flow_q;
  assign page_cmd_evict   = cmd_evict_q;
  assign page_wr_valid    = wr_valid_q;
  assign page_wr_index    = wr_index_q;
  assign page_wr_data     = wr_data_q;
  assign page_rd_valid    = rd_valid_q;
  assign page_rd_index    = rd_index_q;
  assign cfg_rule_gen     = generation_q;

  assign op_accept        = accept_q;
  assign op_lane_ready    = ready_q;
  assign op_done          = done_q;
  assign lane_touch       = cmd_valid_q | wr_valid_q;
  assign result_valid     = result_valid_q;
  assign result_lane      = result_lane_q;
  assign result_flow      = result_flow_q;
  assign result_stream    = result_stream_q;
  assign result_length    = result_length_q;
  assign evict_lost_valid = lost_valid_q;
  assign evict_lost_lane  = lost_lane_q;
  assign evict_lost_flow  = lost_flow_q;
  assign rule_hold        = rule_pending_q || rule_running_q;
  assign pager_idle       = !op_active_q && (track_valid_q == '0) && (r_discard_q == '0)
                            && (r_stage_q == '0) && (r_op_q == '0) && !zero_fill_q && (w_count_q == '0)
                            && !aw_valid_q && !ar_valid_q && !rule_running_q;

  assign sts_rule_busy    = rule_pending_q || rule_running_q;
  assign stale_walk_start = stale_start_q;
  assign stale_read_valid = stale_read_q;
  assign stale_read_flow  = new_flow_q;
  assign sts_rules_valid  = rules_valid_q == '1;
  assign sts_rule_gen     = generation_q;
  assign evt_rule_done    = rule_done_q;
  assign evt_axi_error    = axi_error_q;
  assign stage_read_data  = stage_data;

endmodule
