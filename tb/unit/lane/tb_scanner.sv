// ---------------------------------------------------------------------------
// tb_scanner.sv  Scanner test against a random automaton
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_scanner;

  import dse_pkg::*;

  localparam int CLK_HALF = 444;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           in_valid = 1'b0;
  logic [1:0]     in_kind = '0;
  logic [7:0]     in_value = '0;
  logic           in_ready;
  logic           keep_rows = 1'b0;
  logic           hold = 1'b0;
  logic           rule_write = 1'b0;
  logic [8:0]     rule_index = '0;
  logic [255:0]   rule_data = '0;
  logic           state_load = 1'b0;
  logic [7:0]     state_value = '0;
  logic           offset_load = 1'b0;
  logic [39:0]    offset_value = '0;
  logic [7:0]     state;
  logic [39:0]    offset;
  logic           idle;
  logic [10:0]    flow = 11'd1234;
  logic           match_credit = 1'b0;
  logic           match_valid;
  logic [63:0]    match_data;
  logic [255:0]   mbist_read_data;

  always #(CLK_HALF) clk = !clk;

  dse_scanner u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_value         (in_value),
    .in_ready         (in_ready),
    .keep_rows        (keep_rows),
    .hold             (hold),
    .rule_write       (rule_write),
    .rule_index       (rule_index),
    .rule_data        (rule_data),
    .state_load       (state_load),
    .state_value      (state_value),
    .offset_load      (offset_load),
    .offset_value     (offset_value),
    .state            (state),
    .offset           (offset),
    .idle             (idle),
    .flow             (flow),
    .match_credit     (match_credit),
    .report_valid     (match_valid),
    .report_data      (match_data),
    .mbist_select     (1'b0),
    .mbist_enable     (1'b0),
    .mbist_write      (1'b0),
    .mbist_address    (8'd0),
    .mbist_write_data (64'd0),
    .mbist_read_data  (mbist_read_data)
  );

  // -------------------------------------------------------------------------
  // Reference automaton
  // -------------------------------------------------------------------------
  logic [7:0]  next_table  [256][16];
  logic [7:0]  match_table [256][16];
  logic [3:0]  class_table [256];
  logic [7:0]  model_state;
  longint      model_offset;
  logic [9:0]  items [$];
  logic [63:0] expected [$];
  int          errors;
  longint      cycle;
  int          gap_percent;
  int          credit_delay;
  int          credits_out;
  int          consumed;
  int          reports;
  int          seed;
  longint      first_cycle;
  longint      last_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [255:0] rule_beat(int index);
    logic [255:0] word;
    word = '0;
    if (index < 256) begin
      for (int class_index = 0; class_index < 16; class_index++) begin
        word[16*class_index +: 16] = {match_table[index][class_index], next_table[index][class_index]};
      end
    end else begin
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        word[4*byte_index +: 4] = class_table[64*(index - 256) + byte_index];
      end
    end
    return word;
  endfunction

  function automatic void random_automaton(int match_percent);
    for (int row = 0; row < 256; row++) begin
      for (int class_index = 0; class_index < 16; class_index++) begin
        next_table[row][class_index]  = 8'($urandom);
        match_table[row][class_index] = ($urandom_range(99) < match_percent)
                                        ? 8'($urandom_range(1, 255)) : 8'd0;
      end
    end
    for (int value = 0; value < 256; value++) begin
      class_table[value] = 4'($urandom);
    end
  endfunction

  // Expected reports of the items queued so far
  function automatic void add_byte(logic [7:0] value);
    logic [7:0] match_id;
    match_id    = match_table[model_state][class_table[value]];
    model_state = next_table[model_state][class_table[value]];
    if (match_id != 0) begin
      expected.push_back({1'b0, REPORT_MATCH[1:0], flow, 2'b00, match_id, 40'(model_offset)});
    end
    model_offset++;
    items.push_back({TOKEN_LITERAL, value});
  endfunction

  function automatic void add_event(logic [1:0] kind, logic [7:0] code);
    if (kind == TOKEN_END) begin
      expected.push_back({1'b0, REPORT_END[1:0], flow, 2'b00, 8'd0, 40'(model_offset)});
    end else begin
      expected.push_back({1'b0, REPORT_ERROR[1:0], flow, 2'b00, code, 40'(model_offset)});
    end
    items.push_back({kind, (kind == TOKEN_ERROR) ? code : 8'd0});
  endfunction

  // -------------------------------------------------------------------------
  // Byte source, in the manner of the copy engine's output queue
  // -------------------------------------------------------------------------
  logic taken;

  always @(posedge clk) begin
    taken = in_valid && in_ready;
    if (taken) begin
      void'(items.pop_front());
      if (in_kind == TOKEN_LITERAL) begin
        if (consumed == 0) first_cycle = cycle;
        consumed++;
        last_cycle = cycle;
      end
    end
  end

  // An item once shown stays until it is taken
  always @(negedge clk) begin
    if (in_valid && !taken) begin
      in_valid <= 1'b1;
    end else if (items.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
      in_valid <= 1'b1;
      in_kind  <= items[0][9:8];
      in_value <= items[0][7:0];
    end else begin
      in_valid <= 1'b0;
    end
    keep_rows <= items.size() != 0;
  end

  // -------------------------------------------------------------------------
  // Report sink returning each credit after a delay
  // -------------------------------------------------------------------------
  int credit_timer [$];

  always @(posedge clk) begin
    match_credit <= 1'b0;
    if (credit_timer.size() != 0) begin
      foreach (credit_timer[index]) credit_timer[index]--;
      if (credit_timer[0] <= 0) begin
        void'(credit_timer.pop_front());
        match_credit <= 1'b1;
        credits_out--;
      end
    end
    if (rst_n && match_valid) begin
      credits_out++;
      if (credits_out > REPORT_CREDITS) begin
        $error("report sent without a credit");
        errors++;
      end
      credit_timer.push_back(credit_delay);
      reports++;
      if (expected.size() == 0) begin
        $error("unexpected report %016x", match_data);
        errors++;
      end else begin
        if (match_data != expected[0]) begin
          $error("report %0d: got %016x, expected %016x", reports, match_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tasks
  // -------------------------------------------------------------------------
  task automatic load_rules();
    @(negedge clk);
    hold <= 1'b1;
    @(negedge clk);
    for (int index = 0; index < 260; index++) begin
      rule_write <= 1'b1;
      rule_index <= 9'(index);
      rule_data  <= rule_beat(index);
      @(negedge clk);
    end
    rule_write <= 1'b0;
    hold       <= 1'b0;
    @(negedge clk);
  endtask

  task automatic load_state(logic [7:0] value, longint start_offset);
    @(negedge clk);
    state_load   <= 1'b1;
    state_value  <= value;
    offset_load  <= 1'b1;
    offset_value <= 40'(start_offset);
    @(negedge clk);
    state_load  <= 1'b0;
    offset_load <= 1'b0;
    model_state  = value;
    model_offset = start_offset;
  endtask

  task automatic drain(string name, int limit_cycles);
    longint start;
    start = cycle;
    while ((items.size() != 0 || expected.size() != 0 || !idle) && (cycle - start < limit_cycles)) begin
      @(posedge clk);
    end
    if (items.size() != 0 || expected.size() != 0 || !idle) begin
      $error("%s: not drained (%0d items, %0d reports left)", name, items.size(), expected.size());
      errors++;
    end
  endtask

  task automatic stream(string name, int count, int repeat_percent);
    logic [7:0] value;
    value = 8'($urandom);
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(99) >= repeat_percent) value = 8'($urandom);
      add_byte(value);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors       = 0;
    cycle        = 0;
    credits_out  = 0;
    consumed     = 0;
    reports      = 0;
    gap_percent  = 0;
    credit_delay = 2;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Rate with few matches and quick credits
    random_automaton(1);
    load_rules();
    load_state(8'd0, 0);
    stream("rate", 20000, 0);
    add_event(TOKEN_END, 8'd0);
    drain("rate", 40000);
    $display("FIGURE scan_rate %0.4f bytes/cycle (%0d bytes in %0d cycles, %0d reports)",
             real'(consumed) / real'(last_cycle - first_cycle + 1), consumed,
             last_cycle - first_cycle + 1, reports);
    if (real'(consumed) / real'(last_cycle - first_cycle + 1) < 0.999) begin
      $error("scan rate below one byte a cycle");
      errors++;
    end

    // Reports on most bytes against slow credits: the full queue stalls the input
    random_automaton(60);
    load_rules();
    load_state(8'd0, 0);
    credit_delay = 12;
    consumed     = 0;
    stream("back-pressure", 3000, 20);
    add_event(TOKEN_ERROR, ERROR_SYMBOL);
    drain("back-pressure", 100000);
    $display("FIGURE scan_rate_backpressure %0.4f bytes/cycle",
             real'(consumed) / real'(last_cycle - first_cycle + 1));

    // Gaps, a restored state and offset, errors after the end
    random_automaton(10);
    load_rules();
    gap_percent  = 40;
    credit_delay = 5;
    for (int round = 0; round < 20; round++) begin
      load_state(8'($urandom), {$urandom, $urandom} & 40'hFF_FFFF_FFFF);
      stream("mixed", $urandom_range(1, 2000), 30);
      case (round % 3)
        0: add_event(TOKEN_END, 8'd0);
        1: add_event(TOKEN_ERROR, 8'($urandom_range(1, 5)));
        default: begin
          add_event(TOKEN_END, 8'd0);
          add_event(TOKEN_ERROR, ERROR_AFTER_END);
        end
      endcase
      drain("mixed", 50000);
      if (state !== model_state || offset !== 40'(model_offset)) begin
        $error("round %0d: state %0d offset %0d, expected %0d and %0d", round, state, offset,
               model_state, model_offset);
        errors++;
      end
    end
    $display("reports checked %0d", reports);
    if (errors == 0) begin
      $display("TEST PASS tb_scanner");
    end else begin
      $display("TEST FAIL tb_scanner: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $error("watchdog expired");
    $finish;
  end

endmodule
