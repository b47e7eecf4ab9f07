// ---------------------------------------------------------------------------
// dse_top.sv  Geldrop-DSE top level with four lanes
// ---------------------------------------------------------------------------
module dse_top (
  // Clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [21:0]   scan_in,
  output logic [21:0]   scan_out,

  // Compressed data
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [255:0]  s_axis_tdata,
  input  logic [31:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic [11:0]   s_axis_tuser,

  // Match reports
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tlast,

  // System memory
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  input  logic [1:0]    m_axi_bresp,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  // Registers
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  // TAP
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // Regulator
  output logic          pwr_req,
  input  logic          pwr_good
);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Resets
  logic                 core_rst_n;
  logic                 apb_rst_n;
  logic                 tap_rst_n;

  // Registers
  logic                 ctl_enable;
  logic [1:0]           ctl_power_policy;
  logic [23:0]          ctl_idle_timeout;
  logic [27:0]          ctl_page_base;
  logic [27:0]          ctl_rule_base;
  logic                 cmd_rule_load;

  // Data path status and events
  logic                 sts_ready;
  logic                 sts_rule_busy;
  logic                 sts_rules_valid;
  logic [7:0]           sts_rule_gen;
  logic [3:0]           sts_lane_busy;
  logic                 evt_rule_done;
  logic                 evt_flow_lost;
  logic                 evt_axi_error;
  logic                 dp_lanes_drained;
  logic                 dp_activity;
  logic                 dp_wake_req;

  // Sequencer
  logic                 seq_lanes_on;
  logic                 seq_power_down_req;
  logic                 seq_power_lost;
  logic                 seq_rule_load;
  logic                 evt_power_fault;
  logic [3:0]           lane_clamp_n;
  logic [3:0]           lane_rst_n;
  logic [3:0]           lane_clock_enable;
  logic [3:0]           lane_link_active;

  // Lane links on the data path side
  logic [3:0]           cin_valid;
  logic [255:0]         cin_data;
  logic [5:0]           cin_bytes;
  logic                 cin_last;
  logic [3:0]           cin_credit;
  logic [3:0]           page_cmd_valid;
  logic [1:0]           page_cmd_op;
  logic [10:0]          page_cmd_flow;
  logic                 page_cmd_evict;
  logic [3:0]           page_wr_valid;
  logic [10:0]          page_wr_index;
  logic [255:0]         page_wr_data;
  logic [3:0]           page_rd_valid;
  logic [10:0]          page_rd_index;
  logic [3:0]           page_rd_data_valid;
  logic [3:0][255:0]    page_rd_data;
  logic [3:0]           match_valid;
  logic [3:0][63:0]     match_data;
  logic [3:0]           match_credit;
  logic [7:0]           cfg_rule_gen;
  logic [3:0]           status_idle;
  logic [3:0]           status_rules_valid;
  logic [3:0][1:0]      status_stream;

  // Lane links on the lane side
  logic [3:0]           lane_clk;
  logic [3:0]           lane_cin_valid;
  logic [3:0][255:0]    lane_cin_data;
  logic [3:0][5:0]      lane_cin_bytes;
  logic [3:0]           lane_cin_last;
  logic [3:0]           lane_cin_credit;
  logic [3:0]           lane_page_cmd_valid;
  logic [3:0][1:0]      lane_page_cmd_op;
  logic [3:0][10:0]     lane_page_cmd_flow;
  logic [3:0]           lane_page_cmd_evict;
  logic [3:0]           lane_page_wr_valid;
  logic [3:0][10:0]     lane_page_wr_index;
  logic [3:0][255:0]    lane_page_wr_data;
  logic [3:0]           lane_page_rd_valid;
  logic [3:0][10:0]     lane_page_rd_index;
  logic [3:0]           lane_page_rd_data_valid;
  logic [3:0][255:0]    lane_page_rd_data;
  logic [3:0]           lane_match_valid;
  logic [3:0][63:0]     lane_match_data;
  logic [3:0]           lane_match_credit;
  logic [3:0][7:0]      lane_cfg_rule_gen;
  logic [3:0]           lane_status_idle;
  logic [3:0]           lane_status_rules_valid;
  logic [3:0][1:0]      lane_status_stream;
  logic [3:0]           lane_bist_start_pin;
  logic [3:0]           lane_bist_done_pin;
  logic [3:0][13:0]     lane_bist_fail_pin;
  logic [3:0][3:0]      lane_scan_out;

  // Memory BIST
  logic                 bist_run;
  logic                 bist_done;
  logic                 bist_fail_any;
  logic [59:0]          bist_fail;
  logic [3:0]           lane_bist_start;
  logic [3:0]           lane_bist_done;
  logic [3:0][13:0]     lane_bist_fail;
  logic                 context_test_select;
  logic                 context_test_enable;
  logic                 context_test_write;
  logic [10:0]          context_test_address;
  logic [38:0]          context_test_write_data;
  logic [38:0]          record_low_read_data;
  logic [38:0]          record_high_read_data;
  logic                 staging_test_select;
  logic                 staging_test_enable;
  logic                 staging_test_write;
  logic [7:0]           staging_test_address;
  logic [255:0]         staging_test_write_data;
  logic [255:0]         park_read_data;
  logic [255:0]         stage_read_data;

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------
  dse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  dse_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  dse_reset_sync u_tap_reset_sync (
    .clk         (tck),
    .reset_n_in  (trst_n),
    .test_mode   (test_mode),
    .reset_n_out (tap_rst_n)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------
  dse_apb_regs u_apb_regs (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctl_enable       (ctl_enable),
    .ctl_power_policy (ctl_power_policy),
    .ctl_idle_timeout (ctl_idle_timeout),
    .ctl_page_base    (ctl_page_base),
    .ctl_rule_base    (ctl_rule_base),
    .cmd_rule_load    (cmd_rule_load),
    .sts_ready        (sts_ready),
    .sts_rule_busy    (sts_rule_busy),
    .sts_rules_valid  (sts_rules_valid),
    .sts_rule_gen     (sts_rule_gen),
    .sts_lane_busy    (sts_lane_busy),
    .seq_lanes_on     (seq_lanes_on),
    .evt_power_fault  (evt_power_fault),
    .evt_rule_done    (evt_rule_done),
    .evt_flow_lost    (evt_flow_lost),
    .evt_axi_error    (evt_axi_error)
  );

  // -------------------------------------------------------------------------
  // Power sequencer
  // -------------------------------------------------------------------------
  dse_power_seq u_power_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .pwr_req            (pwr_req),
    .pwr_good           (pwr_good),
    .ctl_power_policy   (ctl_power_policy),
    .ctl_idle_timeout   (ctl_idle_timeout),
    .evt_power_fault    (evt_power_fault),
    .dp_activity        (dp_activity),
    .dp_wake_req        (dp_wake_req),
    .dp_lanes_drained   (dp_lanes_drained),
    .sts_rules_valid    (sts_rules_valid),
    .sts_rule_busy      (sts_rule_busy),
    .seq_lanes_on       (seq_lanes_on),
    .seq_power_down_req (seq_power_down_req),
    .seq_power_lost     (seq_power_lost),
    .seq_rule_load      (seq_rule_load),
    .lane_idle          (status_idle),
    .lane_link_active   (lane_link_active),
    .lane_clamp_n       (lane_clamp_n),
    .lane_rst_n         (lane_rst_n),
    .lane_clock_enable  (lane_clock_enable)
  );

  // -------------------------------------------------------------------------
  // Data path
  // -------------------------------------------------------------------------
  dse_data_path u_data_path (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .scan_en                     (scan_en),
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
    .m_axi_awvalid               (m_axi_awvalid),
    .m_axi_awready               (m_axi_awready),
    .m_axi_awaddr                (m_axi_awaddr),
    .m_axi_awlen                 (m_axi_awlen),
    .m_axi_wvalid                (m_axi_wvalid),
    .m_axi_wready                (m_axi_wready),
    .m_axi_wdata                 (m_axi_wdata),
    .m_axi_wstrb                 (m_axi_wstrb),
    .m_axi_wlast                 (m_axi_wlast),
    .m_axi_bvalid                (m_axi_bvalid),
    .m_axi_bready                (m_axi_bready),
    .m_axi_bresp                 (m_axi_bresp),
    .m_axi_arvalid               (m_axi_arvalid),
    .m_axi_arready               (m_axi_arready),
    .m_axi_araddr                (m_axi_araddr),
    .m_axi_arlen                 (m_axi_arlen),
    .m_axi_rvalid                (m_axi_rvalid),
    .m_axi_rready                (m_axi_rready),
    .m_axi_rdata                 (m_axi_rdata),
    .m_axi_rresp                 (m_axi_rresp),
    .m_axi_rlast                 (m_axi_rlast),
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
    .ctl_page_base               (ctl_page_base),
    .ctl_rule_base               (ctl_rule_base),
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
    .record_low_test_select      (context_test_select),
    .record_low_test_enable      (context_test_enable),
    .record_low_test_write       (context_test_write),
    .record_low_test_address     (context_test_address),
    .record_low_test_write_data  (context_test_write_data),
    .record_low_read_data        (record_low_read_data),
    .record_high_test_select     (context_test_select),
    .record_high_test_enable     (context_test_enable),
    .record_high_test_write      (context_test_write),
    .record_high_test_address    (context_test_address),
    .record_high_test_write_data (context_test_write_data),
    .record_high_read_data       (record_high_read_data),
    .park_test_select            (staging_test_select),
    .park_test_enable            (staging_test_enable),
    .park_test_write             (staging_test_write),
    .park_test_address           (staging_test_address),
    .park_test_write_data        (staging_test_write_data),
    .park_read_data              (park_read_data),
    .stage_test_select           (staging_test_select),
    .stage_test_enable           (staging_test_enable),
    .stage_test_write            (staging_test_write),
    .stage_test_address          (staging_test_address),
    .stage_test_write_data       (staging_test_write_data),
    .stage_read_data             (stage_read_data)
  );

  // -------------------------------------------------------------------------
  // TAP and memory BIST
  // -------------------------------------------------------------------------
  dse_tap u_tap (
    .tck           (tck),
    .tap_rst_n     (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail_any (bist_fail_any),
    .bist_fail     (bist_fail)
  );

  dse_bist_ctrl u_bist_ctrl (
    .tck                     (tck),
    .bist_run                (bist_run),
    .bist_done               (bist_done),
    .bist_fail_any           (bist_fail_any),
    .bist_fail               (bist_fail),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .lane_bist_start         (lane_bist_start),
    .lane_bist_done          (lane_bist_done),
    .lane_bist_fail          (lane_bist_fail),
    .context_test_select     (context_test_select),
    .context_test_enable     (context_test_enable),
    .context_test_write      (context_test_write),
    .context_test_address    (context_test_address),
    .context_test_write_data (context_test_write_data),
    .context_read_data       ({record_high_read_data, record_low_read_data}),
    .staging_test_select     (staging_test_select),
    .staging_test_enable     (staging_test_enable),
    .staging_test_write      (staging_test_write),
    .staging_test_address    (staging_test_address),
    .staging_test_write_data (staging_test_write_data),
    .staging_read_data       ({stage_read_data, park_read_data})
  );

  // -------------------------------------------------------------------------
  // Lane links: root clock gates, link registers and clamps
  // -------------------------------------------------------------------------
  // The top's own scan chains, scan_in and scan_out [21:16], are stitched
  // after placement, so their outputs are tied off here
  assign scan_out[21:16] = '0;

  dse_lane_link u_link0 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .clamp_n                 (lane_clamp_n[0]),
    .lane_clock_enable       (lane_clock_enable[0]),
    .link_active             (lane_link_active[0]),
    .core_cin_valid          (cin_valid[0]),
    .core_cin_data           (cin_data),
    .core_cin_bytes          (cin_bytes),
    .core_cin_last           (cin_last),
    .core_cin_credit         (cin_credit[0]),
    .core_page_cmd_valid     (page_cmd_valid[0]),
    .core_page_cmd_op        (page_cmd_op),
    .core_page_cmd_flow      (page_cmd_flow),
    .core_page_cmd_evict     (page_cmd_evict),
    .core_page_wr_valid      (page_wr_valid[0]),
    .core_page_wr_index      (page_wr_index),
    .core_page_wr_data       (page_wr_data),
    .core_page_rd_valid      (page_rd_valid[0]),
    .core_page_rd_index      (page_rd_index),
    .core_page_rd_data_valid (page_rd_data_valid[0]),
    .core_page_rd_data       (page_rd_data[0]),
    .core_match_valid        (match_valid[0]),
    .core_match_data         (match_data[0]),
    .core_match_credit       (match_credit[0]),
    .core_cfg_rule_gen       (cfg_rule_gen),
    .core_status_idle        (status_idle[0]),
    .core_status_rules_valid (status_rules_valid[0]),
    .core_status_stream      (status_stream[0]),
    .core_bist_start         (lane_bist_start[0]),
    .core_bist_done          (lane_bist_done[0]),
    .core_bist_fail          (lane_bist_fail[0]),
    .scan_out                (scan_out[3:0]),
    .lane_clk                (lane_clk[0]),
    .lane_cin_valid          (lane_cin_valid[0]),
    .lane_cin_data           (lane_cin_data[0]),
    .lane_cin_bytes          (lane_cin_bytes[0]),
    .lane_cin_last           (lane_cin_last[0]),
    .lane_cin_credit         (lane_cin_credit[0]),
    .lane_page_cmd_valid     (lane_page_cmd_valid[0]),
    .lane_page_cmd_op        (lane_page_cmd_op[0]),
    .lane_page_cmd_flow      (lane_page_cmd_flow[0]),
    .lane_page_cmd_evict     (lane_page_cmd_evict[0]),
    .lane_page_wr_valid      (lane_page_wr_valid[0]),
    .lane_page_wr_index      (lane_page_wr_index[0]),
    .lane_page_wr_data       (lane_page_wr_data[0]),
    .lane_page_rd_valid      (lane_page_rd_valid[0]),
    .lane_page_rd_index      (lane_page_rd_index[0]),
    .lane_page_rd_data_valid (lane_page_rd_data_valid[0]),
    .lane_page_rd_data       (lane_page_rd_data[0]),
    .lane_match_valid        (lane_match_valid[0]),
    .lane_match_data         (lane_match_data[0]),
    .lane_match_credit       (lane_match_credit[0]),
    .lane_cfg_rule_gen       (lane_cfg_rule_gen[0]),
    .lane_status_idle        (lane_status_idle[0]),
    .lane_status_rules_valid (lane_status_rules_valid[0]),
    .lane_status_stream      (lane_status_stream[0]),
    .lane_bist_start         (lane_bist_start_pin[0]),
    .lane_bist_done          (lane_bist_done_pin[0]),
    .lane_bist_fail          (lane_bist_fail_pin[0]),
    .lane_scan_out           (lane_scan_out[0])
  );

  dse_lane_link u_link1 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .clamp_n                 (lane_clamp_n[1]),
    .lane_clock_enable       (lane_clock_enable[1]),
    .link_active             (lane_link_active[1]),
    .core_cin_valid          (cin_valid[1]),
    .core_cin_data           (cin_data),
    .core_cin_bytes          (cin_bytes),
    .core_cin_last           (cin_last),
    .core_cin_credit         (cin_credit[1]),
    .core_page_cmd_valid     (page_cmd_valid[1]),
    .core_page_cmd_op        (page_cmd_op),
    .core_page_cmd_flow      (page_cmd_flow),
    .core_page_cmd_evict     (page_cmd_evict),
    .core_page_wr_valid      (page_wr_valid[1]),
    .core_page_wr_index      (page_wr_index),
    .core_page_wr_data       (page_wr_data),
    .core_page_rd_valid      (page_rd_valid[1]),
    .core_page_rd_index      (page_rd_index),
    .core_page_rd_data_valid (page_rd_data_valid[1]),
    .core_page_rd_data       (page_rd_data[1]),
    .core_match_valid        (match_valid[1]),
    .core_match_data         (match_data[1]),
    .core_match_credit       (match_credit[1]),
    .core_cfg_rule_gen       (cfg_rule_gen),
    .core_status_idle        (status_idle[1]),
    .core_status_rules_valid (status_rules_valid[1]),
    .core_status_stream      (status_stream[1]),
    .core_bist_start         (lane_bist_start[1]),
    .core_bist_done          (lane_bist_done[1]),
    .core_bist_fail          (lane_bist_fail[1]),
    .scan_out                (scan_out[7:4]),
    .lane_clk                (lane_clk[1]),
    .lane_cin_valid          (lane_cin_valid[1]),
    .lane_cin_data           (lane_cin_data[1]),
    .lane_cin_bytes          (lane_cin_bytes[1]),
    .lane_cin_last           (lane_cin_last[1]),
    .lane_cin_credit         (lane_cin_credit[1]),
    .lane_page_cmd_valid     (lane_page_cmd_valid[1]),
    .lane_page_cmd_op        (lane_page_cmd_op[1]),
    .lane_page_cmd_flow      (lane_page_cmd_flow[1]),
    .lane_page_cmd_evict     (lane_page_cmd_evict[1]),
    .lane_page_wr_valid      (lane_page_wr_valid[1]),
    .lane_page_wr_index      (lane_page_wr_index[1]),
    .lane_page_wr_data       (lane_page_wr_data[1]),
    .lane_page_rd_valid      (lane_page_rd_valid[1]),
    .lane_page_rd_index      (lane_page_rd_index[1]),
    .lane_page_rd_data_valid (lane_page_rd_data_valid[1]),
    .lane_page_rd_data       (lane_page_rd_data[1]),
    .lane_match_valid        (lane_match_valid[1]),
    .lane_match_data         (lane_match_data[1]),
    .lane_match_credit       (lane_match_credit[1]),
    .lane_cfg_rule_gen       (lane_cfg_rule_gen[1]),
    .lane_status_idle        (lane_status_idle[1]),
    .lane_status_rules_valid (lane_status_rules_valid[1]),
    .lane_status_stream      (lane_status_stream[1]),
    .lane_bist_start         (lane_bist_start_pin[1]),
    .lane_bist_done          (lane_bist_done_pin[1]),
    .lane_bist_fail          (lane_bist_fail_pin[1]),
    .lane_scan_out           (lane_scan_out[1])
  );

  dse_lane_link u_link2 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .clamp_n                 (lane_clamp_n[2]),
    .lane_clock_enable       (lane_clock_enable[2]),
    .link_active             (lane_link_active[2]),
    .core_cin_valid          (cin_valid[2]),
    .core_cin_data           (cin_data),
    .core_cin_bytes          (cin_bytes),
    .core_cin_last           (cin_last),
    .core_cin_credit         (cin_credit[2]),
    .core_page_cmd_valid     (page_cmd_valid[2]),
    .core_page_cmd_op        (page_cmd_op),
    .core_page_cmd_flow      (page_cmd_flow),
    .core_page_cmd_evict     (page_cmd_evict),
    .core_page_wr_valid      (page_wr_valid[2]),
    .core_page_wr_index      (page_wr_index),
    .core_page_wr_data       (page_wr_data),
    .core_page_rd_valid      (page_rd_valid[2]),
    .core_page_rd_index      (page_rd_index),
    .core_page_rd_data_valid (page_rd_data_valid[2]),
    .core_page_rd_data       (page_rd_data[2]),
    .core_match_valid        (match_valid[2]),
    .core_match_data         (match_data[2]),
    .core_match_credit       (match_credit[2]),
    .core_cfg_rule_gen       (cfg_rule_gen),
    .core_status_idle        (status_idle[2]),
    .core_status_rules_valid (status_rules_valid[2]),
    .core_status_stream      (status_stream[2]),
    .core_bist_start         (lane_bist_start[2]),
    .core_bist_done          (lane_bist_done[2]),
    .core_bist_fail          (lane_bist_fail[2]),
    .scan_out                (scan_out[11:8]),
    .lane_clk                (lane_clk[2]),
    .lane_cin_valid          (lane_cin_valid[2]),
    .lane_cin_data           (lane_cin_data[2]),
    .lane_cin_bytes          (lane_cin_bytes[2]),
    .lane_cin_last           (lane_cin_last[2]),
    .lane_cin_credit         (lane_cin_credit[2]),
    .lane_page_cmd_valid     (lane_page_cmd_valid[2]),
    .lane_page_cmd_op        (lane_page_cmd_op[2]),
    .lane_page_cmd_flow      (lane_page_cmd_flow[2]),
    .lane_page_cmd_evict     (lane_page_cmd_evict[2]),
    .lane_page_wr_valid      (lane_page_wr_valid[2]),
    .lane_page_wr_index      (lane_page_wr_index[2]),
    .lane_page_wr_data       (lane_page_wr_data[2]),
    .lane_page_rd_valid      (lane_page_rd_valid[2]),
    .lane_page_rd_index      (lane_page_rd_index[2]),
    .lane_page_rd_data_valid (lane_page_rd_data_valid[2]),
    .lane_page_rd_data       (lane_page_rd_data[2]),
    .lane_match_valid        (lane_match_valid[2]),
    .lane_match_data         (lane_match_data[2]),
    .lane_match_credit       (lane_match_credit[2]),
    .lane_cfg_rule_gen       (lane_cfg_rule_gen[2]),
    .lane_status_idle        (lane_status_idle[2]),
    .lane_status_rules_valid (lane_status_rules_valid[2]),
    .lane_status_stream      (lane_status_stream[2]),
    .lane_bist_start         (lane_bist_start_pin[2]),
    .lane_bist_done          (lane_bist_done_pin[2]),
    .lane_bist_fail          (lane_bist_fail_pin[2]),
    .lane_scan_out           (lane_scan_out[2])
  );

  dse_lane_link u_link3 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .clamp_n                 (lane_clamp_n[3]),
    .lane_clock_enable       (lane_clock_enable[3]),
    .link_active             (lane_link_active[3]),
    .core_cin_valid          (cin_valid[3]),
    .core_cin_data           (cin_data),
    .core_cin_bytes          (cin_bytes),
    .core_cin_last           (cin_last),
    .core_cin_credit         (cin_credit[3]),
    .core_page_cmd_valid     (page_cmd_valid[3]),
    .core_page_cmd_op        (page_cmd_op),
    .core_page_cmd_flow      (page_cmd_flow),
    .core_page_cmd_evict     (page_cmd_evict),
    .core_page_wr_valid      (page_wr_valid[3]),
    .core_page_wr_index      (page_wr_index),
    .core_page_wr_data       (page_wr_data),
    .core_page_rd_valid      (page_rd_valid[3]),
    .core_page_rd_index      (page_rd_index),
    .core_page_rd_data_valid (page_rd_data_valid[3]),
    .core_page_rd_data       (page_rd_data[3]),
    .core_match_valid        (match_valid[3]),
    .core_match_data         (match_data[3]),
    .core_match_credit       (match_credit[3]),
    .core_cfg_rule_gen       (cfg_rule_gen),
    .core_status_idle        (status_idle[3]),
    .core_status_rules_valid (status_rules_valid[3]),
    .core_status_stream      (status_stream[3]),
    .core_bist_start         (lane_bist_start[3]),
    .core_bist_done          (lane_bist_done[3]),
    .core_bist_fail          (lane_bist_fail[3]),
    .scan_out                (scan_out[15:12]),
    .lane_clk                (lane_clk[3]),
    .lane_cin_valid          (lane_cin_valid[3]),
    .lane_cin_data           (lane_cin_data[3]),
    .lane_cin_bytes          (lane_cin_bytes[3]),
    .lane_cin_last           (lane_cin_last[3]),
    .lane_cin_credit         (lane_cin_credit[3]),
    .lane_page_cmd_valid     (lane_page_cmd_valid[3]),
    .lane_page_cmd_op        (lane_page_cmd_op[3]),
    .lane_page_cmd_flow      (lane_page_cmd_flow[3]),
    .lane_page_cmd_evict     (lane_page_cmd_evict[3]),
    .lane_page_wr_valid      (lane_page_wr_valid[3]),
    .lane_page_wr_index      (lane_page_wr_index[3]),
    .lane_page_wr_data       (lane_page_wr_data[3]),
    .lane_page_rd_valid      (lane_page_rd_valid[3]),
    .lane_page_rd_index      (lane_page_rd_index[3]),
    .lane_page_rd_data_valid (lane_page_rd_data_valid[3]),
    .lane_page_rd_data       (lane_page_rd_data[3]),
    .lane_match_valid        (lane_match_valid[3]),
    .lane_match_data         (lane_match_data[3]),
    .lane_match_credit       (lane_match_credit[3]),
    .lane_cfg_rule_gen       (lane_cfg_rule_gen[3]),
    .lane_status_idle        (lane_status_idle[3]),
    .lane_status_rules_valid (lane_status_rules_valid[3]),
    .lane_status_stream      (lane_status_stream[3]),
    .lane_bist_start         (lane_bist_start_pin[3]),
    .lane_bist_done          (lane_bist_done_pin[3]),
    .lane_bist_fail          (lane_bist_fail_pin[3]),
    .lane_scan_out           (lane_scan_out[3])
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  dse_lane u_lane0 (
    .clk                (lane_clk[0]),
    .rst_n              (lane_rst_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (lane_scan_out[0]),
    .cin_valid          (lane_cin_valid[0]),
    .cin_data           (lane_cin_data[0]),
    .cin_bytes          (lane_cin_bytes[0]),
    .cin_last           (lane_cin_last[0]),
    .cin_credit         (lane_cin_credit[0]),
    .page_cmd_valid     (lane_page_cmd_valid[0]),
    .page_cmd_op        (lane_page_cmd_op[0]),
    .page_cmd_flow      (lane_page_cmd_flow[0]),
    .page_cmd_evict     (lane_page_cmd_evict[0]),
    .page_wr_valid      (lane_page_wr_valid[0]),
    .page_wr_index      (lane_page_wr_index[0]),
    .page_wr_data       (lane_page_wr_data[0]),
    .page_rd_valid      (lane_page_rd_valid[0]),
    .page_rd_index      (lane_page_rd_index[0]),
    .page_rd_data_valid (lane_page_rd_data_valid[0]),
    .page_rd_data       (lane_page_rd_data[0]),
    .match_valid        (lane_match_valid[0]),
    .match_data         (lane_match_data[0]),
    .match_credit       (lane_match_credit[0]),
    .cfg_rule_gen       (lane_cfg_rule_gen[0]),
    .status_idle        (lane_status_idle[0]),
    .status_rules_valid (lane_status_rules_valid[0]),
    .status_stream      (lane_status_stream[0]),
    .bist_start         (lane_bist_start_pin[0]),
    .bist_done          (lane_bist_done_pin[0]),
    .bist_fail          (lane_bist_fail_pin[0])
  );

  dse_lane u_lane1 (
    .clk                (lane_clk[1]),
    .rst_n              (lane_rst_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (lane_scan_out[1]),
    .cin_valid          (lane_cin_valid[1]),
    .cin_data           (lane_cin_data[1]),
    .cin_bytes          (lane_cin_bytes[1]),
    .cin_last           (lane_cin_last[1]),
    .cin_credit         (lane_cin_credit[1]),
    .page_cmd_valid     (lane_page_cmd_valid[1]),
    .page_cmd_op        (lane_page_cmd_op[1]),
    .page_cmd_flow      (lane_page_cmd_flow[1]),
    .page_cmd_evict     (lane_page_cmd_evict[1]),
    .page_wr_valid      (lane_page_wr_valid[1]),
    .page_wr_index      (lane_page_wr_index[1]),
    .page_wr_data       (lane_page_wr_data[1]),
    .page_rd_valid      (lane_page_rd_valid[1]),
    .page_rd_index      (lane_page_rd_index[1]),
    .page_rd_data_valid (lane_page_rd_data_valid[1]),
    .page_rd_data       (lane_page_rd_data[1]),
    .match_valid        (lane_match_valid[1]),
    .match_data         (lane_match_data[1]),
    .match_credit       (lane_match_credit[1]),
    .cfg_rule_gen       (lane_cfg_rule_gen[1]),
    .status_idle        (lane_status_idle[1]),
    .status_rules_valid (lane_status_rules_valid[1]),
    .status_stream      (lane_status_stream[1]),
    .bist_start         (lane_bist_start_pin[1]),
    .bist_done          (lane_bist_done_pin[1]),
    .bist_fail          (lane_bist_fail_pin[1])
  );

  dse_lane u_lane2 (
    .clk                (lane_clk[2]),
    .rst_n              (lane_rst_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (lane_scan_out[2]),
    .cin_valid          (lane_cin_valid[2]),
    .cin_data           (lane_cin_data[2]),
    .cin_bytes          (lane_cin_bytes[2]),
    .cin_last           (lane_cin_last[2]),
    .cin_credit         (lane_cin_credit[2]),
    .page_cmd_valid     (lane_page_cmd_valid[2]),
    .page_cmd_op        (lane_page_cmd_op[2]),
    .page_cmd_flow      (lane_page_cmd_flow[2]),
    .page_cmd_evict     (lane_page_cmd_evict[2]),
    .page_wr_valid      (lane_page_wr_valid[2]),
    .page_wr_index      (lane_page_wr_index[2]),
    .page_wr_data       (lane_page_wr_data[2]),
    .page_rd_valid      (lane_page_rd_valid[2]),
    .page_rd_index      (lane_page_rd_index[2]),
    .page_rd_data_valid (lane_page_rd_data_valid[2]),
    .page_rd_data       (lane_page_rd_data[2]),
    .match_valid        (lane_match_valid[2]),
    .match_data         (lane_match_data[2]),
    .match_credit       (lane_match_credit[2]),
    .cfg_rule_gen       (lane_cfg_rule_gen[2]),
    .status_idle        (lane_status_idle[2]),
    .status_rules_valid (lane_status_rules_valid[2]),
    .status_stream      (lane_status_stream[2]),
    .bist_start         (lane_bist_start_pin[2]),
    .bist_done          (lane_bist_done_pin[2]),
    .bist_fail          (lane_bist_fail_pin[2])
  );

  dse_lane u_lane3 (
    .clk                (lane_clk[3]),
    .rst_n              (lane_rst_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (lane_scan_out[3]),
    .cin_valid          (lane_cin_valid[3]),
    .cin_data           (lane_cin_data[3]),
    .cin_bytes          (lane_cin_bytes[3]),
    .cin_last           (lane_cin_last[3]),
    .cin_credit         (lane_cin_credit[3]),
    .page_cmd_valid     (lane_page_cmd_valid[3]),
    .page_cmd_op        (lane_page_cmd_op[3]),
    .page_cmd_flow      (lane_page_cmd_flow[3]),
    .page_cmd_evict     (lane_page_cmd_evict[3]),
    .page_wr_valid      (lane_page_wr_valid[3]),
    .page_wr_index      (lane_page_wr_index[3]),
    .page_wr_data       (lane_page_wr_data[3]),
    .page_rd_valid      (lane_page_rd_valid[3]),
    .page_rd_index      (lane_page_rd_index[3]),
    .page_rd_data_valid (lane_page_rd_data_valid[3]),
    .page_rd_data       (lane_page_rd_data[3]),
    .match_valid        (lane_match_valid[3]),
    .match_data         (lane_match_data[3]),
    .match_credit       (lane_match_credit[3]),
    .cfg_rule_gen       (lane_cfg_rule_gen[3]),
    .status_idle        (lane_status_idle[3]),
    .status_rules_valid (lane_status_rules_valid[3]),
    .status_stream      (lane_status_stream[3]),
    .bist_start         (lane_bist_start_pin[3]),
    .bist_done          (lane_bist_done_pin[3]),
    .bist_fail          (lane_bist_fail_pin[3])
  );

endmodule
