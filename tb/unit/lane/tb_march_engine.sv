// ---------------------------------------------------------------------------
// tb_march_engine.sv  March C- engine test with injected cell faults
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_march_engine;

  localparam int CLK_HALF = 444;
  localparam int COUNT    = 3;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic              busy;
  logic              done;
  logic [COUNT-1:0]  fail;
  logic              test_select;
  logic              test_enable;
  logic              test_write;
  logic [7:0]        test_address;
  logic [31:0]       test_write_data;
  logic [31:0]       macro_data [COUNT];
  logic [COUNT*32-1:0] read_data;
  logic [7:0]        last_read_address;

  // Fault: one bit of one word reads as 1
  int                stuck_macro;
  int                stuck_address;
  int                stuck_bit;
  int                errors;
  longint            cycle;
  longint            start_cycle;

  always #(CLK_HALF) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dse_march_engine #(
    .COUNT      (COUNT),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .busy            (busy),
    .done            (done),
    .fail            (fail),
    .test_select     (test_select),
    .test_enable     (test_enable),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_write_data (test_write_data),
    .read_data       (read_data)
  );

  for (genvar macro = 0; macro < COUNT; macro++) begin : g_macro
    dse_sram_256x32 u_sram (
      .clk             (clk),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (8'd0),
      .write_data      (32'd0),
      .read_data       (macro_data[macro]),
      .test_select     (test_select),
      .test_enable     (test_enable),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_write_data (test_write_data)
    );

    // Stuck-at-one cell on the read path
    assign read_data[32*macro +: 32] = macro_data[macro]
      | (((stuck_macro == macro) && (last_read_address == 8'(stuck_address))) ? (32'd1 << stuck_bit) : 32'd0);
  end

  always @(posedge clk) begin
    if (test_enable && !test_write) last_read_address <= test_address;
  end

  task automatic run(string name, int macro, logic [COUNT-1:0] want);
    stuck_macro   = macro;
    stuck_address = $urandom_range(255);
    stuck_bit     = $urandom_range(31);
    @(negedge clk);
    start <= 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start <= 1'b0;
    if (done) begin
      $error("%s: done still set after start", name);
      errors++;
    end
    while (!done) @(posedge clk);
    $display("FIGURE march_cycles %0d", cycle - start_cycle);
    if (fail !== want) begin
      $error("%s: fail %b, expected %b", name, fail, want);
      errors++;
    end
    if (busy || test_select) begin
      $error("%s: busy after done", name);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (done || busy || fail != 0) begin
      $error("outputs not clear after reset");
      errors++;
    end
    run("clean", -1, 3'b000);
    run("macro 1 stuck", 1, 3'b010);
    run("macro 2 stuck", 2, 3'b100);
    run("clean again", -1, 3'b000);
    repeat (10) @(posedge clk);
    if (!done) begin
      $error("done not held");
      errors++;
    end
    if (errors == 0) $display("TEST PASS tb_march_engine");
    else $display("TEST FAIL tb_march_engine: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $error("watchdog expired");
    $finish;
  end

endmodule
