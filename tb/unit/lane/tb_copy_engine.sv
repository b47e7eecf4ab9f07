// ---------------------------------------------------------------------------
// tb_copy_engine.sv  Copy engine test with hand-made token streams
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_copy_engine;

  import dse_pkg::*;

  localparam int CLK_HALF    = 444;
  localparam int HISTORY     = 1 << 20;
  localparam int WINDOW_SIZE = 32768;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           token_valid = 1'b0;
  logic [1:0]     token_kind = '0;
  logic [7:0]     token_literal = '0;
  logic [8:0]     token_length = '0;
  logic [15:0]    token_distance = '0;
  logic [7:0]     token_error = '0;
  logic           token_ready;
  logic           pointer_load = 1'b0;
  logic [14:0]    pointer_value = '0;
  logic           reload_start = 1'b0;
  logic           evict_active = 1'b0;
  logic [10:0]    evict_limit = '0;
  logic [14:0]    pointer;
  logic           busy;
  logic           idle;
  logic           page_read = 1'b0;
  logic [1:0]     page_read_pair = '0;
  logic [7:0]     page_read_row = '0;
  logic           out_valid;
  logic [1:0]     out_kind;
  logic [7:0]     out_value;
  logic           out_ready = 1'b1;
  logic [255:0]   page_read_data;
  logic [1023:0]  mbist_read_data;

  always #(CLK_HALF) clk = !clk;

  dse_copy_engine u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .token_valid      (token_valid),
    .token_kind       (token_kind),
    .token_literal    (token_literal),
    .token_length     (token_length),
    .token_distance   (token_distance),
    .token_error      (token_error),
    .token_ready      (token_ready),
    .pointer_load     (pointer_load),
    .pointer_value    (pointer_value),
    .reload_start     (reload_start),
    .evict_active     (evict_active),
    .evict_limit      (evict_limit),
    .pointer          (pointer),
    .busy             (busy),
    .idle             (idle),
    .page_read        (page_read),
    .page_read_pair   (page_read_pair),
    .page_read_row    (page_read_row),
    .page_write       (1'b0),
    .page_write_pair  (2'd0),
    .page_write_row   (8'd0),
    .page_write_data  (256'd0),
    .page_read_data   (page_read_data),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_value        (out_value),
    .out_ready        (out_ready),
    .mbist_select     (1'b0),
    .mbist_enable     (1'b0),
    .mbist_write      (1'b0),
    .mbist_address    (8'd0),
    .mbist_write_data (128'd0),
    .mbist_read_data  (mbist_read_data)
  );

  // -------------------------------------------------------------------------
  // Reference
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  literal;
    logic [8:0]  length;
    logic [15:0] distance;
    logic [7:0]  error;
  } token_t;

  token_t      tokens [$];
  logic [9:0]  expected [$];
  logic [7:0]  history [HISTORY];
  int          produced;
  int          errors;
  longint      cycle;
  int          token_gap_percent;
  int          ready_percent;
  int          page_percent;
  longint      first_take_cycle;
  longint      last_out_cycle;
  int          taken_count;
  int          out_count;
  int          window_writes;
  int          seed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void add_literal(logic [7:0] value);
    tokens.push_back('{TOKEN_LITERAL, value, 9'd1, 16'd0, 8'd0});
    history[produced] = value;
    expected.push_back({TOKEN_LITERAL, value});
    produced++;
  endfunction

  function automatic void add_match(int length, int distance);
    tokens.push_back('{TOKEN_MATCH, 8'd0, 9'(length), 16'(distance), 8'd0});
    for (int index = 0; index < length; index++) begin
      history[produced] = history[produced - distance];
      expected.push_back({TOKEN_LITERAL, history[produced]});
      produced++;
    end
  endfunction

  function automatic void add_event(logic [1:0] kind, logic [7:0] code);
    tokens.push_back('{kind, 8'd0, 9'd1, 16'd0, code});
    expected.push_back({kind, (kind == TOKEN_ERROR) ? code : 8'd0});
  endfunction

  // -------------------------------------------------------------------------
  // Token source
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (token_valid && token_ready) begin
      void'(tokens.pop_front());
      if (taken_count == 0) begin
        first_take_cycle = cycle;
      end
      taken_count++;
    end
  end

  always @(negedge clk) begin
    if (tokens.size() != 0 && ($urandom_range(99) >= token_gap_percent)) begin
      token_valid    <= 1'b1;
      token_kind     <= tokens[0].kind;
      token_literal  <= tokens[0].literal;
      token_length   <= tokens[0].length;
      token_distance <= tokens[0].distance;
      token_error    <= tokens[0].error;
    end else begin
      token_valid <= 1'b0;
    end
    out_ready <= $urandom_range(99) < ready_percent;
    page_read <= $urandom_range(99) < page_percent;
    page_read_pair <= 2'($urandom_range(3));
    page_read_row  <= 8'($urandom_range(255));
  end

  // -------------------------------------------------------------------------
  // Output check
  // -------------------------------------------------------------------------
  // Outputs count only once reset has acted
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected output kind %0d value %02x", out_kind, out_value);
        errors++;
      end else begin
        if ({out_kind, out_value} != expected[0]) begin
          $error("output %0d: got kind %0d value %02x, expected kind %0d value %02x",
                 out_count, out_kind, out_value, expected[0][9:8], expected[0][7:0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      out_count++;
      last_out_cycle = cycle;
    end
  end

  // Window writes against the eviction limit
  always @(posedge clk) begin
    if (rst_n && u_dut.window_write) begin
      window_writes++;
      if (evict_active && ({1'b0, u_dut.write_beat} >= evict_limit)) begin
        $error("window beat %0d written before its eviction read (limit %0d)",
               u_dut.write_beat, evict_limit);
        errors++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tasks
  // -------------------------------------------------------------------------
  function automatic logic [7:0] window_byte(int position);
    int beat;
    int macro;
    beat  = (position / 32) % 1024;
    macro = 2 * (beat % 4) + ((position / 16) % 2);
    case (macro)
      0: return u_dut.g_window[0].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      1: return u_dut.g_window[1].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      2: return u_dut.g_window[2].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      3: return u_dut.g_window[3].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      4: return u_dut.g_window[4].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      5: return u_dut.g_window[5].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      6: return u_dut.g_window[6].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
      default: return u_dut.g_window[7].u_sram.u_macro.memory[beat / 4][8*(position % 16) +: 8];
    endcase
  endfunction

  task automatic set_window_byte(int position, logic [7:0] value);
    int beat;
    int macro;
    int row;
    int lane_byte;
    beat      = (position / 32) % 1024;
    macro     = 2 * (beat % 4) + ((position / 16) % 2);
    row       = beat / 4;
    lane_byte = position % 16;
    case (macro)
      0: u_dut.g_window[0].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      1: u_dut.g_window[1].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      2: u_dut.g_window[2].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      3: u_dut.g_window[3].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      4: u_dut.g_window[4].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      5: u_dut.g_window[5].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      6: u_dut.g_window[6].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
      default: u_dut.g_window[7].u_sram.u_macro.memory[row][8*lane_byte +: 8] = value;
    endcase
  endtask

  task automatic new_stream(int position);
    @(negedge clk);
    pointer_load  <= 1'b1;
    pointer_value <= 15'(position);
    @(negedge clk);
    pointer_load <= 1'b0;
    produced     = position;
    taken_count  = 0;
    out_count    = 0;
  endtask

  task automatic drain(string name, int limit_cycles);
    longint start;
    start = cycle;
    while ((tokens.size() != 0 || expected.size() != 0 || !idle) && (cycle - start < limit_cycles)) begin
      @(posedge clk);
    end
    if (tokens.size() != 0 || expected.size() != 0 || !idle) begin
      $error("%s: not drained after %0d cycles (%0d tokens, %0d bytes left, idle %0b)",
             name, limit_cycles, tokens.size(), expected.size(), idle);
      errors++;
    end
  endtask

  task automatic check_window(string name);
    int first;
    int mismatches;
    first = (produced > WINDOW_SIZE) ? produced - WINDOW_SIZE : 0;
    mismatches = 0;
    for (int position = first; position < produced; position++) begin
      if (window_byte(position) !== history[position]) begin
        if (mismatches < 4) begin
          $error("%s: window byte %0d is %02x, expected %02x", name, position,
                 window_byte(position), history[position]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("%s: window holds the last %0d bytes%s", name, produced - first,
             (mismatches != 0) ? " with mismatches" : "");
  endtask

  function automatic real rate();
    return real'(out_count) / real'(last_out_cycle - first_take_cycle + 1);
  endfunction

  task automatic random_literals(int count);
    for (int index = 0; index < count; index++) begin
      add_literal(8'($urandom));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sections
  // -------------------------------------------------------------------------
  // Every distance 1 to 32,768 after a full window of literals
  task automatic all_distances();
    new_stream(0);
    random_literals(WINDOW_SIZE + 100);
    for (int distance = 1; distance <= WINDOW_SIZE; distance++) begin
      add_match(3 + (distance % 4), distance);
      if (distance % 97 == 0) begin
        add_literal(8'($urandom));
      end
    end
    add_event(TOKEN_END, 8'd0);
    drain("all distances", 400000);
    check_window("all distances");
  endtask

  // Overlapping copies around the forwarding buffer reach
  task automatic overlapping();
    int distances [12] = '{1, 2, 3, 7, 31, 32, 33, 34, 63, 64, 65, 258};
    new_stream(0);
    random_literals(300);
    foreach (distances[index]) begin
      add_match(258, distances[index]);
      add_literal(8'($urandom));
      add_match(257, distances[index]);
    end
    add_event(TOKEN_ERROR, ERROR_DISTANCE);
    drain("overlapping", 20000);
    check_window("overlapping");
  endtask

  // A held window half goes stale once its beat is written again
  task automatic held_rewrite();
    new_stream(0);
    random_literals(WINDOW_SIZE + 7 * 32);
    add_match(3, WINDOW_SIZE);
    random_literals(29 + 32 + 5);
    add_match(10, produced - (WINDOW_SIZE + 7 * 32));
    add_event(TOKEN_END, 8'd0);
    drain("held rewrite", 80000);
  endtask

  // Mixed random stream with stalls on every side
  task automatic mixed(int length);
    new_stream(0);
    random_literals(64);
    while (produced < length) begin
      case ($urandom_range(3))
        0: random_literals($urandom_range(1, 8));
        1: add_match($urandom_range(3, 10), $urandom_range(1, (produced < 64) ? produced : 64));
        2: add_match($urandom_range(3, 258),
                     $urandom_range(1, (produced < WINDOW_SIZE) ? produced : WINDOW_SIZE));
        default: add_match(3, $urandom_range(33, (produced < 300) ? produced : 300));
      endcase
    end
    add_event(TOKEN_END, 8'd0);
    drain("mixed", 40 * length);
    check_window("mixed");
  endtask

  // Rate of a stream fed without gaps and drained without back-pressure
  task automatic measure(string name, int kind);
    new_stream(0);
    random_literals(2000);
    drain("measure preamble", 10000);
    taken_count = 0;
    out_count   = 0;
    case (kind)
      0: random_literals(6000);
      1: for (int index = 0; index < 2000; index++) add_match(3, 100 + (index % 900));
      2: for (int index = 0; index < 2000; index++) add_match(3, 33 + (index % 30));
      3: for (int index = 0; index < 30; index++) add_match(258, 1 + (index % 5));
      default: for (int index = 0; index < 2000; index++) begin
        add_literal(8'($urandom));
        add_match(3, 40 + (index % 1500));
      end
    endcase
    drain(name, 50000);
    $display("FIGURE rate_%s %0.4f bytes/cycle (%0d bytes in %0d cycles)", name, rate(),
             out_count, last_out_cycle - first_take_cycle + 1);
    if (rate() < 0.995) begin
      $error("%s: rate %0.4f below one byte a cycle", name, rate());
      errors++;
    end
  endtask

  // Cycles from a MATCH at the decoder output to its first byte at the copy engine output
  task automatic latency();
    longint shown;
    longint first;
    new_stream(0);
    random_literals(5000);
    drain("latency preamble", 20000);
    for (int distance = 1; distance <= 4097; distance += 512) begin
      @(negedge clk);
      add_match(3, distance);
      @(posedge clk);
      while (!token_valid) @(posedge clk);
      shown = cycle;
      while (!out_valid) @(posedge clk);
      first = cycle;
      $display("FIGURE latency_distance_%0d %0d cycles", distance, first - shown);
      if (first - shown > 5) begin
        $error("distance %0d: first byte %0d cycles after the token", distance, first - shown);
        errors++;
      end
      drain("latency", 1000);
    end
  endtask

  // Window write held until the eviction has read each beat
  task automatic eviction();
    logic [7:0] old_window [WINDOW_SIZE];
    int         limit;
    for (int position = 0; position < WINDOW_SIZE; position++) begin
      old_window[position] = 8'($urandom);
      set_window_byte(position, old_window[position]);
    end
    new_stream(0);
    evict_active = 1'b1;
    evict_limit  = '0;
    random_literals(200);
    while (produced < 20000) begin
      if ($urandom_range(1)) random_literals($urandom_range(1, 20));
      else add_match($urandom_range(3, 258), $urandom_range(1, (produced < 5000) ? produced : 5000));
    end
    add_event(TOKEN_END, 8'd0);

    // Read each old beat, then let the copy engine overwrite it
    limit = 0;
    while (limit < 1024) begin
      repeat ($urandom_range(20, 80)) @(negedge clk);
      for (int position = 32 * limit; position < 32 * limit + 32; position++) begin
        if (window_byte(position) !== old_window[position]) begin
          $error("evicted beat %0d byte %0d overwritten early", limit, position);
          errors++;
          break;
        end
      end
      limit++;
      @(negedge clk);
      evict_limit = 11'(limit);
    end
    evict_active = 1'b0;
    drain("eviction", 100000);
    check_window("eviction");
  endtask

  // Reload of the forwarding buffer from a restored window
  task automatic reload(int position);
    // Reference positions run one window above the engine's, so none is negative
    for (int index = position; index < position + WINDOW_SIZE; index++) begin
      history[index] = 8'($urandom);
      set_window_byte(index, history[index]);
    end
    new_stream(position + WINDOW_SIZE);
    @(negedge clk);
    reload_start <= 1'b1;
    @(negedge clk);
    reload_start <= 1'b0;
    add_match(16, 44);
    for (int distance = 1; distance <= 70; distance++) begin
      add_match(3, distance);
    end
    add_match(258, 1);
    add_match(100, 40000 % WINDOW_SIZE);
    add_event(TOKEN_END, 8'd0);
    drain($sformatf("reload at %0d", position), 20000);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors            = 0;
    cycle             = 0;
    produced          = 0;
    token_gap_percent = 0;
    ready_percent     = 100;
    page_percent      = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    measure("literals", 0);
    measure("length3_far", 1);
    measure("length3_near", 2);
    measure("length258_overlap", 3);
    measure("literal_match", 4);
    latency();

    all_distances();
    overlapping();
    held_rewrite();

    token_gap_percent = 30;
    ready_percent     = 70;
    page_percent      = 30;
    mixed(60000);

    // The half held from this stream is the first that the reload reads
    new_stream(0);
    random_literals(400);
    add_match(3, 144);
    drain("before reload", 2000);
    reload(300);
    reload(1000);
    reload(17);
    reload(4096);

    token_gap_percent = 10;
    ready_percent     = 90;
    page_percent      = 10;
    eviction();

    $display("window writes %0d", window_writes);
    if (errors == 0) begin
      $display("TEST PASS tb_copy_engine");
    end else begin
      $display("TEST FAIL tb_copy_engine: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $error("watchdog expired");
    $finish;
  end

endmodule
