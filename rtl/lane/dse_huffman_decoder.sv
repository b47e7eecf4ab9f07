// ---------------------------------------------------------------------------
// dse_huffman_decoder.sv  DEFLATE block decoder with code tables
// ---------------------------------------------------------------------------
module dse_huffman_decoder (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          stream_start,
  input  logic          restore_valid,
  input  logic [2:0]    restore_index,
  input  logic [255:0]  restore_data,
  input  logic          restore_done,
  input  logic [2:0]    save_index,
  output logic [255:0]  save_data,
  output logic          decoder_idle,
  output logic [1:0]    stream_status,

  input  logic          in_valid,
  input  logic [255:0]  in_data,
  input  logic [5:0]    in_bytes,
  input  logic          in_last,
  output logic          in_ready,

  output logic          token_valid,
  output logic [1:0]    token_kind,
  output logic [7:0]    token_literal,
  output logic [8:0]    token_length,
  output logic [15:0]   token_distance,
  output logic [7:0]    token_error,
  input  logic          token_ready,

  input  logic          bist_select,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [7:0]    bist_address,
  input  logic [31:0]   bist_write_data,
  output logic [63:0]   bist_read_data
);

  import dse_pkg::*;

  typedef enum logic [2:0] {
    PHASE_NONE    = 3'd0,
    PHASE_HEADER  = 3'd1,
    PHASE_SETUP   = 3'd2,
    PHASE_BUILD   = 3'd3,
    PHASE_BODY    = 3'd4,
    PHASE_TERM    = 3'd5,
    PHASE_DONE    = 3'd6,
    PHASE_REBUILD = 3'd7
  } phase_t;

  localparam int QUEUE_DEPTH = 8;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  logic            start;
  phase_t          phase;
  logic            body_flag;
  logic            header_flag;
  phase_t          resume_phase;
  logic            restoring;
  logic            rebuild_wait;
  logic            setup_checked;
  logic            setup_started;
  logic            fixed;
  logic [15:0]     history;
  logic            history_full;
  logic            mode_distance;
  logic [3:0]      extra;
  logic            extra_pending;
  logic [4:0]      length_rank;
  logic [4:0]      distance_rank;
  logic [8:0]      pending_length;
  logic [14:0]     base_held;
  logic            first_after_distance;
  logic            skip_end;
  logic [4:0]      after_count;
  logic            room;

  // Tokens in flight: decided one and two cycles ago, and a finished match
  logic            pipe_valid;
  logic [1:0]      pipe_kind;
  logic [7:0]      pipe_value;
  logic            pipe_from_table;
  logic            late_valid;
  logic [1:0]      late_kind;
  logic [7:0]      late_value;
  logic            late_from_table;
  logic            match_valid;
  logic            match_far;
  logic [8:0]      match_length;
  logic [14:0]     match_base;
  logic [12:0]     match_extra;

  // Aligner
  logic            aligner_hold;
  logic            aligner_drain;
  logic            after_full;
  logic            aligner_flush;
  logic [4:0]      shift_first;
  logic            first_enable;
  logic [15:0]     shift_second;
  logic            second_enable;
  logic [95:0]     window;
  logic [6:0]      count;
  logic [2:0]      bit_phase;
  logic [11:0]     end_flags;
  logic            passed_end;
  logic            beat_valid;
  logic            beat_dropped_last;
  logic            restore_beat0;

  // Header parser
  logic [4:0]      parser_shift_first;
  logic            parser_first_enable;
  logic [15:0]     parser_shift_second;
  logic            parser_second_enable;
  logic            parser_progress;
  logic            parser_waiting;
  logic            parser_literal;
  logic [7:0]      parser_literal_value;
  logic            parser_fixed;
  logic            parser_dynamic;
  logic            parser_end;
  logic            parser_error;
  logic [7:0]      parser_error_code;
  logic            final_block;
  logic            clear_lengths;
  logic            length_write;
  logic [8:0]      length_position;
  logic [3:0]      length_value;
  logic [8:0]      literal_count;
  logic            parser_rebuild;
  logic            parser_rebuilding;
  logic            parser_holds_lengths;
  logic [115:0]    parser_fields;
  logic            next_block;

  // Code lengths and tables
  logic                scan_load;
  logic [2:0]          scan_beat;
  logic                scan_shift;
  logic [3:0]          scan_literal;
  logic [3:0]          scan_distance;
  logic [4:0][255:0]   length_beats;
  logic                builder_busy;
  logic                setup_error;
  logic                load_fixed;
  logic                start_setup;
  logic                start_build;
  logic                start_histogram;
  logic                clear_counts;
  logic                build_literal_write;
  logic [7:0]          build_literal_address;
  logic [31:0]         build_literal_data;
  logic                build_distance_write;
  logic [7:0]          build_distance_address;
  logic [31:0]         build_distance_data;
  logic [15:1][15:0]   literal_limit;
  logic [15:1][15:0]   literal_boundary;
  logic [3:0]          end_length;
  logic [15:1][7:0]    literal_offset;
  logic [15:1][4:0]    length_offset;
  logic [15:1][15:0]   distance_limit;
  logic [15:1][4:0]    distance_offset;
  logic [28:0][2:0]    length_extra_table;
  logic [28:0][4:0]    length_symbol_table;
  logic [29:0][3:0]    distance_extra_table;
  logic                distance_single;
  logic                distance_none;
  logic [31:0]         literal_read;
  logic [31:0]         distance_read;

  // Symbol decoder
  logic            code_extra_ready;
  logic [12:0]     extra_value;
  logic            code_ready;
  logic [15:0]     code_length;
  logic            code_literal;
  logic            code_end;
  logic            code_length_symbol;
  logic            code_invalid;
  logic [7:0]      literal_rank;
  logic [4:0]      code_rank;
  logic [3:0]      next_extra;

  // Tokens
  logic [26:0]     push_data;
  logic            push;
  logic [26:0]     head;
  logic [3:0]      queue_used;
  logic            queue_pop;

  // -------------------------------------------------------------------------
  // Stream start
  // -------------------------------------------------------------------------
  // The start clears some 1,500 registers, so it is registered first. The
  // input waits during the pulse and the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= stream_start;
    end
  end

  // -------------------------------------------------------------------------
  // Bit aligner
  // -------------------------------------------------------------------------
  // A restore starts only while idle, so its first beat needs no hold.
  // Input after the end waits while 16 reports are pending, because the
  // packet ends in the reservoir are counted only as a stream ends.
  assign after_full    = (phase == PHASE_DONE || phase == PHASE_NONE) && after_count >= 5'd16;
  assign aligner_hold  = restoring || phase == PHASE_TERM || after_full;
  assign aligner_drain = (phase == PHASE_DONE || phase == PHASE_NONE) && after_count < 5'd16;
  assign aligner_flush = phase == PHASE_TERM;
  assign restore_beat0 = restore_valid && restore_index == 3'd0;

  dse_bit_aligner u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (start),
    .hold               (aligner_hold),
    .pause              (stream_start),
    .drain              (aligner_drain),
    .flush              (aligner_flush),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_bytes           (in_bytes),
    .in_last            (in_last),
    .in_ready           (in_ready),
    .shift_first        (shift_first),
    .first_enable       (first_enable),
    .shift_second       (shift_second),
    .second_enable      (second_enable),
    .window             (window),
    .count              (count),
    .bit_phase          (bit_phase),
    .end_flags          (end_flags),
    .passed_end         (passed_end),
    .beat_valid         (beat_valid),
    .beat_dropped_last  (beat_dropped_last),
    .restore_write      (restore_beat0),
    .restore_window     (restore_data[223:128]),
    .restore_count      (restore_data[230:224]),
    .restore_bit_phase  (restore_data[233:231]),
    .restore_end_flags  (restore_data[245:234]),
    .restore_passed_end (restore_data[246])
  );

  // -------------------------------------------------------------------------
  // Header parser and code lengths
  // -------------------------------------------------------------------------
  logic  restore_beat6;

  assign restore_beat6 = restore_valid && restore_index == 3'd6;

  dse_header_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (start),
    .enable          (header_flag),
    .room            (room),
    .next_block      (next_block),
    .window          (window[15:0]),
    .count           (count),
    .bit_phase       (bit_phase),
    .shift_first     (parser_shift_first),
    .first_enable    (parser_first_enable),
    .shift_second    (parser_shift_second),
    .second_enable   (parser_second_enable),
    .progress        (parser_progress),
    .waiting         (parser_waiting),
    .event_literal   (parser_literal),
    .literal_value   (parser_literal_value),
    .event_fixed     (parser_fixed),
    .event_dynamic   (parser_dynamic),
    .event_end       (parser_end),
    .event_error     (parser_error),
    .error_code      (parser_error_code),
    .final_block     (final_block),
    .clear_lengths   (clear_lengths),
    .length_write    (length_write),
    .length_position (length_position),
    .length_value    (length_value),
    .literal_count   (literal_count),
    .rebuild         (parser_rebuild),
    .rebuilding      (parser_rebuilding),
    .holds_lengths   (parser_holds_lengths),
    .restore_write   (restore_beat6),
    .restore_fields  (restore_data[243:128]),
    .save_fields     (parser_fields)
  );

  dse_code_lengths u_lengths (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start || clear_lengths),
    .write_valid    (length_write),
    .write_position (length_position),
    .write_value    (length_value),
    .literal_count  (literal_count),
    .restore_valid  (restore_valid),
    .restore_index  (restore_index),
    .restore_data   (restore_data),
    .save_beats     (length_beats)
  );

  // -------------------------------------------------------------------------
  // Code tables
  // -------------------------------------------------------------------------
  dse_code_table_builder u_builder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (start),
    .clear_counts         (clear_counts),
    .load_fixed           (load_fixed),
    .start_setup          (start_setup),
    .start_build          (start_build),
    .start_histogram      (start_histogram),
    .busy                 (builder_busy),
    .setup_error          (setup_error),
    .count_write          (length_write),
    .count_position       (length_position),
    .count_value          (length_value),
    .literal_count        (literal_count),
    .scan_load            (scan_load),
    .scan_beat            (scan_beat),
    .scan_shift           (scan_shift),
    .scan_literal         (scan_literal),
    .scan_distance        (scan_distance),
    .literal_write        (build_literal_write),
    .literal_address      (build_literal_address),
    .literal_data         (build_literal_data),
    .distance_write       (build_distance_write),
    .distance_address     (build_distance_address),
    .distance_data        (build_distance_data),
    .literal_limit        (literal_limit),
    .literal_boundary     (literal_boundary),
    .end_length           (end_length),
    .literal_offset       (literal_offset),
    .length_offset        (length_offset),
    .distance_limit       (distance_limit),
    .distance_offset      (distance_offset),
    .length_extra_table   (length_extra_table),
    .length_symbol_table  (length_symbol_table),
    .distance_extra_table (distance_extra_table),
    .distance_single      (distance_single),
    .distance_none        (distance_none)
  );

  // Code tables, by literal rank and by distance rank
  logic          literal_enable;
  logic [7:0]    literal_address;
  logic          distance_enable;
  logic [7:0]    distance_address;

  // Literals read the table a cycle after their decode, from a register
  assign literal_enable   = build_literal_write || pipe_from_table;
  assign literal_address  = build_literal_write ? build_literal_address : pipe_value;
  assign distance_enable  = build_distance_write || (phase == PHASE_BODY && mode_distance && !fixed);
  assign distance_address = build_distance_write ? build_distance_address : {3'd0, code_rank};

  dse_sram_256x32 u_literal_table (
    .clk             (clk),
    .enable          (literal_enable),
    .write           (build_literal_write),
    .address         (literal_address),
    .write_data      (build_literal_data),
    .read_data       (literal_read),
    .test_select     (bist_select),
    .test_enable     (bist_enable),
    .test_write      (bist_write),
    .test_address    (bist_address),
    .test_write_data (bist_write_data)
  );

  dse_sram_256x32 u_distance_table (
    .clk             (clk),
    .enable          (distance_enable),
    .write           (build_distance_write),
    .address         (distance_address),
    .write_data      (build_distance_data),
    .read_data       (distance_read),
    .test_select     (bist_select),
    .test_enable     (bist_enable),
    .test_write      (bist_write),
    .test_address    (bist_address),
    .test_write_data (bist_write_data)
  );

  assign bist_read_data = {distance_read, literal_read};

  // -------------------------------------------------------------------------
  // Block body: one code per cycle
  // -------------------------------------------------------------------------
  dse_symbol_decoder u_symbol (
    .window               (window[27:0]),
    .count                (count),
    .extra                (extra),
    .mode_distance        (mode_distance),
    .fixed                (fixed),
    .distance_single      (distance_single),
    .literal_limit        (literal_limit),
    .literal_boundary     (literal_boundary),
    .end_length           (end_length),
    .literal_offset       (literal_offset),
    .length_offset        (length_offset),
    .distance_limit       (distance_limit),
    .distance_offset      (distance_offset),
    .length_extra_table   (length_extra_table),
    .distance_extra_table (distance_extra_table),
    .extra_ready          (code_extra_ready),
    .extra_value          (extra_value),
    .code_ready           (code_ready),
    .code_length          (code_length),
    .is_literal           (code_literal),
    .is_end               (code_end),
    .is_length            (code_length_symbol),
    .is_invalid           (code_invalid),
    .literal_rank         (literal_rank),
    .rank                 (code_rank),
    .next_extra           (next_extra)
  );

  // Length and distance bases of the pending match
  logic [8:0]    length_base;
  logic [2:0]    unused_length_extra;
  logic [14:0]   fixed_distance_base;
  logic [3:0]    unused_distance_extra;

  dse_code_constants u_constants (
    .length_symbol   (length_symbol_table[length_rank]),
    .length_base     (length_base),
    .length_extra    (unused_length_extra),
    .distance_symbol (distance_rank),
    .distance_base   (fixed_distance_base),
    .distance_extra  (unused_distance_extra)
  );

  logic          body;
  logic          header;
  logic          match_due;
  logic          take_extra;
  logic [14:0]   base_now;
  logic [14:0]   distance_base;
  logic [16:0]   history_margin;
  logic          distance_far;
  logic          match_out;
  logic          far_out;
  logic          none_out;
  logic          code_fire;
  logic          literal_fire;
  logic          end_fire;
  logic          length_fire;
  logic          distance_fire;
  logic          invalid_fire;
  logic [15:0]   match_distance;

  assign body       = body_flag;
  assign header     = header_flag;
  assign match_due  = extra_pending && !mode_distance;
  assign take_extra = body && room && code_extra_ready;

  // The table word of a distance is only valid in the cycle after its read
  assign base_now      = fixed ? fixed_distance_base : distance_read[14:0];
  assign distance_base = first_after_distance ? base_now : base_held;

  // Distance beyond history, decided in the cycle its extra bits are taken
  assign history_margin = {1'b0, history} - {4'd0, extra_value};
  assign distance_far   = match_due && !history_full
                          && (history_margin[16] || {2'd0, distance_base} > history_margin);
  assign match_distance = {1'b0, match_base} + {3'd0, match_extra};

  assign match_out     = take_extra && match_due && !distance_far;
  assign far_out       = take_extra && match_due && distance_far;
  assign none_out      = take_extra && mode_distance && distance_none;
  assign code_fire     = take_extra && code_ready && !distance_far && !(mode_distance && distance_none);
  assign literal_fire  = code_fire && code_literal;
  assign end_fire      = code_fire && code_end;
  assign length_fire   = code_fire && code_length_symbol;
  assign distance_fire = code_fire && mode_distance && !code_invalid;
  assign invalid_fire  = code_fire && code_invalid;

  // -------------------------------------------------------------------------
  // Consumption
  // -------------------------------------------------------------------------
  // Shift amounts go to the aligner ungated, and only the enables wait for
  // the checks
  always_comb begin
    shift_first   = 5'd0;
    first_enable  = 1'b0;
    shift_second  = 16'd1;
    second_enable = 1'b0;
    if (body) begin
      shift_first   = 5'(extra);
      first_enable  = take_extra;
      shift_second  = code_length;
      second_enable = code_fire;
    end else if (header) begin
      shift_first   = parser_shift_first;
      first_enable  = parser_first_enable;
      shift_second  = parser_shift_second;
      second_enable = parser_second_enable;
    end
  end

  // -------------------------------------------------------------------------
  // Phase sequencing
  // -------------------------------------------------------------------------
  logic          setup_done;
  logic          build_done;
  logic          terminal;
  logic          body_progress;
  logic          after_push;

  assign setup_done    = phase == PHASE_SETUP && setup_started && !builder_busy;
  assign build_done    = phase == PHASE_BUILD && !builder_busy;
  assign next_block    = end_fire && !final_block;
  assign terminal      = (end_fire && final_block) || invalid_fire || none_out || far_out
                         || (header && (parser_error || parser_end))
                         || (setup_done && setup_error && !setup_checked && room);
  assign body_progress = code_fire || none_out || (take_extra && extra_pending);


  // A header restored before its first code length still finds the length
  // counts of the stream that ran last, so they are cleared
  always_comb begin
    load_fixed      = header && parser_fixed;
    start_setup     = phase == PHASE_SETUP && !setup_started;
    start_build     = setup_done && (setup_checked || !setup_error);
    start_histogram = 1'b0;
    clear_counts    = start || clear_lengths;
    parser_rebuild  = 1'b0;
    if (phase == PHASE_REBUILD && !rebuild_wait) begin
      if (resume_phase == PHASE_BODY) begin
        load_fixed      = fixed;
        start_histogram = !fixed;
      end else if (resume_phase == PHASE_HEADER) begin
        start_histogram = parser_holds_lengths;
        clear_counts    = !parser_holds_lengths;
        parser_rebuild  = 1'b1;
      end
    end
  end

  // The body and header flags are registered beside the phase, because the
  // reservoir's shift amounts hang on them. Both stay low during a restore,
  // so that the old phase decodes nothing from the state beats as they land.
  always_ff @(posedge clk) begin
    phase_t next;
    logic   paused;
    next   = phase;
    paused = restoring;
    if (!rst_n) begin
      next          = PHASE_NONE;
      paused        = 1'b0;
      resume_phase  <= PHASE_NONE;
      rebuild_wait  <= 1'b0;
      setup_checked <= 1'b0;
      setup_started <= 1'b0;
      stream_status <= STREAM_NONE;
      fixed         <= 1'b0;
    end else if (start) begin
      next          = PHASE_HEADER;
      paused        = 1'b0;
      setup_checked <= 1'b0;
      stream_status <= STREAM_OPEN;
    end else if (restore_done) begin
      next         = PHASE_REBUILD;
      paused       = 1'b0;
      rebuild_wait <= 1'b0;
    end else if (restore_valid) begin
      paused = 1'b1;
      if (restore_index == 3'd6) begin
        stream_status <= restore_data[1:0];
        resume_phase  <= phase_t'(restore_data[4:2]);
        fixed         <= restore_data[5];
      end
    end else if (!restoring) begin
      case (phase)
        PHASE_HEADER: begin
          if (parser_fixed) begin
            fixed <= 1'b1;
            next = PHASE_BODY;
          end else if (parser_dynamic) begin
            fixed         <= 1'b0;
            setup_checked <= 1'b0;
            setup_started <= 1'b0;
            next = PHASE_SETUP;
          end
        end
        PHASE_SETUP: begin
          setup_started <= 1'b1;
          if (setup_done && (setup_checked || !setup_error)) begin
            next = PHASE_BUILD;
          end
        end
        PHASE_BUILD: begin
          if (build_done) begin
            next = PHASE_BODY;
          end
        end
        PHASE_BODY: begin
          if (next_block) begin
            next = PHASE_HEADER;
          end
        end
        PHASE_TERM: begin
          next = PHASE_DONE;
        end
        PHASE_REBUILD: begin
          if (!rebuild_wait) begin
            if (resume_phase == PHASE_BODY && fixed) begin
              next = PHASE_BODY;
            end else if (resume_phase == PHASE_BODY || resume_phase == PHASE_HEADER) begin
              rebuild_wait <= 1'b1;
            end else begin
              next = resume_phase;
            end
          end else if (!builder_busy && !parser_rebuilding) begin
            rebuild_wait <= 1'b0;
            // The last stream may have left the setup marked as started
            if (resume_phase == PHASE_BODY) begin
              setup_checked <= 1'b1;
              setup_started <= 1'b0;
              next = PHASE_SETUP;
            end else begin
              next = PHASE_HEADER;
            end
          end
        end
        default: begin
        end
      endcase

      if (terminal) begin
        next = PHASE_TERM;
        stream_status <= (end_fire || (header && parser_end)) ? STREAM_ENDED : STREAM_FAILED;
      end
    end

    phase       <= next;
    restoring   <= paused;
    body_flag   <= next == PHASE_BODY && !paused;
    header_flag <= next == PHASE_HEADER && !paused;
  end

  // -------------------------------------------------------------------------
  // Body registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mode_distance        <= 1'b0;
      extra                <= 4'd0;
      extra_pending        <= 1'b0;
      length_rank          <= 5'd0;
      distance_rank        <= 5'd0;
      pending_length       <= 9'd0;
      base_held            <= 15'd0;
      first_after_distance <= 1'b0;
    end else begin
      first_after_distance <= distance_fire;
      if (first_after_distance) begin
        base_held <= base_now;
      end
      if (take_extra && extra_pending && mode_distance) begin
        pending_length <= length_base + {4'd0, extra_value[4:0]};
      end
      if (code_fire) begin
        extra         <= next_extra;
        extra_pending <= length_fire || distance_fire;
        if (length_fire) begin
          mode_distance <= 1'b1;
          length_rank   <= code_rank;
        end
        if (distance_fire) begin
          mode_distance <= 1'b0;
          distance_rank <= code_rank;
        end
      end else if (take_extra) begin
        extra         <= 4'd0;
        extra_pending <= 1'b0;
      end

      // A restore is the last choice before the registers
      if (restore_beat6) begin
        mode_distance        <= restore_data[7];
        extra                <= restore_data[11:8];
        extra_pending        <= restore_data[12];
        length_rank          <= restore_data[17:13];
        pending_length       <= restore_data[26:18];
        base_held            <= restore_data[41:27];
        first_after_distance <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // History, counted up to 32,768 bytes
  // -------------------------------------------------------------------------
  // A match that fails its check still adds its length, which no longer
  // matters then. The late literal decision picks between two sums.
  logic [16:0]   history_base;
  logic [16:0]   history_plus;
  logic [15:0]   history_match;
  logic [15:0]   history_byte;

  assign history_full  = history[15];
  assign history_base  = {1'b0, history} + (match_due ? {8'd0, pending_length} : 17'd0);
  assign history_plus  = history_base + 17'd1;
  assign history_match = history_base >= 17'd32768 ? 16'd32768 : history_base[15:0];
  assign history_byte  = history_plus >= 17'd32768 ? 16'd32768 : history_plus[15:0];

  // No match is due in a header, so a stored byte adds to the history alone
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      history <= 16'd0;
    end else if (restore_beat0) begin
      history <= restore_data[99:84];
    end else if (literal_fire || (header && parser_literal)) begin
      history <= history_byte;
    end else if (take_extra && match_due) begin
      history <= history_match;
    end
  end

  // -------------------------------------------------------------------------
  // Tokens
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start || restore_valid) begin
      pipe_valid      <= 1'b0;
      pipe_kind       <= TOKEN_LITERAL;
      pipe_value      <= 8'd0;
      pipe_from_table <= 1'b0;
      late_valid      <= 1'b0;
      late_kind       <= TOKEN_LITERAL;
      late_value      <= 8'd0;
      late_from_table <= 1'b0;
      match_valid     <= 1'b0;
      match_far       <= 1'b0;
    end else begin
      late_valid      <= pipe_valid;
      late_kind       <= pipe_kind;
      late_value      <= pipe_value;
      late_from_table <= pipe_from_table;
      match_valid     <= match_out || far_out;
      match_far       <= far_out;
      pipe_valid      <= 1'b0;
      pipe_from_table <= 1'b0;
      if (literal_fire) begin
        pipe_valid      <= 1'b1;
        pipe_kind       <= TOKEN_LITERAL;
        pipe_value      <= literal_rank;
        pipe_from_table <= !fixed;
      end else if (end_fire && final_block) begin
        pipe_valid <= 1'b1;
        pipe_kind  <= TOKEN_END;
        pipe_value <= 8'd0;
      end else if (invalid_fire || none_out) begin
        pipe_valid <= 1'b1;
        pipe_kind  <= TOKEN_ERROR;
        pipe_value <= ERROR_SYMBOL;
      end else if (header && parser_literal) begin
        pipe_valid <= 1'b1;
        pipe_kind  <= TOKEN_LITERAL;
        pipe_value <= parser_literal_value;
      end else if (header && parser_end) begin
        pipe_valid <= 1'b1;
        pipe_kind  <= TOKEN_END;
        pipe_value <= 8'd0;
      end else if (header && parser_error) begin
        pipe_valid <= 1'b1;
        pipe_kind  <= TOKEN_ERROR;
        pipe_value <= parser_error_code;
      end else if (setup_done && setup_error && !setup_checked && room) begin
        pipe_valid <= 1'b1;
        pipe_kind  <= TOKEN_ERROR;
        pipe_value <= ERROR_HEADER;
      end
    end
  end

  // The distance is summed when the match is pushed, a cycle after the table read
  always_ff @(posedge clk) begin
    if (match_out || far_out) begin
      match_length <= pending_length;
      match_base   <= distance_base;
      match_extra  <= extra_value;
    end
  end

  // The token word holds kind, length and distance, with a literal or an
  // error code in the low byte. A match pushed now was finished a cycle ago,
  // when no other token was decided, so the two sources never meet.
  logic  in_flight;

  assign in_flight  = pipe_valid || late_valid || match_valid;
  assign after_push = (phase == PHASE_DONE || phase == PHASE_NONE) && after_count != 5'd0 && room && !in_flight;

  always_comb begin
    push      = 1'b1;
    push_data = 27'd0;
    if (late_valid) begin
      push_data = {late_kind, 9'd0, 8'd0, late_from_table ? literal_read[7:0] : late_value};
    end else if (match_valid && !match_far) begin
      push_data = {TOKEN_MATCH, match_length, match_distance};
    end else if (match_valid) begin
      push_data = {TOKEN_ERROR, 9'd0, 8'd0, ERROR_DISTANCE};
    end else if (after_push) begin
      push_data = {TOKEN_ERROR, 9'd0, 8'd0, ERROR_AFTER_END};
    end else begin
      push = 1'b0;
    end
  end

  dse_token_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (27)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start || restore_valid),
    .push      (push),
    .push_data (push_data),
    .out_valid (token_valid),
    .out_data  (head),
    .out_ready (token_ready),
    .used      (queue_used)
  );

  assign token_kind     = head[26:25];
  assign token_length   = head[24:16];
  assign token_distance = head[15:0];
  assign token_literal  = head[7:0];
  assign token_error    = head[7:0];
  assign queue_pop      = token_valid && token_ready;

  // Room for two tokens decided now besides those in flight. The late
  // decisions pick among compares made early.
  logic [4:0]    queue_next;
  logic [4:0]    settled;
  logic          pipe_next;
  logic          match_next;

  assign pipe_next  = literal_fire || (end_fire && final_block) || invalid_fire || none_out
                      || (header && (parser_literal || parser_end || parser_error))
                      || (setup_done && setup_error && !setup_checked && room);
  assign match_next = match_out || far_out;
  assign queue_next = 5'(queue_used) + 5'(push) - 5'(queue_pop);
  assign settled    = queue_next + 5'(pipe_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || start || restore_valid) begin
      room <= 1'b1;
    end else if (pipe_next && match_next) begin
      room <= settled <= 5'(QUEUE_DEPTH - 4);
    end else if (pipe_next || match_next) begin
      room <= settled <= 5'(QUEUE_DEPTH - 3);
    end else begin
      room <= settled <= 5'(QUEUE_DEPTH - 2);
    end
  end

  // -------------------------------------------------------------------------
  // Packets after the end of the stream
  // -------------------------------------------------------------------------
  logic [3:0]    flag_total;
  logic          end_ahead;

  always_comb begin
    flag_total = 4'd0;
    for (int slot = 0; slot < 12; slot++) begin
      flag_total = flag_total + 4'(end_flags[slot]);
    end
  end

  // The packet that held the last bit taken is discarded without a report
  assign end_ahead = !(bit_phase == 3'd0 && passed_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_end    <= 1'b0;
      after_count <= 5'd0;
    end else if (start) begin
      skip_end    <= 1'b0;
      after_count <= 5'd0;
    end else if (restore_beat6) begin
      skip_end    <= restore_data[6];
      after_count <= 5'd0;
    end else if (phase == PHASE_TERM) begin
      if (end_ahead && flag_total != 4'd0) begin
        after_count <= after_count + 5'(flag_total) - 5'd1;
        skip_end    <= 1'b0;
      end else begin
        after_count <= after_count + 5'(flag_total);
        skip_end    <= end_ahead;
      end
    end else begin
      if (beat_dropped_last && skip_end) begin
        skip_end <= 1'b0;
      end
      after_count <= after_count + 5'(beat_dropped_last && !skip_end) - 5'(after_push);
    end
  end

  // -------------------------------------------------------------------------
  // Idle: waiting for input with nothing left inside
  // -------------------------------------------------------------------------
  logic  progress;
  logic  still;

  assign progress = (header && (parser_progress || !parser_waiting)) || length_write
                 || (body && body_progress)
                 || builder_busy
                 || !(header || body || phase == PHASE_DONE || phase == PHASE_NONE)
                 || after_count != 5'd0;
  assign still    = !progress && !beat_valid && !(in_valid && in_ready) && queue_used == 4'd0 && !in_flight
                    && !push && room && !restoring && !restore_valid && !restore_done && !stream_start && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoder_idle <= 1'b0;
    end else begin
      decoder_idle <= still;
    end
  end

  // -------------------------------------------------------------------------
  // State beats
  // -------------------------------------------------------------------------
  logic [255:0]  control_beat;

  always_comb begin
    control_beat          = 256'd0;
    control_beat[1:0]     = stream_status;
    control_beat[4:2]     = phase;
    control_beat[5]       = fixed;
    control_beat[6]       = skip_end;
    control_beat[7]       = mode_distance;
    control_beat[11:8]    = extra;
    control_beat[12]      = extra_pending;
    control_beat[17:13]   = length_rank;
    control_beat[26:18]   = pending_length;
    control_beat[41:27]   = first_after_distance ? base_now : base_held;
    control_beat[243:128] = parser_fields;
  end

  // The build and histogram passes read the lengths through this register
  logic [2:0]    beat_select;

  assign beat_select   = scan_load ? scan_beat : save_index;
  assign scan_literal  = save_data[3:0];
  assign scan_distance = save_data[131:128];

  always_ff @(posedge clk) begin
    if (scan_shift) begin
      save_data <= {4'd0, save_data[255:4]};
    end else begin
      case (beat_select)
        3'd0:    save_data <= {9'd0, passed_end, end_flags, bit_phase, count, window, 28'd0, history, 84'd0};
        3'd1:    save_data <= length_beats[0];
        3'd2:    save_data <= length_beats[1];
        3'd3:    save_data <= length_beats[2];
        3'd4:    save_data <= length_beats[3];
        3'd5:    save_data <= length_beats[4];
        3'd6:    save_data <= control_beat;
        default: save_data <= 256'd0;
      endcase
    end
  end

endmodule
