// ---------------------------------------------------------------------------
// bench_top.svh  Top-level ports, clocks, memory and register access
// ---------------------------------------------------------------------------

  // Clock periods and memory bases
  localparam real          CLK_HALF   = 0.444;
  localparam real          PCLK_HALF  = 5.0;
  localparam real          TCK_HALF   = 20.0;
  localparam logic [39:0]  PAGE_BASE  = 40'h1A_2340_0000;
  localparam logic [39:0]  RULE_BASE  = 40'h05_6780_0000;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic          clk  = 1'b0;
  logic          pclk = 1'b0;
  logic          tck  = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          trst_n;
  logic [21:0]   scan_out;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic [255:0]  s_axis_tdata;
  logic [31:0]   s_axis_tkeep;
  logic          s_axis_tlast;
  logic [11:0]   s_axis_tuser;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic [63:0]   m_axis_tdata;
  logic          m_axis_tlast;
  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid;
  logic          m_axi_bready;
  logic [1:0]    m_axi_bresp;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  logic [3:0]    apb_pstrb   = '0;
  logic [2:0]    apb_pprot   = 3'b001;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          pwr_req;
  logic          pwr_good;

  dse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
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

  // -------------------------------------------------------------------------
  // Clocks at unrelated phases, memory, regulator, stream and reports
  // -------------------------------------------------------------------------
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #7.7;
    forever #(TCK_HALF) tck = ~tck;
  end

  bench_memory #(
    .RULE_BASE (RULE_BASE)
  ) u_memory (
    .clk           (clk),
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

  bench_regulator #(
    .UP_NS   (2000.0),
    .DOWN_NS (400.0)
  ) u_regulator (
    .pwr_req  (pwr_req),
    .pwr_good (pwr_good)
  );

  bench_case u_case (
    .clk           (clk),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask
