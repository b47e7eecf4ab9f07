// ---------------------------------------------------------------------------
// dse_data_path.sv  Dispatcher, flow records, pager and merger
// ---------------------------------------------------------------------------
module dse_data_path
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

  // Report stream
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tlast,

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

  // Lane links
  output logic [3:0]        cin_valid,
  output logic [255:0]      cin_data,
  output logic [5:0]        cin_bytes,
  output logic              cin_last,
  input  logic [3:0]        cin_credit,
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
  input  logic [3:0]        match_valid,
  input  logic [3:0][63:0]  match_data,
  output logic [3:0]        match_credit,
  output logic [7:0]        cfg_rule_gen,
  input  logic [3:0]        status_idle,
  input  logic [3:0]        status_rules_valid,
  input  logic [3:0][1:0]   status_stream,

  // Registers and sequencer
  input  logic              ctl_enable,
  input  logic [27:0]       ctl_page_base,
  input  logic [27:0]       ctl_rule_base,
  input  logic              cmd_rule_load,
  output logic              sts_ready,
  output logic              sts_rule_busy,
  output logic              sts_rules_valid,
  output logic [7:0]        sts_rule_gen,
  output logic [3:0]        sts_lane_busy,
  output logic              evt_rule_done,
  output logic              evt_flow_lost,
  output logic              evt_axi_error,
  input  logic              seq_lanes_on,
  input  logic              seq_power_down_req,
  output logic              dp_lanes_drained,
  input  logic              seq_power_lost,
  input  logic              seq_rule_load,
  output logic              dp_activity,
  output logic              dp_wake_req,

  // Memory test of the four macros
  input  logic              record_low_test_select,
  input  logic              record_low_test_enable,
  input  logic              record_low_test_write,
  input  logic [10:0]       record_low_test_address,
  input  logic [38:0]       record_low_test_write_data,
  output logic [38:0]       record_low_read_data,
  input  logic              record_high_test_select,
  input  logic              record_high_test_enable,
  input  logic              record_high_test_write,
  input  logic [10:0]       record_high_test_address,
  input  logic [38:0]       record_high_test_write_data,
  output logic [38:0]       record_high_read_data,
  input  logic              park_test_select,
  input  logic              park_test_enable,
  input  logic              park_test_write,
  input  logic [7:0]        park_test_address,
  input  logic [255:0]      park_test_write_data,
  output logic [255:0]      park_read_data,
  input  logic              stage_test_select,
  input  logic              stage_test_enable,
  input  logic              stage_test_write,
  input  logic [7:0]        stage_test_address,
  input  logic [255:0]      stage_test_write_data,
  output logic [255:0]      stage_read_data
);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Flow records
  logic              record_lookup_valid;
  logic [10:0]       record_lookup_flow;
  logic [41:0]       record_lookup_data;
  logic              record_write_valid;
  logic [10:0]       record_write_flow;
  logic [41:0]       record_write_data;
  logic              record_write_grant;
  logic              stale_walk_start;
  logic              stale_walk_busy;
  logic              stale_read_valid;
  logic [10:0]       stale_read_flow;
  logic              stale_read_grant;
  logic              stale_read_data;

  // Page operations
  logic [3:0]        op_request;
  logic [3:0][1:0]   op_kind;
  logic [3:0]        op_old_valid;
  logic [3:0][10:0]  op_old_flow;
  logic [3:0][1:0]   op_old_stream;
  logic [3:0][10:0]  op_new_flow;
  logic [3:0]        op_new_start;
  logic [3:0]        op_accept;
  logic [3:0]        op_lane_ready;
  logic [3:0]        op_done;
  logic [3:0]        lane_touch;
  logic              result_valid;
  logic [1:0]        result_lane;
  logic [10:0]       result_flow;
  logic [1:0]        result_stream;
  logic [39:0]       result_length;
  logic              result_taken;
  logic              evict_lost_valid;
  logic [1:0]        evict_lost_lane;
  logic [10:0]       evict_lost_flow;
  logic              queue_valid;
  logic [10:0]       queue_flow;
  logic              rule_hold;
  logic              rules_drained;
  logic              pager_idle;

  // Reports of the dispatcher
  logic              report_valid;
  logic [63:0]       report_data;
  logic              report_ready;
  logic              lane_reports_empty;
  logic [3:0][2:0]   lane_reports_left;
  logic [3:0]        lane_report_taken;

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------
  dse_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .cin_valid            (cin_valid),
    .cin_data             (cin_data),
    .cin_bytes            (cin_bytes),
    .cin_last             (cin_last),
    .cin_credit           (cin_credit),
    .status_idle          (status_idle),
    .status_rules_valid   (status_rules_valid),
    .status_stream        (status_stream),
    .record_lookup_valid  (record_lookup_valid),
    .record_lookup_flow   (record_lookup_flow),
    .record_lookup_data   (record_lookup_data),
    .record_write_valid   (record_write_valid),
    .record_write_flow    (record_write_flow),
    .record_write_data    (record_write_data),
    .record_write_grant   (record_write_grant),
    .records_ready        (sts_ready),
    .op_request           (op_request),
    .op_kind              (op_kind),
    .op_old_valid         (op_old_valid),
    .op_old_flow          (op_old_flow),
    .op_old_stream        (op_old_stream),
    .op_new_flow          (op_new_flow),
    .op_new_start         (op_new_start),
    .op_accept            (op_accept),
    .op_lane_ready        (op_lane_ready),
    .op_done              (op_done),
    .lane_touch           (lane_touch),
    .result_valid         (result_valid),
    .result_lane          (result_lane),
    .result_flow          (result_flow),
    .result_stream        (result_stream),
    .result_length        (result_length),
    .result_taken         (result_taken),
    .evict_lost_valid     (evict_lost_valid),
    .evict_lost_lane      (evict_lost_lane),
    .evict_lost_flow      (evict_lost_flow),
    .queue_valid          (queue_valid),
    .queue_flow           (queue_flow),
    .rule_hold            (rule_hold),
    .rules_drained        (rules_drained),
    .pager_idle           (pager_idle),
    .report_valid         (report_valid),
    .report_data          (report_data),
    .report_ready         (report_ready),
    .lane_reports_empty   (lane_reports_empty),
    .lane_reports_left    (lane_reports_left),
    .lane_report_taken    (lane_report_taken),
    .ctl_enable           (ctl_enable),
    .seq_lanes_on         (seq_lanes_on),
    .seq_power_down_req   (seq_power_down_req),
    .seq_power_lost       (seq_power_lost),
    .sts_lane_busy        (sts_lane_busy),
    .evt_flow_lost        (evt_flow_lost),
    .dp_lanes_drained     (dp_lanes_drained),
    .dp_activity          (dp_activity),
    .dp_wake_req          (dp_wake_req),
    .park_test_select     (park_test_select),
    .park_test_enable     (park_test_enable),
    .park_test_write      (park_test_write),
    .park_test_address    (park_test_address),
    .park_test_write_data (park_test_write_data),
    .park_read_data       (park_read_data)
  );

  dse_flow_context u_flow_context (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .lookup_valid                (record_lookup_valid),
    .lookup_flow                 (record_lookup_flow),
    .lookup_record               (record_lookup_data),
    .write_valid                 (record_write_valid),
    .write_flow                  (record_write_flow),
    .write_record                (record_write_data),
    .write_grant                 (record_write_grant),
    .sts_ready                   (sts_ready),
    .stale_walk_start            (stale_walk_start),
    .stale_walk_busy             (stale_walk_busy),
    .stale_read_valid            (stale_read_valid),
    .stale_read_flow             (stale_read_flow),
    .stale_read_grant            (stale_read_grant),
    .stale_read_data             (stale_read_data),
    .record_low_test_select      (record_low_test_select),
    .record_low_test_enable      (record_low_test_enable),
    .record_low_test_write       (record_low_test_write),
    .record_low_test_address     (record_low_test_address),
    .record_low_test_write_data  (record_low_test_write_data),
    .record_low_read_data        (record_low_read_data),
    .record_high_test_select     (record_high_test_select),
    .record_high_test_enable     (record_high_test_enable),
    .record_high_test_write      (record_high_test_write),
    .record_high_test_address    (record_high_test_address),
    .record_high_test_write_data (record_high_test_write_data),
    .record_high_read_data       (record_high_read_data)
  );

  dse_context_pager u_pager (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .m_axi_awvalid         (m_axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_awlen           (m_axi_awlen),
    .m_axi_wvalid          (m_axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_wlast           (m_axi_wlast),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (m_axi_bready),
    .m_axi_bresp           (m_axi_bresp),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_rlast           (m_axi_rlast),
    .page_cmd_valid        (page_cmd_valid),
    .page_cmd_op           (page_cmd_op),
    .page_cmd_flow         (page_cmd_flow),
    .page_cmd_evict        (page_cmd_evict),
    .page_wr_valid         (page_wr_valid),
    .page_wr_index         (page_wr_index),
    .page_wr_data          (page_wr_data),
    .page_rd_valid         (page_rd_valid),
    .page_rd_index         (page_rd_index),
    .page_rd_data_valid    (page_rd_data_valid),
    .page_rd_data          (page_rd_data),
    .cfg_rule_gen          (cfg_rule_gen),
    .status_rules_valid    (status_rules_valid),
    .op_request            (op_request),
    .op_kind               (op_kind),
    .op_old_valid          (op_old_valid),
    .op_old_flow           (op_old_flow),
    .op_old_stream         (op_old_stream),
    .op_new_flow           (op_new_flow),
    .op_new_start          (op_new_start),
    .op_accept             (op_accept),
    .op_lane_ready         (op_lane_ready),
    .op_done               (op_done),
    .lane_touch            (lane_touch),
    .result_valid          (result_valid),
    .result_lane           (result_lane),
    .result_flow           (result_flow),
    .result_stream         (result_stream),
    .result_length         (result_length),
    .result_taken          (result_taken),
    .evict_lost_valid      (evict_lost_valid),
    .evict_lost_lane       (evict_lost_lane),
    .evict_lost_flow       (evict_lost_flow),
    .queue_valid           (queue_valid),
    .queue_flow            (queue_flow),
    .rule_hold             (rule_hold),
    .rules_drained         (rules_drained),
    .pager_idle            (pager_idle),
    .records_ready         (sts_ready),
    .stale_walk_start      (stale_walk_start),
    .stale_walk_busy       (stale_walk_busy),
    .stale_read_valid      (stale_read_valid),
    .stale_read_flow       (stale_read_flow),
    .stale_read_grant      (stale_read_grant),
    .stale_read_data       (stale_read_data),
    .ctl_page_base         (ctl_page_base),
    .ctl_rule_base         (ctl_rule_base),
    .cmd_rule_load         (cmd_rule_load),
    .seq_rule_load         (seq_rule_load),
    .seq_lanes_on          (seq_lanes_on),
    .seq_power_down_req    (seq_power_down_req),
    .seq_power_lost        (seq_power_lost),
    .sts_rule_busy         (sts_rule_busy),
    .sts_rules_valid       (sts_rules_valid),
    .sts_rule_gen          (sts_rule_gen),
    .evt_rule_done         (evt_rule_done),
    .evt_axi_error         (evt_axi_error),
    .stage_test_select     (stage_test_select),
    .stage_test_enable     (stage_test_enable),
    .stage_test_write      (stage_test_write),
    .stage_test_address    (stage_test_address),
    .stage_test_write_data (stage_test_write_data),
    .stage_read_data       (stage_read_data)
  );

  dse_merger u_merger (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .records_ready      (sts_ready),
    .seq_lanes_on       (seq_lanes_on),
    .match_valid        (match_valid),
    .match_data         (match_data),
    .match_credit       (match_credit),
    .report_valid       (report_valid),
    .report_data        (report_data),
    .report_ready       (report_ready),
    .lane_reports_empty (lane_reports_empty),
    .lane_reports_left  (lane_reports_left),
    .lane_report_taken  (lane_report_taken),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast)
  );

endmodule
