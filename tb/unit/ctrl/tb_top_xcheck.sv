// ---------------------------------------------------------------------------
// tb_top_xcheck.sv  Four-state check of the top's control outputs
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_top_xcheck;

  localparam int CLK_HALF    = 444;
  localparam int PCLK_HALF   = 5_000;
  localparam int TCK_HALF    = 20_000;
  localparam int SWITCH_PS   = 80_000;
  localparam int RUN_CYCLES  = 6_000;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          trst_n;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [21:0]   scan_in = '0;
  logic [21:0]   scan_out;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic [255:0]  s_axis_tdata = '0;
  logic [31:0]   s_axis_tkeep = '1;
  logic          s_axis_tlast = 1'b0;
  logic [11:0]   s_axis_tuser = '0;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic [63:0]   m_axis_tdata;
  logic          m_axis_tlast;
  logic          m_axi_awvalid;
  logic          m_axi_awready = 1'b1;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic          m_axi_wvalid;
  logic          m_axi_wready = 1'b1;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid = 1'b0;
  logic          m_axi_bready;
  logic [1:0]    m_axi_bresp = 2'b00;
  logic          m_axi_arvalid;
  logic          m_axi_arready = 1'b1;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic          m_axi_rvalid = 1'b0;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata = '0;
  logic [1:0]    m_axi_rresp = 2'b00;
  logic          m_axi_rlast = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = 3'b001;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          pwr_req;
  logic          pwr_good = 1'b0;

  dse_top dut (.*);

  always #(CLK_HALF)  clk  = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCK_HALF)  tck  = ~tck;

  // -------------------------------------------------------------------------
  // Regulator with a scaled switching delay
  // -------------------------------------------------------------------------
  always begin
    wait (pwr_req === 1'b1);
    #(SWITCH_PS);
    pwr_good = 1'b1;
    wait (pwr_req !== 1'b1);
    #(SWITCH_PS);
    pwr_good = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Memory: zero read data, write responses for every burst
  // -------------------------------------------------------------------------
  int read_beats_left = 0;
  int write_responses = 0;

  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      read_beats_left = read_beats_left - 1;
    end
    if (read_beats_left == 0 && m_axi_arvalid === 1'b1 && m_axi_arready) begin
      read_beats_left = int'(m_axi_arlen) + 1;
    end
    m_axi_arready <= (read_beats_left == 0);
    m_axi_rvalid  <= (read_beats_left > 0);
    m_axi_rlast   <= (read_beats_left == 1);
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      write_responses = write_responses - 1;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) begin
      write_responses = write_responses + 1;
    end
    m_axi_bvalid <= (write_responses > 0);
  end

  // -------------------------------------------------------------------------
  // Unknown control outputs
  // -------------------------------------------------------------------------
  bit checking = 0;
  bit lane_outputs_unknown = 0;
  int errors = 0;
  int cycles_checked = 0;

  logic [21:0] controls;
  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axi_awvalid, m_axi_wvalid,
                     m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready, apb_pready,
                     apb_pslverr, irq, tdo, pwr_req, dut.lane_clamp_n, dut.lane_rst_n,
                     dut.lane_clock_enable};

  always @(posedge clk) begin
    if (checking) begin
      cycles_checked++;
      if ($isunknown(controls) || $isunknown(scan_out)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown control output %b scan_out %b", $time, controls, scan_out);
        end
      end
      if ($isunknown({dut.lane_cin_valid, dut.lane_page_cmd_valid, dut.lane_page_wr_valid,
                      dut.lane_page_rd_valid, dut.lane_match_credit, dut.lane_bist_start_pin})) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown valid towards a lane", $time);
        end
      end
      if ($isunknown({dut.cin_credit, dut.page_rd_data_valid, dut.match_valid, dut.status_idle,
                      dut.status_rules_valid, dut.status_stream, dut.lane_bist_done,
                      dut.lane_bist_fail})) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown lane status past the clamps", $time);
        end
      end
      if (lane_outputs_unknown && $isunknown({dut.page_rd_data, dut.match_data})) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown lane data past the clamps", $time);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // APB read and TAP IDCODE after reset
  // -------------------------------------------------------------------------
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = 4'hF;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // Every lane output unknown, as with VDD_LANE off
  task automatic force_lane_outputs();
    force dut.lane_cin_credit         = 'x;
    force dut.lane_page_rd_data_valid = 'x;
    force dut.lane_page_rd_data       = 'x;
    force dut.lane_match_valid        = 'x;
    force dut.lane_match_data         = 'x;
    force dut.lane_status_idle        = 'x;
    force dut.lane_status_rules_valid = 'x;
    force dut.lane_status_stream      = 'x;
    force dut.lane_bist_done_pin      = 'x;
    force dut.lane_bist_fail_pin      = 'x;
    force dut.lane_scan_out           = 'x;
  endtask

  task automatic release_lane_outputs();
    release dut.lane_cin_credit;
    release dut.lane_page_rd_data_valid;
    release dut.lane_page_rd_data;
    release dut.lane_match_valid;
    release dut.lane_match_data;
    release dut.lane_status_idle;
    release dut.lane_status_rules_valid;
    release dut.lane_status_stream;
    release dut.lane_bist_done_pin;
    release dut.lane_bist_fail_pin;
    release dut.lane_scan_out;
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    // Test-Logic-Reset to Shift-DR
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    @(negedge tck);
    for (int index = 0; index < 32; index++) begin
      tms = (index == 31);
      @(posedge tck);
      idcode[index] = tdo;
      @(negedge tck);
    end
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    // Resets assert from an unknown start and are held their minimum length
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #(2 * TCK_HALF * 2);
    checking = 1;
    #(64 * CLK_HALF);
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;

    apb_read(12'h000, data);
    if (data !== 32'h4453_4501) begin
      errors++;
      $display("ERROR: ID read 0x%08x", data);
    end
    read_idcode(data);
    if (data !== 32'h1D5E_0001) begin
      errors++;
      $display("ERROR: IDCODE read 0x%08x", data);
    end

    repeat (RUN_CYCLES) @(posedge clk);
    apb_read(12'h00C, data);
    $display("STATUS 0x%08x after %0d cycles, pwr_req %b, lanes on %b", data, RUN_CYCLES,
             pwr_req, dut.seq_lanes_on);
    if ($isunknown(data)) begin
      errors++;
      $display("ERROR: STATUS has unknown bits");
    end

    // Lanes off by policy, with every lane output unknown
    apb_write(12'h004, 32'h0000_0002);
    wait (pwr_req === 1'b0 && pwr_good === 1'b0);
    @(posedge clk);
    force_lane_outputs();
    lane_outputs_unknown = 1;
    repeat (500) @(posedge clk);

    // Power returns; the lanes drive again once VDD_LANE is good
    apb_write(12'h004, 32'h0000_0000);
    wait (pwr_good === 1'b1);
    release_lane_outputs();
    lane_outputs_unknown = 0;
    repeat (RUN_CYCLES) @(posedge clk);
    apb_read(12'h00C, data);
    $display("STATUS 0x%08x after power-down and power-up, lanes on %b", data, dut.seq_lanes_on);
    if (data[2:0] !== 3'b111) begin
      errors++;
      $display("ERROR: lanes did not come back with valid rules");
    end

    $display("%0d clk cycles checked", cycles_checked);
    if (errors == 0) begin
      $display("PASS tb_top_xcheck");
    end else begin
      $fatal(1, "FAIL tb_top_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule
