// ---------------------------------------------------------------------------
// tb_bist_netlist.sv  Memory BIST of all 60 macros from the TAP
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bist_netlist;

  import bist_pkg::*;

  localparam real          CLK_HALF      = 0.444;
  localparam real          CLK_PERIOD    = 2.0 * CLK_HALF;
  localparam real          PCLK_HALF     = 5.0;
  localparam real          TCK_HALF      = 20.0;
  localparam real          TCK_PERIOD    = 2.0 * TCK_HALF;
  localparam int           MACROS        = 60;
  localparam logic [3:0]   IR_IDCODE     = 4'b0001;
  localparam logic [3:0]   IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]   IR_MBIST_STAT = 4'b1001;
  localparam logic [31:0]  IDCODE_VALUE  = 32'h1D5E_0001;
  localparam logic [31:0]  STATUS_UP     = 32'h0000_0007;
  localparam logic [31:0]  STATUS_BUSY   = 32'h0000_00F8;

  // March C- takes 10 accesses a word, 18.2 us on the 2,048-word context
  // macros, so ten times that is a run that will not finish
  localparam real          BIST_LIMIT_NS  = 200_000.0;
  localparam real          SETUP_LIMIT_NS = 100_000.0;
  localparam real          RUN_LIMIT_NS   = 400_000.0;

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
  logic          s_axis_tready;
  logic          m_axis_tvalid;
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
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [2:0]    apb_pprot;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          pwr_req;
  logic          pwr_good;

  // BIST runs outside test mode, with the lanes powered by the sequencer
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
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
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
  // Clocks at unrelated phases, memory, regulator, APB and TAP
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

  // The memory answers the rule load after power-up with zeros
  bench_memory u_memory (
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

  bench_regulator u_regulator (
    .pwr_req  (pwr_req),
    .pwr_good (pwr_good)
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

  dse_tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Access monitors in every macro model, found by module name so that any
  // netlist's instance names serve
  bind fakeram_256x128  bist_access_monitor #(.MACRO_TYPE("256x128"), .WORDS(256))
    u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram_256x64   bist_access_monitor #(.MACRO_TYPE("256x64"), .WORDS(256))
    u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_256x32  bist_access_monitor #(.MACRO_TYPE("256x32"), .WORDS(256))
    u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_2048x39 bist_access_monitor #(.MACRO_TYPE("2048x39"), .WORDS(2048))
    u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_256x256 bist_access_monitor #(.MACRO_TYPE("256x256"), .WORDS(256))
    u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  // -------------------------------------------------------------------------
  // Macros in the order of the MBIST_STAT fail bits
  // -------------------------------------------------------------------------
  string macro_path [MACROS];
  string macro_name [MACROS];

  function automatic void name_macros();
    int index = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int window = 0; window < 8; window++) begin
        macro_path[index] = $sformatf("u_lane%0d.u_copy.g_window[%0d].u_sram.u_macro", lane, window);
        macro_name[index] = $sformatf("lane %0d window %0d", lane, window);
        index++;
      end
      for (int transition = 0; transition < 4; transition++) begin
        macro_path[index] = $sformatf("u_lane%0d.u_scanner.g_transition[%0d].u_sram.u_macro", lane, transition);
        macro_name[index] = $sformatf("lane %0d transitions %0d", lane, transition);
        index++;
      end
      macro_path[index] = $sformatf("u_lane%0d.u_decoder.u_literal_table.u_macro", lane);
      macro_name[index] = $sformatf("lane %0d literal/length table", lane);
      index++;
      macro_path[index] = $sformatf("u_lane%0d.u_decoder.u_distance_table.u_macro", lane);
      macro_name[index] = $sformatf("lane %0d distance table", lane);
      index++;
    end
    macro_path[56] = "u_data_path.u_flow_context.u_record_low.u_macro";
    macro_name[56] = "context 0";
    macro_path[57] = "u_data_path.u_flow_context.u_record_high.u_macro";
    macro_name[57] = "context 1";
    macro_path[58] = "u_data_path.u_dispatcher.u_park.u_macro";
    macro_name[58] = "staging 0";
    macro_path[59] = "u_data_path.u_pager.u_stage.u_macro";
    macro_name[59] = "staging 1";
  endfunction

  function automatic int macro_index(string path);
    for (int index = 0; index < MACROS; index++) begin
      if (ends_with(path, {"dut.", macro_path[index]})) begin
        return index;
      end
    end
    return -1;
  endfunction

  // -------------------------------------------------------------------------
  // Failure
  // -------------------------------------------------------------------------
  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void stop(string text);
    $fatal(1, "FAIL bist %s: %s", run_label(), text);
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic string run_label();
    return run_name == "" ? "clean" : run_name;
  endfunction

  initial begin
    #(RUN_LIMIT_NS);
    stop($sformatf("the run did not finish in %0.0f ns", RUN_LIMIT_NS));
  end

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------
  // Resets at least their minimum lengths (interface, section 7). The lanes
  // then power up under the reset policy (always on) and load the rules from
  // RULE_BASE's reset value, and a run may start once STATUS shows them on
  // and idle with CONTROL.ENABLE at 0 (interface, sections 4.2 and 5.1).
  task automatic bring_up();
    logic [31:0] data;
    bit          slverr;
    real         deadline;

    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #200.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    u_apb.read(12'h000, data, slverr);
    if (data !== 32'h4453_4501) begin
      stop($sformatf("ID reads %h", data));
    end
    u_apb.read(12'h004, data, slverr);
    if (data !== 32'h0000_0000) begin
      stop($sformatf("CONTROL reads %h, not ENABLE 0 with the policy always on", data));
    end

    deadline = $realtime + SETUP_LIMIT_NS;
    do begin
      u_apb.read(12'h00C, data, slverr);
      if ($realtime > deadline) begin
        stop($sformatf("STATUS reads %h %0.0f ns after the resets, not ready with the lanes on and idle", data,
                       SETUP_LIMIT_NS));
      end
    end while ((data & (STATUS_UP | STATUS_BUSY)) !== STATUS_UP);
    $display("lanes on and idle, rules loaded, at %0.1f ns (STATUS %h)", $realtime, data);
  endtask

  task automatic check_idcode();
    logic [63:0] captured;
    u_tap.reset_by_tms();
    u_tap.instruction(IR_IDCODE);
    u_tap.data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      stop($sformatf("IDCODE reads %h", captured[31:0]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Memory BIST
  // -------------------------------------------------------------------------
  logic [61:0] status;
  real         run_ns;
  real         done_ns;
  int          status_reads;

  task automatic run_bist();
    logic [63:0] captured;
    real         deadline;

    // RUN set, then read back
    u_tap.instruction(IR_MBIST_CTRL);
    counting = 1;
    u_tap.data(2, 64'h1, captured);
    run_ns = $realtime;
    u_tap.data(2, 64'h1, captured);
    if (captured[1:0] !== 2'b01) begin
      stop($sformatf("MBIST_CTRL reads %b after RUN was set", captured[1:0]));
    end

    // Status until DONE
    u_tap.instruction(IR_MBIST_STAT);
    deadline     = $realtime + BIST_LIMIT_NS;
    status_reads = 0;
    do begin
      u_tap.data(62, 64'h0, captured);
      status = captured[61:0];
      status_reads++;
      if ($isunknown(status)) begin
        stop($sformatf("MBIST_STAT read %0d has unknown bits: %b", status_reads, status));
      end
      if (status_reads == 1 && status[0]) begin
        stop("MBIST_STAT shows DONE at the first read after RUN was set, so the run cannot be told from a stale one");
      end
      if ($realtime > deadline) begin
        stop($sformatf("MBIST_STAT shows no DONE %0.0f ns after RUN was set", BIST_LIMIT_NS));
      end
    end while (!status[0]);
    done_ns  = $realtime;
    counting = 0;

    // RUN cleared, which ends the run and clears the status
    u_tap.instruction(IR_MBIST_CTRL);
    u_tap.data(2, 64'h0, captured);
    u_tap.instruction(IR_MBIST_STAT);
    u_tap.data(62, 64'h0, captured);
    if (captured[61:0] !== '0) begin
      error($sformatf("MBIST_STAT reads %016h after RUN was cleared, not all zeros", captured[61:0]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  logic [MACROS-1:0] expected;
  string             planned [MACROS];

  task automatic check_plan();
    int index;
    expected = '0;
    foreach (plan[entry]) begin
      index = -1;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (plan[entry].macro == macro_path[macro]) begin
          index = macro;
        end
      end
      if (index < 0) begin
        stop($sformatf("the plan names %s, which is no macro of the fail bits", plan[entry].macro));
      end
      if (expected[index]) begin
        stop($sformatf("the plan has two faults in %s", macro_name[index]));
      end
      expected[index] = 1'b1;
      planned[index]  = {plan[entry].kind_name, " at ", describe(plan[entry])};
    end
    if (planted != plan.size()) begin
      stop($sformatf("%0d faults planned and %0d planted; a planned macro is missing from the netlist", plan.size(), planted));
    end
  endtask

  // Every macro must have had the whole March C-: 5 reads and 5 writes a word
  task automatic check_accesses();
    int seen [MACROS];
    int index;
    foreach (seen[macro]) begin
      seen[macro] = 0;
    end
    if (accesses.size() != MACROS) begin
      error($sformatf("%0d macro models in the design, not %0d", accesses.size(), MACROS));
    end
    foreach (accesses[record]) begin
      index = macro_index(accesses[record].path);
      if (index < 0) begin
        error($sformatf("macro model %s is not one of the fail bits", accesses[record].path));
        continue;
      end
      seen[index]++;
      if (accesses[record].reads != 5 * accesses[record].words || accesses[record].writes != 5 * accesses[record].words) begin
        error($sformatf("%s had %0d reads and %0d writes, not %0d of each", macro_name[index], accesses[record].reads,
                        accesses[record].writes, 5 * accesses[record].words));
      end
      if (accesses[record].unknown != 0) begin
        error($sformatf("%s had %0d accesses with unknown enable or write", macro_name[index], accesses[record].unknown));
      end
    end
    foreach (seen[macro]) begin
      if (seen[macro] != 1) begin
        error($sformatf("%s has %0d macro models in the design", macro_name[macro], seen[macro]));
      end
    end
  endtask

  task automatic check_status();
    logic [MACROS-1:0] failing;
    failing = status[61:2];
    for (int macro = 0; macro < MACROS; macro++) begin
      if (expected[macro] && failing[macro]) begin
        $display("FAULT %s %s: reported", padded(macro_name[macro], 28), planned[macro]);
      end else if (expected[macro]) begin
        error($sformatf("%s holds %s, but its fail bit is 0", macro_name[macro], planned[macro]));
      end else if (failing[macro]) begin
        error($sformatf("%s holds no fault, but its fail bit is 1", macro_name[macro]));
      end
    end
    if (status[1] !== |expected) begin
      error($sformatf("FAIL (any macro) reads %b with %0d faults planted", status[1], plan.size()));
    end
    $display("MBIST_STAT %016h: DONE %b, FAIL %b, %0d of %0d macros pass, %0d fail", status, status[0], status[1],
             MACROS - $countones(failing), MACROS, $countones(failing));
  endtask

  // Cycles from the first access of a macro to its last, by macro type, and
  // over all macros
  task automatic report_cycles();
    string   types [5] = '{"256x128", "256x64", "256x32", "2048x39", "256x256"};
    longint  span;
    longint  longest;
    int      count;
    int      words;
    real     first_ns;
    real     last_ns;

    first_ns = -1.0;
    last_ns  = 0.0;
    foreach (types[kind]) begin
      longest = 0;
      count   = 0;
      words   = 0;
      foreach (accesses[record]) begin
        if (accesses[record].macro_type != types[kind] || accesses[record].first_cycle < 0) begin
          continue;
        end
        count++;
        words = accesses[record].words;
        span  = accesses[record].last_cycle - accesses[record].first_cycle + 1;
        longest = span > longest ? span : longest;
        if (first_ns < 0.0 || accesses[record].first_ns < first_ns) begin
          first_ns = accesses[record].first_ns;
        end
        if (accesses[record].last_ns > last_ns) begin
          last_ns = accesses[record].last_ns;
        end
      end
      $display("CYCLES %s %2d macros of %4d words: %6d cycles from first to last access (%0d a word)", padded(types[kind], 8),
               count, words, longest, words == 0 ? 0 : longest / words);
    end
    $display("CYCLES total    all %0d macros: %6d clk cycles from the first access to the last, %0.1f ns", MACROS,
             $rtoi((last_ns - first_ns) / CLK_PERIOD + 1.5), last_ns - first_ns + CLK_PERIOD);
    $display("CYCLES TAP      RUN update to the status read that showed DONE: %0d tck cycles (%0.1f ns, %0d status reads)",
             $rtoi((done_ns - run_ns) / TCK_PERIOD + 0.5), done_ns - run_ns, status_reads);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  string delays = "zero";

  initial begin
    name_macros();
    read_plan();
    void'($value$plusargs("delays=%s", delays));

    bring_up();
    check_idcode();
    check_plan();
    run_bist();

    check_status();
    check_accesses();
    report_cycles();
    errors += u_memory.errors;
    if (errors != 0) begin
      stop($sformatf("%0d errors", errors));
    end
    if (run_name == "") begin
      $display("PASS bist clean, %s delays: all %0d macros pass March C- from the TAP, each with 10 accesses a word",
               delays, MACROS);
    end else begin
      $display("PASS bist %s, %s delays: each of the %0d planted faults reported at its macro, the other %0d macros pass",
               run_name, delays, plan.size(), MACROS - plan.size());
    end
    $finish;
  end

endmodule
