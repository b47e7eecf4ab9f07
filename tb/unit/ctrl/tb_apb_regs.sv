// ---------------------------------------------------------------------------
// tb_apb_regs.sv  Register block test over APB and both resets
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_apb_regs;

  localparam int CLK_HALF  = 444;
  localparam int PCLK_HALF = 5000;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic        pclk = 1'b0;
  logic        clk  = 1'b0;
  logic        presetn = 1'b1;
  logic        rst_n   = 1'b1;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        ctl_enable;
  logic [1:0]  ctl_power_policy;
  logic [23:0] ctl_idle_timeout;
  logic [27:0] ctl_page_base;
  logic [27:0] ctl_rule_base;
  logic        cmd_rule_load;
  logic        sts_ready = 1'b0;
  logic        sts_rule_busy = 1'b0;
  logic        sts_rules_valid = 1'b0;
  logic [7:0]  sts_rule_gen = '0;
  logic [3:0]  sts_lane_busy = '0;
  logic        seq_lanes_on = 1'b0;
  logic        evt_power_fault = 1'b0;
  logic        evt_rule_done = 1'b0;
  logic        evt_flow_lost = 1'b0;
  logic        evt_axi_error = 1'b0;

  dse_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (1'b0),
    .reset_n_out (apb_rst_n)
  );

  dse_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_rst_n)
  );

  dse_apb_regs dut (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_paddr        (paddr),
    .apb_pwdata       (pwdata),
    .apb_pstrb        (pstrb),
    .apb_pprot        (pprot),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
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
  // Clocks, with a random phase between them
  // -------------------------------------------------------------------------
  int unsigned seed;
  int          clk_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    clk_offset = 1 + ($urandom(seed) % (2 * CLK_HALF));
    #(clk_offset);
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  always #(PCLK_HALF) pclk = ~pclk;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int errors = 0;
  int rule_load_pulses = 0;
  int pready_in_reset = 0;
  int in_flight_errors = 0;
  int in_flight_landed = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (cmd_rule_load && core_rst_n) begin
      rule_load_pulses++;
    end
  end

  // No transfer completes while the APB side is in reset
  always @(posedge pclk) begin
    if (!presetn && pready) begin
      pready_in_reset++;
    end
  end

  // -------------------------------------------------------------------------
  // APB master; called just after a rising pclk edge
  // -------------------------------------------------------------------------
  logic [31:0] read_data;
  logic        error;

  task automatic apb_access(input logic write_access, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe,
                            input logic [2:0] protection,
                            output logic [31:0] data_out, output logic error_out);
    int wait_cycles;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write_access;
    paddr   = address;
    pwdata  = data;
    pstrb   = write_access ? strobe : 4'h0;
    pprot   = protection;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles > 100) begin
        check(0, $sformatf("transfer at 0x%03x never completed", address));
        break;
      end
    end
    data_out  = prdata;
    error_out = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic expect_error = 1'b0,
                                input logic [2:0] protection = 3'b001);
    logic [31:0] unused;
    logic        error_seen;
    apb_access(1'b1, address, data, strobe, protection, unused, error_seen);
    check(error_seen == expect_error,
          $sformatf("write 0x%03x: pslverr %0b, expected %0b", address, error_seen, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic expect_error = 1'b0);
    logic [31:0] data_seen;
    logic        error_seen;
    apb_access(1'b0, address, 32'h0, 4'h0, 3'b001, data_seen, error_seen);
    check(error_seen == expect_error,
          $sformatf("read 0x%03x: pslverr %0b, expected %0b", address, error_seen, expect_error));
    check(data_seen == expected,
          $sformatf("read 0x%03x: 0x%08x, expected 0x%08x", address, data_seen, expected));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // -------------------------------------------------------------------------
  // Register map values
  // -------------------------------------------------------------------------
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CONTROL      = 12'h004;
  localparam logic [11:0] COMMAND      = 12'h008;
  localparam logic [11:0] STATUS       = 12'h00C;
  localparam logic [11:0] IRQ_STATUS   = 12'h010;
  localparam logic [11:0] IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] PAGE_BASE_LO = 12'h018;
  localparam logic [11:0] PAGE_BASE_HI = 12'h01C;
  localparam logic [11:0] RULE_BASE_LO = 12'h020;
  localparam logic [11:0] RULE_BASE_HI = 12'h024;
  localparam logic [11:0] IDLE_TIMEOUT = 12'h028;

  task automatic check_reset_values();
    read_register(ID,           32'h4453_4501);
    read_register(CONTROL,      32'h0);
    read_register(COMMAND,      32'h0);
    read_register(IRQ_STATUS,   32'h0);
    read_register(IRQ_ENABLE,   32'h0);
    read_register(PAGE_BASE_LO, 32'h0);
    read_register(PAGE_BASE_HI, 32'h0);
    read_register(RULE_BASE_LO, 32'h0);
    read_register(RULE_BASE_HI, 32'h0);
    read_register(IDLE_TIMEOUT, 32'h0001_0000);
  endtask

  // -------------------------------------------------------------------------
  // Core reset during one transfer
  // -------------------------------------------------------------------------
  // The write sets CONTROL.ENABLE; the reset starts a given time after the
  // setup phase. The write may land only before the reset, and a transfer
  // that ends without error must have landed.
  task automatic core_reset_in_flight(input int delay_ps, input int length_cycles);
    logic [31:0] unused;
    logic        error_seen;
    bit          landed_before;
    bit          landed_after;
    bit          reset_started;
    landed_before = 0;
    landed_after  = 0;
    reset_started = 0;
    fork
      apb_access(1'b1, CONTROL, 32'h1, 4'hF, 3'b001, unused, error_seen);
      begin
        #(delay_ps);
        landed_before = ctl_enable;
        reset_started = 1;
        rst_n = 1'b0;
        clk_cycles(length_cycles);
        rst_n = 1'b1;
      end
    join
    // Watch long enough for a late write to land
    repeat (400) begin
      @(posedge clk);
      if (ctl_enable && reset_started && rst_n && core_rst_n) begin
        landed_after = 1;
      end
    end
    pclk_cycles(1);
    check(!landed_after, $sformatf("write landed after a core reset (delay %0d ps)", delay_ps));
    check(error_seen || landed_before,
          $sformatf("write neither landed nor ended with pslverr (delay %0d ps)", delay_ps));
    in_flight_errors += int'(error_seen);
    in_flight_landed += int'(landed_before);
    // Return to a known state for the next case
    if (ctl_enable) begin
      write_register(CONTROL, 32'h0);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    logic [31:0] unused;
    logic        error_seen;

    // Both resets, falling after time 0 so that the synchronizers see an edge
    #1;
    presetn = 1'b0;
    rst_n   = 1'b0;
    #(20 * PCLK_HALF);
    presetn = 1'b1;
    rst_n   = 1'b1;
    pclk_cycles(4);

    // Reset values and ID
    check_reset_values();
    check(ctl_idle_timeout == 24'h01_0000, "ctl_idle_timeout reset value");

    // Read and write of every writable register
    write_register(CONTROL,      32'hFFFF_FFFF);
    read_register(CONTROL,       32'h0000_0007);
    check(ctl_enable == 1'b1 && ctl_power_policy == 2'd3, "CONTROL outputs");
    write_register(CONTROL,      32'h0000_0004);
    read_register(CONTROL,       32'h0000_0004);
    check(ctl_enable == 1'b0 && ctl_power_policy == 2'd2, "CONTROL outputs after rewrite");
    write_register(PAGE_BASE_LO, 32'hFFFF_FFFF);
    read_register(PAGE_BASE_LO,  32'hFFFF_F000);
    write_register(PAGE_BASE_HI, 32'hFFFF_FFA5);
    read_register(PAGE_BASE_HI,  32'h0000_00A5);
    check(ctl_page_base == 28'hA5F_FFFF, "ctl_page_base");
    write_register(RULE_BASE_LO, 32'h1234_5678);
    read_register(RULE_BASE_LO,  32'h1234_5000);
    write_register(RULE_BASE_HI, 32'h0000_003C);
    read_register(RULE_BASE_HI,  32'h0000_003C);
    check(ctl_rule_base == 28'h3C1_2345, "ctl_rule_base");
    write_register(IDLE_TIMEOUT, 32'hABCD_EF12);
    read_register(IDLE_TIMEOUT,  32'h00CD_EF12);
    check(ctl_idle_timeout == 24'hCD_EF12, "ctl_idle_timeout");
    write_register(IRQ_ENABLE,   32'hFFFF_FFF5);
    read_register(IRQ_ENABLE,    32'h0000_0005);

    // Byte strobes
    write_register(IDLE_TIMEOUT, 32'h0011_2233, 4'b0010);
    read_register(IDLE_TIMEOUT,  32'h00CD_2212);
    write_register(IDLE_TIMEOUT, 32'h0011_2233, 4'b0101);
    read_register(IDLE_TIMEOUT,  32'h0011_2233);
    write_register(PAGE_BASE_LO, 32'h0000_0000, 4'b0100);
    read_register(PAGE_BASE_LO,  32'hFF00_F000);
    write_register(PAGE_BASE_LO, 32'h0000_0000, 4'b0010);
    read_register(PAGE_BASE_LO,  32'hFF00_0000);
    write_register(CONTROL,      32'h0000_0003, 4'b1110);
    read_register(CONTROL,       32'h0000_0004);
    write_register(CONTROL,      32'h0000_0000, 4'b0000);
    read_register(CONTROL,       32'h0000_0004);

    // Unmapped, read-only and unprivileged accesses
    read_register(12'h02C,       32'h0, 1'b1);
    read_register(12'hFFC,       32'h0, 1'b1);
    write_register(12'h02C,      32'hFFFF_FFFF, 4'hF, 1'b1);
    write_register(12'h800,      32'hFFFF_FFFF, 4'hF, 1'b1);
    write_register(ID,           32'h0, 4'hF, 1'b1);
    read_register(ID,            32'h4453_4501);
    write_register(STATUS,       32'hFFFF_FFFF, 4'hF, 1'b1);
    write_register(CONTROL,      32'h0000_0001, 4'hF, 1'b1, 3'b000);
    write_register(CONTROL,      32'h0000_0001, 4'hF, 1'b1, 3'b110);
    read_register(CONTROL,       32'h0000_0004);
    write_register(COMMAND,      32'h0000_0001, 4'hF, 1'b1, 3'b010);
    write_register(IRQ_ENABLE,   32'h0000_0000, 4'hF, 1'b1, 3'b000);
    read_register(IRQ_ENABLE,    32'h0000_0005);
    apb_access(1'b0, IRQ_ENABLE, 32'h0, 4'h0, 3'b000, unused, error_seen);
    check(!error_seen && unused == 32'h5, "unprivileged read must succeed");
    read_register(IDLE_TIMEOUT,  32'h0011_2233);
    read_register(PAGE_BASE_HI,  32'h0000_00A5);
    read_register(RULE_BASE_LO,  32'h1234_5000);

    // Rule load command
    clk_cycles(4);
    check(rule_load_pulses == 0, "unprivileged COMMAND write started a rule load");
    write_register(COMMAND,      32'h0000_0001);
    clk_cycles(4);
    check(rule_load_pulses == 1, $sformatf("COMMAND gave %0d pulses, expected 1", rule_load_pulses));
    write_register(COMMAND,      32'h0000_0000);
    write_register(COMMAND,      32'h0000_0001, 4'b1110);
    clk_cycles(4);
    check(rule_load_pulses == 1, "COMMAND without RULE_LOAD or strobe started a load");
    read_register(COMMAND,       32'h0);

    // Status fields
    sts_ready       = 1'b1;
    sts_rules_valid = 1'b0;
    seq_lanes_on    = 1'b1;
    sts_rule_busy   = 1'b0;
    sts_lane_busy   = 4'b1010;
    sts_rule_gen    = 8'h5C;
    read_register(STATUS,        32'h005C_00A5);
    sts_ready       = 1'b0;
    sts_rules_valid = 1'b1;
    seq_lanes_on    = 1'b0;
    sts_rule_busy   = 1'b1;
    sts_lane_busy   = 4'b0101;
    sts_rule_gen    = 8'hA3;
    read_register(STATUS,        32'h00A3_005A);

    // Interrupts
    write_register(IRQ_ENABLE,   32'h0);
    @(posedge clk);
    evt_axi_error = 1'b1;
    @(posedge clk);
    evt_axi_error = 1'b0;
    @(posedge clk);
    evt_flow_lost = 1'b1;
    @(posedge clk);
    evt_flow_lost = 1'b0;
    pclk_cycles(6);
    read_register(IRQ_STATUS,    32'h0000_000C);
    check(irq == 1'b0, "irq with IRQ_ENABLE 0");
    write_register(IRQ_ENABLE,   32'h0000_0008);
    pclk_cycles(6);
    check(irq == 1'b1, "irq with AXI_ERROR enabled");
    write_register(IRQ_STATUS,   32'h0000_0004);
    read_register(IRQ_STATUS,    32'h0000_0008);
    check(irq == 1'b1, "irq after clearing another bit");
    write_register(IRQ_STATUS,   32'h0000_0008, 4'b1110);
    read_register(IRQ_STATUS,    32'h0000_0008);
    write_register(IRQ_STATUS,   32'h0000_0008);
    read_register(IRQ_STATUS,    32'h0000_0000);
    pclk_cycles(6);
    check(irq == 1'b0, "irq after W1C");
    @(posedge clk);
    evt_power_fault = 1'b1;
    @(posedge clk);
    evt_power_fault = 1'b0;
    @(posedge clk);
    evt_rule_done = 1'b1;
    @(posedge clk);
    evt_rule_done = 1'b0;
    pclk_cycles(2);
    read_register(IRQ_STATUS,    32'h0000_0003);
    write_register(IRQ_ENABLE,   32'h0000_0002);
    pclk_cycles(6);
    check(irq == 1'b1, "irq with RULE_LOAD_DONE enabled");

    // An event held through a clearing write stays set
    evt_rule_done = 1'b1;
    write_register(IRQ_STATUS,   32'h0000_0003);
    evt_rule_done = 1'b0;
    read_register(IRQ_STATUS,    32'h0000_0002);
    write_register(IRQ_STATUS,   32'h0000_0002);
    read_register(IRQ_STATUS,    32'h0000_0000);
    pclk_cycles(6);
    check(irq == 1'b0, "irq after clearing all");

    // presetn alone at its minimum length keeps the registers and clears irq
    evt_power_fault = 1'b1;
    @(posedge clk);
    evt_power_fault = 1'b0;
    write_register(IRQ_ENABLE,   32'h0000_0001);
    pclk_cycles(6);
    check(irq == 1'b1, "irq before presetn");
    presetn = 1'b0;
    pclk_cycles(1);
    check(irq == 1'b0, "irq during presetn");
    pclk_cycles(3);
    presetn = 1'b1;
    // Access in the first cycle after presetn ends, which the synchronizer
    // still holds in reset for two cycles
    apb_access(1'b0, IRQ_ENABLE, 32'h0, 4'h0, 3'b001, unused, error_seen);
    check(!error_seen && unused == 32'h1, "access right after presetn");
    read_register(IDLE_TIMEOUT,  32'h0011_2233);
    pclk_cycles(6);
    check(irq == 1'b1, "irq after presetn");
    write_register(IRQ_STATUS,   32'h0000_000F);
    write_register(IRQ_ENABLE,   32'h0000_0000);

    // presetn in the middle of a transfer
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          psel    = 1'b1;
          penable = 1'b0;
          pwrite  = 1'b0;
          paddr   = ID;
          @(posedge pclk);
          #1;
          penable = 1'b1;
        end
        begin
          pclk_cycles(delay);
          presetn = 1'b0;
          pclk_cycles(4);
          presetn = 1'b1;
          psel    = 1'b0;
          penable = 1'b0;
        end
      join
      pclk_cycles(2);
      read_register(ID,          32'h4453_4501);
      read_register(IDLE_TIMEOUT, 32'h0011_2233);
    end
    check(pready_in_reset == 0, $sformatf("pready high in %0d cycles of presetn", pready_in_reset));

    // An access while the core is in reset has no effect
    rst_n = 1'b0;
    clk_cycles(40);
    read_register(ID,            32'h0, 1'b1);
    write_register(CONTROL,      32'h0000_0001, 4'hF, 1'b1);
    write_register(COMMAND,      32'h0000_0001, 4'hF, 1'b1);
    read_register(CONTROL,       32'h0, 1'b1);
    rst_n = 1'b1;
    // Access in the first cycle after the core reset ends
    apb_access(1'b0, ID, 32'h0, 4'h0, 3'b001, unused, error_seen);
    check((error_seen && unused == 32'h0) || (!error_seen && unused == 32'h4453_4501),
          "access right after core reset");
    pclk_cycles(4);
    check_reset_values();
    check(rule_load_pulses == 1, "COMMAND during core reset started a load");

    // A core reset of minimum length in each part of a write transfer
    for (int delay = 0; delay < 16 * PCLK_HALF; delay += 1700) begin
      core_reset_in_flight(delay, 32);
    end
    for (int delay = 0; delay < 16 * PCLK_HALF; delay += 2300) begin
      core_reset_in_flight(delay, 200);
    end

    $display("core reset in flight: %0d refused, %0d landed before the reset",
             in_flight_errors, in_flight_landed);
    check(in_flight_errors > 0 && in_flight_landed > 0, "core reset sweep missed an outcome");

    // Both resets together, then traffic
    presetn = 1'b0;
    rst_n   = 1'b0;
    pclk_cycles(4);
    presetn = 1'b1;
    rst_n   = 1'b1;
    pclk_cycles(4);
    check_reset_values();
    for (int index = 0; index < 20; index++) begin
      logic [31:0] value;
      value = $urandom();
      write_register(IDLE_TIMEOUT, value);
      read_register(IDLE_TIMEOUT, {8'h0, value[23:0]});
    end

    if (errors == 0) begin
      $display("PASS tb_apb_regs");
    end else begin
      $fatal(1, "FAIL tb_apb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
