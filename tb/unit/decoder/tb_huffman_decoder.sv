// ---------------------------------------------------------------------------
// tb_huffman_decoder.sv  Unit testbench of the Huffman decoder
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_huffman_decoder;

  import dse_pkg::*;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  localparam int MAX_COMMANDS = 1 << 16;
  localparam int MAX_TOKENS   = 1 << 20;
  localparam int TIMEOUT      = 400000;

  localparam logic [3:0] COMMAND_BEAT   = 4'd0;
  localparam logic [3:0] COMMAND_START  = 4'd1;
  localparam logic [3:0] COMMAND_SAVE   = 4'd2;
  localparam logic [3:0] COMMAND_CHECK  = 4'd3;
  localparam logic [3:0] COMMAND_FINISH = 4'd4;
  localparam logic [3:0] COMMAND_BIST   = 4'd5;

  logic [266:0]  stimulus [MAX_COMMANDS];
  logic [26:0]   expected [MAX_TOKENS];

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic          clk;
  logic          rst_n;
  logic          stream_start;
  logic          restore_valid;
  logic [2:0]    restore_index;
  logic [255:0]  restore_data;
  logic          restore_done;
  logic [2:0]    save_index;
  logic [255:0]  save_data;
  logic          decoder_idle;
  logic [1:0]    stream_status;
  logic          in_valid;
  logic [255:0]  in_data;
  logic [5:0]    in_bytes;
  logic          in_last;
  logic          in_ready;
  logic          token_valid;
  logic [1:0]    token_kind;
  logic [7:0]    token_literal;
  logic [8:0]    token_length;
  logic [15:0]   token_distance;
  logic [7:0]    token_error;
  logic          token_ready;
  logic          bist_select;
  logic          bist_enable;
  logic          bist_write;
  logic [7:0]    bist_address;
  logic [31:0]   bist_write_data;
  logic [63:0]   bist_read_data;

  dse_huffman_decoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .stream_start    (stream_start),
    .restore_valid   (restore_valid),
    .restore_index   (restore_index),
    .restore_data    (restore_data),
    .restore_done    (restore_done),
    .save_index      (save_index),
    .save_data       (save_data),
    .decoder_idle    (decoder_idle),
    .stream_status   (stream_status),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_last         (in_last),
    .in_ready        (in_ready),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_literal   (token_literal),
    .token_length    (token_length),
    .token_distance  (token_distance),
    .token_error     (token_error),
    .token_ready     (token_ready),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------
  int            token_count;
  int            errors;
  int            cases_passed;
  int            cases_failed;
  int            case_errors;
  int            saves;
  int            rebuild_body;
  int            rebuild_header;
  int            rebuild_other;
  bit            measure;
  bit            verbose;
  int            ready_percent;
  int            gap_percent;
  longint        cycle;

  // Figures of a measured case
  longint        first_token_cycle;
  longint        last_token_cycle;
  int            measured_literals;
  int            measured_matches;
  longint        measured_bytes;

  // Dynamic header and table build time, over all cases and over measured ones
  longint        table_cycles;
  int            dynamic_blocks;
  longint        measured_table_cycles;
  int            measured_dynamic_blocks;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Token checker
  // -------------------------------------------------------------------------
  function automatic string describe(input logic [26:0] token);
    case (token[26:25])
      TOKEN_LITERAL: return $sformatf("literal %0d", token[7:0]);
      TOKEN_MATCH:   return $sformatf("match length %0d distance %0d", token[24:16], token[15:0]);
      TOKEN_END:     return "end";
      default:       return $sformatf("error %0d", token[7:0]);
    endcase
  endfunction

  always @(posedge clk) begin
    logic [26:0] seen;
    logic [26:0] want;
    if (rst_n && token_valid && token_ready) begin
      want = expected[token_count];
      case (token_kind)
        TOKEN_LITERAL: seen = {token_kind, 9'd0, 8'd0, token_literal};
        TOKEN_MATCH:   seen = {token_kind, token_length, token_distance};
        TOKEN_END:     seen = {token_kind, 25'd0};
        default:       seen = {token_kind, 9'd0, 8'd0, token_error};
      endcase
      if (seen !== want) begin
        errors      = errors + 1;
        case_errors = case_errors + 1;
        if (errors <= 20) begin
          $display("MISMATCH token %0d at cycle %0d: got %s, expected %s",
                   token_count, cycle, describe(seen), describe(want));
        end
      end
      if (measure) begin
        if (measured_literals + measured_matches == 0) begin
          first_token_cycle = cycle;
        end
        last_token_cycle = cycle;
        if (token_kind == TOKEN_LITERAL) begin
          measured_literals = measured_literals + 1;
          measured_bytes    = measured_bytes + 1;
        end else if (token_kind == TOKEN_MATCH) begin
          measured_matches = measured_matches + 1;
          measured_bytes   = measured_bytes + longint'(token_length);
        end
      end
      token_count = token_count + 1;
    end
  end

  // No control output is unknown after reset, nor a field of a valid token
  always @(posedge clk) begin
    if (rst_n && ($isunknown({token_valid, in_ready, decoder_idle, stream_status})
                  || (token_valid && $isunknown({token_kind, token_length, token_distance})))) begin
      errors      = errors + 1;
      case_errors = case_errors + 1;
      if (errors <= 20) begin
        $display("UNKNOWN output at cycle %0d", cycle);
      end
    end
  end

  // Back-pressure from the copy engine; stimulus changes on the falling edge
  always @(negedge clk) begin
    token_ready = measure || ($urandom_range(99) < ready_percent);
  end

  // Time in dynamic headers and table builds
  always @(posedge clk) begin
    if (rst_n && (dut.phase == 3'd2 || dut.phase == 3'd3
                  || (dut.phase == 3'd1 && dut.u_parser.state >= 5'd6 && dut.u_parser.state <= 5'd15))) begin
      table_cycles <= table_cycles + 1;
      if (measure) begin
        measured_table_cycles <= measured_table_cycles + 1;
      end
    end
    if (rst_n && dut.phase == 3'd1 && dut.u_parser.event_dynamic) begin
      dynamic_blocks <= dynamic_blocks + 1;
      if (measure) begin
        measured_dynamic_blocks <= measured_dynamic_blocks + 1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Driver tasks, called and returning on a falling edge
  // -------------------------------------------------------------------------
  task automatic wait_idle(input string reason);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!decoder_idle) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > TIMEOUT) begin
        $display("TIMEOUT waiting for idle (%s) at cycle %0d", reason, cycle);
        errors      = errors + 1;
        case_errors = case_errors + 1;
        break;
      end
    end
  endtask

  task automatic send_beat(input logic [266:0] word);
    bit accepted;
    if (!measure && $urandom_range(99) < gap_percent) begin
      in_valid = 1'b0;
      repeat ($urandom_range(3) + 1) @(negedge clk);
    end
    in_valid = 1'b1;
    in_data  = word[255:0];
    in_bytes = word[261:256] == 6'd0 ? 6'd32 : word[261:256];
    in_last  = word[262];
    do begin
      #0.1;
      accepted = in_ready;
      @(negedge clk);
    end while (!accepted);
    in_valid = 1'b0;
  endtask

  // State beats in random order, then restore_done
  task automatic restore_beats(input logic [255:0] beat [8]);
    int order [8];
    int swap;
    int other;
    for (int index = 0; index < 8; index++) begin
      order[index] = index;
    end
    for (int index = 7; index > 0; index--) begin
      other        = $urandom_range(index);
      swap         = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 8; index++) begin
      restore_valid = 1'b1;
      restore_index = 3'(order[index]);
      restore_data  = beat[order[index]];
      @(negedge clk);
      restore_valid = 1'b0;
      if ($urandom_range(1) == 1) begin
        @(negedge clk);
      end
    end
    restore_done = 1'b1;
    @(negedge clk);
    restore_done = 1'b0;
  endtask

  // Save every state beat at an idle point and restore them: onto a decoder
  // just reset, onto the decoder as it stands, or onto a decoder that has
  // first taken back the state of the previous save point, so that its
  // tables and counters belong to another stream, as in a lane
  logic [255:0] previous_beat [8];
  bit           previous_valid;

  task automatic save_restore();
    logic [255:0] beat [8];
    int           rebuild;
    int           landing;
    wait_idle("save");
    for (int index = 0; index < 8; index++) begin
      save_index = 3'(index);
      @(negedge clk);
      beat[index] = save_data;
    end
    for (int index = 0; index < 8; index++) begin
      if ($isunknown(beat[index])) begin
        $display("SAVE beat %0d holds unknown bits", index);
        errors      = errors + 1;
        case_errors = case_errors + 1;
      end
    end
    if (beat[0][127:100] != 28'd0 || beat[0][83:0] != 84'd0 || beat[7] != 256'd0) begin
      $display("SAVE beat 0 or 7 carries bits outside the decoder's fields");
      errors      = errors + 1;
      case_errors = case_errors + 1;
    end
    if (verbose) begin
      $display("SAVE at token %0d cycle %0d: phase %0d parser %0d count %0d mode %0d extra %0d pending %0d",
               token_count, cycle, dut.phase, dut.u_parser.state, dut.count, dut.mode_distance, dut.extra,
               dut.extra_pending);
    end
    // A header saved before its first code length always lands on another
    // stream's state, whose length counts it must not inherit
    landing = $urandom_range(2);
    if (dut.phase == 3'd1 && dut.u_parser.state >= 5'd6 && dut.u_parser.state <= 5'd9) begin
      landing = 2;
    end
    if (landing == 0) begin
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end else if (landing == 2 && previous_valid) begin
      @(negedge clk);
      restore_beats(previous_beat);
      wait_idle("previous state");
    end
    @(negedge clk);
    restore_beats(beat);
    previous_beat  = beat;
    previous_valid = 1'b1;
    saves = saves + 1;

    // Rebuild time: until the decoder leaves its rebuild, setup and build phases
    rebuild = 1;
    while (dut.phase == 3'd7 || dut.phase == 3'd2 || dut.phase == 3'd3 || dut.u_parser.rebuilding) begin
      @(negedge clk);
      rebuild = rebuild + 1;
    end
    if (dut.phase == 3'd4 && !dut.fixed && rebuild > rebuild_body) begin
      rebuild_body = rebuild;
    end else if (dut.phase == 3'd1 && rebuild > rebuild_header) begin
      rebuild_header = rebuild;
    end else if ((dut.phase != 3'd4 || dut.fixed) && dut.phase != 3'd1 && rebuild > rebuild_other) begin
      rebuild_other = rebuild;
    end else if (dut.phase == 3'd4 && dut.fixed && rebuild > rebuild_other) begin
      rebuild_other = rebuild;
    end
  endtask

  // Write and read back both tables through the BIST port
  task automatic bist_check();
    logic [31:0] pattern;
    bist_select = 1'b1;
    for (int address = 0; address < 256; address++) begin
      bist_enable     = 1'b1;
      bist_write      = 1'b1;
      bist_address    = 8'(address);
      bist_write_data = {8'(address), 8'(~address), 8'(address * 7), 8'h5A};
      @(negedge clk);
    end
    for (int address = 0; address < 256; address++) begin
      bist_enable  = 1'b1;
      bist_write   = 1'b0;
      bist_address = 8'(address);
      @(negedge clk);
      bist_enable = 1'b0;
      pattern     = {8'(address), 8'(~address), 8'(address * 7), 8'h5A};
      if (bist_read_data !== {pattern, pattern}) begin
        if (case_errors < 4) begin
          $display("BIST read of address %0d: %h", address, bist_read_data);
        end
        errors      = errors + 1;
        case_errors = case_errors + 1;
      end
    end
    bist_enable = 1'b0;
    bist_write  = 1'b0;
    bist_select = 1'b0;
    @(negedge clk);
  endtask

  // Internal state, printed when a case fails
  task automatic dump_state();
    $display("STATE phase %0d parser %0d builder %0d count %0d window %h mode %0d extra %0d pending %0d room %0d",
             dut.phase, dut.u_parser.state, dut.u_builder.state, dut.count, dut.window[31:0],
             dut.mode_distance, dut.extra, dut.extra_pending, dut.room);
    $display("STATE beat %0d in_valid %0d in_ready %0d queue %0d idle %0d history %0d",
             dut.beat_valid, in_valid, in_ready, dut.queue_used, decoder_idle, dut.history);
  endtask

  task automatic report_measure(input int case_index);
    longint span;
    span = last_token_cycle - first_token_cycle + 1;
    $display("MEASURE case %0d: %0d cycles, %0d literals, %0d matches, %0d bytes",
             case_index, span, measured_literals, measured_matches, measured_bytes);
    if (measured_matches == 0) begin
      $display("MEASURE case %0d: cycles per literal %0.4f, literals per cycle %0.4f",
               case_index, real'(span) / real'(measured_literals), real'(measured_literals) / real'(span));
    end else begin
      $display("MEASURE case %0d: tokens per cycle %0.4f, decoded bytes per cycle %0.3f",
               case_index, real'(measured_literals + measured_matches) / real'(span),
               real'(measured_bytes) / real'(span));
    end
  endtask

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------
  initial begin
    string       directory;
    int          seed;
    int          command_index;
    int          case_index;
    logic [3:0]  command;
    int          waited;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit/decoder";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      stimulus[index] = {4'd15, 263'd0};
    end
    for (int index = 0; index < MAX_TOKENS; index++) begin
      expected[index] = {2'd3, 25'h1FFFFFF};
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/tokens.hex"}, expected);
    if (stimulus[0][266:263] == 4'd15) begin
      $fatal(1, "no stimulus in %s", directory);
    end

    rst_n           = 1'b0;
    stream_start    = 1'b0;
    restore_valid   = 1'b0;
    restore_index   = 3'd0;
    restore_data    = 256'd0;
    restore_done    = 1'b0;
    save_index      = 3'd0;
    in_valid        = 1'b0;
    in_data         = 256'd0;
    in_bytes        = 6'd1;
    in_last         = 1'b0;
    bist_select     = 1'b0;
    bist_enable     = 1'b0;
    bist_write      = 1'b0;
    bist_address    = 8'd0;
    bist_write_data = 32'd0;
    token_count     = 0;
    errors          = 0;
    case_errors     = 0;
    cases_passed    = 0;
    cases_failed    = 0;
    saves           = 0;
    rebuild_body    = 0;
    rebuild_header  = 0;
    rebuild_other   = 0;
    measure         = 1'b0;
    ready_percent   = 70;
    gap_percent     = 20;
    cycle           = 0;
    table_cycles    = 0;
    dynamic_blocks  = 0;
    measured_table_cycles   = 0;
    measured_dynamic_blocks = 0;
    token_ready     = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    command_index = 0;
    case_index    = 0;
    forever begin
      command = stimulus[command_index][266:263];
      case (command)
        COMMAND_BEAT: begin
          send_beat(stimulus[command_index]);
        end

        COMMAND_START: begin
          wait_idle("start");
          measure           = stimulus[command_index][0];
          measured_literals = 0;
          measured_matches  = 0;
          measured_bytes    = 0;
          stream_start = 1'b1;
          @(negedge clk);
          stream_start = 1'b0;
        end

        COMMAND_SAVE: begin
          save_restore();
        end

        COMMAND_CHECK: begin
          waited = 0;
          while (token_count < int'(stimulus[command_index][31:0]) && waited < TIMEOUT) begin
            @(negedge clk);
            waited = waited + 1;
          end
          wait_idle("check");
          if (token_count != int'(stimulus[command_index][31:0])) begin
            $display("COUNT case %0d: %0d tokens, expected %0d", case_index, token_count,
                     stimulus[command_index][31:0]);
            dump_state();
            case_errors = case_errors + 1;
            errors      = errors + 1;
            token_count = int'(stimulus[command_index][31:0]);
          end
          if (measure) begin
            report_measure(case_index);
          end
          if (case_errors == 0) begin
            cases_passed = cases_passed + 1;
          end else begin
            $display("FAIL case %0d", case_index);
            cases_failed = cases_failed + 1;
          end
          case_errors = 0;
          case_index  = case_index + 1;
          measure     = 1'b0;
        end

        COMMAND_BIST: begin
          bist_check();
          if (case_errors == 0) begin
            cases_passed = cases_passed + 1;
          end else begin
            $display("FAIL BIST port check");
            cases_failed = cases_failed + 1;
          end
          case_errors = 0;
        end

        default: begin
          break;
        end
      endcase
      command_index = command_index + 1;
    end

    $display("SUMMARY %0d save and restore points, %0d tokens checked, %0d cycles", saves, token_count, cycle);
    $display("SUMMARY longest rebuild after restore: %0d cycles in a dynamic body, %0d in a header, %0d otherwise",
             rebuild_body, rebuild_header, rebuild_other);
    $display("SUMMARY %0d dynamic blocks, %0d cycles in dynamic headers and table builds, %0.1f a block",
             dynamic_blocks, table_cycles, dynamic_blocks == 0 ? 0.0 : real'(table_cycles) / real'(dynamic_blocks));
    $display("SUMMARY measured cases: %0d dynamic blocks, %0.1f cycles a block in header and table build",
             measured_dynamic_blocks,
             measured_dynamic_blocks == 0 ? 0.0 : real'(measured_table_cycles) / real'(measured_dynamic_blocks));
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0 || command != COMMAND_FINISH) begin
      $error("decoder unit test failed");
    end
    $finish;
  end

endmodule
