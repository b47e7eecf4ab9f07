// ---------------------------------------------------------------------------
// tb_xcheck.sv  No unknown control output after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_xcheck;

  localparam int IDLE_CYCLES = 2000;

  // Top, clocks, memory, regulator, case and APB access
  `include "../common/bench_top.svh"

  // -------------------------------------------------------------------------
  // Unknown outputs, each group from the third edge of its reset
  // -------------------------------------------------------------------------
  bit      core_checking = 0;
  bit      apb_checking  = 0;
  bit      tap_checking  = 0;
  int      errors        = 0;
  longint  core_checks   = 0;
  longint  apb_checks    = 0;
  longint  tap_checks    = 0;
  longint  address_checks = 0;

  function automatic void unknown(string name, logic [255:0] value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s is unknown (%h)", $time, name, value);
    end
  endfunction

  always @(posedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast))  unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(m_axi_awvalid)) unknown("m_axi_awvalid", m_axi_awvalid);
      if ($isunknown(m_axi_wvalid))  unknown("m_axi_wvalid", m_axi_wvalid);
      if ($isunknown(m_axi_bready))  unknown("m_axi_bready", m_axi_bready);
      if ($isunknown(m_axi_arvalid)) unknown("m_axi_arvalid", m_axi_arvalid);
      if ($isunknown(m_axi_rready))  unknown("m_axi_rready", m_axi_rready);
      if ($isunknown(pwr_req))       unknown("pwr_req", pwr_req);
      if (m_axi_awvalid === 1'b1) begin
        address_checks++;
        if ($isunknown(m_axi_awaddr)) unknown("m_axi_awaddr with awvalid", m_axi_awaddr);
        if ($isunknown(m_axi_awlen))  unknown("m_axi_awlen with awvalid", m_axi_awlen);
      end
      if (m_axi_arvalid === 1'b1) begin
        address_checks++;
        if ($isunknown(m_axi_araddr)) unknown("m_axi_araddr with arvalid", m_axi_araddr);
        if ($isunknown(m_axi_arlen))  unknown("m_axi_arlen with arvalid", m_axi_arlen);
      end
      if (m_axi_wvalid === 1'b1) begin
        if ($isunknown(m_axi_wlast)) unknown("m_axi_wlast with wvalid", m_axi_wlast);
        if ($isunknown(m_axi_wstrb)) unknown("m_axi_wstrb with wvalid", m_axi_wstrb);
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown("m_axis_tdata with tvalid", m_axis_tdata);
    end
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      apb_checks++;
      if ($isunknown(apb_pready))  unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr);
      if ($isunknown(irq))         unknown("irq", irq);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
        unknown("apb_prdata with pready", apb_prdata);
      end
    end
  end

  // TDO changes on the falling edge, so it is checked on the rising one
  always @(posedge tck) begin
    if (tap_checking) begin
      tap_checks++;
      if ($isunknown(tdo)) unknown("tdo", tdo);
    end
  end

  // -------------------------------------------------------------------------
  // TAP access
  // -------------------------------------------------------------------------
  // Test-Logic-Reset to Shift-DR, then 32 bits of IDCODE
  task automatic read_idcode(output logic [31:0] idcode);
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
    @(negedge tck);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  string case_directory = "tests/cases/stream_end";

  initial begin
    logic [31:0] data;

    void'($value$plusargs("case=%s", case_directory));
    u_case.load(case_directory);
    u_memory.load_rules({case_directory, "/rules.hex"});

    // Resets assert from the unknown start and are held their minimum length
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk);
        core_checking = 1;
        repeat (29) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        apb_checking = 1;
        repeat (1) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        tap_checking = 1;
        #0.1;
        trst_n = 1'b1;
      end
    join

    // Registers, then the case's packets once the lanes are up
    apb_read(12'h000, data);
    if (data !== 32'h4453_4501) begin
      errors++;
      $display("ERROR: ID reads %h", data);
    end
    apb_write(12'h018, PAGE_BASE[31:0]);
    apb_write(12'h01C, 32'(PAGE_BASE[39:32]));
    apb_write(12'h020, RULE_BASE[31:0]);
    apb_write(12'h024, 32'(RULE_BASE[39:32]));
    apb_write(12'h014, 32'h0000_000F);
    apb_write(12'h004, 32'h0000_0001);
    read_idcode(data);
    if (data !== 32'h1D5E_0001) begin
      errors++;
      $display("ERROR: IDCODE reads %h", data);
    end

    u_case.send_packets(u_case.packet_count);
    fork
      begin
        wait (u_case.reports_left() == 0);
      end
      begin
        #200_000;
      end
    join_any
    disable fork;
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(12'h00C, data);
    $display("STATUS %h, %0d reports received, %0d left", data, u_case.received, u_case.reports_left());
    if ($isunknown(data)) begin
      errors++;
      $display("ERROR: STATUS has unknown bits");
    end

    $display("checked %0d clk, %0d pclk and %0d tck edges; %0d AXI addresses; %0d rule and %0d page beats read, %0d page beats written",
             core_checks, apb_checks, tap_checks, address_checks, u_memory.rule_beats_read,
             u_memory.page_beats_read, u_memory.page_beats_written);
    errors += u_memory.errors + u_case.errors;
    u_case.show_missing();
    if (u_case.reports_left() != 0 || u_memory.rule_beats_read == 0 || address_checks == 0) begin
      errors++;
      $display("ERROR: the run did not reach the traffic it checks");
    end
    if (errors == 0) begin
      $display("PASS xcheck: no control output unknown after reset, case %s", case_directory);
    end else begin
      $fatal(1, "FAIL xcheck: %0d unknown outputs or errors", errors);
    end
    $finish;
  end

endmodule
