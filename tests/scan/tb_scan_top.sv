// ---------------------------------------------------------------------------
// tb_scan_top.sv  Scan shift through the placed top and its lanes
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_scan_top;

  localparam real HALF_PERIOD = 5.0;

  // clk, pclk and tck shift together at 10 ns; each chain has one clock
  logic         clk = 1'b0;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axi_awvalid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tdo;
  logic         pwr_req;
  bit           finished;
  int           errors;
  int           request_errors = 0;

  always #(HALF_PERIOD) clk = ~clk;

  // The lanes are powered (pwr_good high) and every reset pin is released
  dse_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .tck           (clk),
    .trst_n        (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   ('0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .pwr_req       (pwr_req),
    .pwr_good      (1'b1)
  );

  scan_shifter #(
    .WIDTH (22)
  ) u_shifter (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .finished  (finished),
    .errors    (errors)
  );

  // Test mode holds the regulator request whatever the sequencer flops hold
  always @(negedge clk) begin
    if (pwr_req !== 1'b1) begin
      request_errors++;
      if (request_errors <= 3) begin
        $display("ERROR %0t: pwr_req is %b in test mode", $time, pwr_req);
      end
    end
  end

  initial begin
    wait (finished);
    if (errors == 0 && request_errors == 0) begin
      $display("PASS scan shift top: every bit left its chain after exactly the chain's length");
    end else begin
      $fatal(1, "FAIL scan shift top: %0d errors in the chains or the load, %0d cycles without pwr_req", errors, request_errors);
    end
    $finish;
  end

endmodule
