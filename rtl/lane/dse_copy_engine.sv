// ---------------------------------------------------------------------------
// dse_copy_engine.sv  LZ77 copy engine with window and forwarding buffer
// ---------------------------------------------------------------------------
module dse_copy_engine (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_enable,

  // Tokens from the decoder
  input  logic           token_valid,
  input  logic [1:0]     token_kind,
  input  logic [7:0]     token_literal,
  input  logic [8:0]     token_length,
  input  logic [15:0]    token_distance,
  input  logic [7:0]     token_error,
  output logic           token_ready,

  // Stream control from the page port
  input  logic           pointer_load,
  input  logic [14:0]    pointer_value,
  input  logic           reload_start,
  input  logic           evict_active,
  input  logic [10:0]    evict_limit,
  output logic [14:0]    pointer,
  output logic           busy,
  output logic           idle,

  // Page link access to the window
  input  logic           page_read,
  input  logic [1:0]     page_read_pair,
  input  logic [7:0]     page_read_row,
  input  logic           page_write,
  input  logic [1:0]     page_write_pair,
  input  logic [7:0]     page_write_row,
  input  logic [255:0]   page_write_data,
  output logic [255:0]   page_read_data,

  // Bytes and stream events to the scanner
  output logic           out_valid,
  output logic [1:0]     out_kind,
  output logic [7:0]     out_value,
  input  logic           out_ready,

  // Memory test
  input  logic           mbist_select,
  input  logic           mbist_enable,
  input  logic           mbist_write,
  input  logic [7:0]     mbist_address,
  input  logic [127:0]   mbist_write_data,
  output logic [1023:0]  mbist_read_data
);

  import dse_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int          FIFO_DEPTH    = 4;
  localparam logic [8:0]  RELOAD_BYTES  = 9'd64;

  localparam logic [2:0]  ISSUE_LITERAL = 3'd0;
  localparam logic [2:0]  ISSUE_MATCH   = 3'd1;
  localparam logic [2:0]  ISSUE_END     = 3'd2;
  localparam logic [2:0]  ISSUE_ERROR   = 3'd3;
  localparam logic [2:0]  ISSUE_RELOAD  = 3'd4;

  localparam logic [1:0]  SOURCE_VALUE  = 2'd0;
  localparam logic [1:0]  SOURCE_BUFFER = 2'd1;
  localparam logic [1:0]  SOURCE_WINDOW = 2'd2;
  localparam logic [1:0]  SOURCE_HELD   = 2'd3;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Token register
  logic          token_held_q;
  logic [1:0]    token_kind_q;
  logic [7:0]    token_value_q;
  logic [8:0]    token_length_q;
  logic [15:0]   token_distance_q;
  logic          token_take;
  logic          token_move;
  logic          token_clk;

  // Issue stage
  logic          issue_valid_q;
  logic [2:0]    issue_kind_q;
  logic [7:0]    issue_value_q;
  logic [8:0]    issue_count_q;
  logic [14:0]   issue_source_q;
  logic          issue_near_q;
  logic [5:0]    issue_distance_q;
  logic [14:0]   position_q;
  logic [14:0]   position_next;
  logic [14:0]   token_source;
  logic [14:0]   token_source_next;
  logic          issue_clk;
  logic          stream_byte;
  logic [6:0]    buffer_reach;
  logic          from_buffer;
  logic          from_window;
  logic          held_hit;
  logic          window_miss;
  logic [1:0]    read_pair;
  logic [3:0]    page_busy;
  logic          read_blocked;
  logic          half_blocked;
  logic          room_blocked;
  logic          fire;
  logic          issue_done;
  logic          window_read;

  // Read stage
  logic          read_valid_q;
  logic          read_push_q;
  logic          read_store_q;
  logic          read_complete_q;
  logic          read_partial_q;
  logic [1:0]    read_kind_q;
  logic [1:0]    read_source_q;
  logic [7:0]    read_value_q;
  logic [6:0]    read_offset_q;
  logic [5:0]    read_slot_q;
  logic [9:0]    read_beat_q;
  logic          read_clk;
  logic [127:0]  window_word;
  logic          held_valid_q;
  logic [10:0]   held_tag_q;
  logic [127:0]  held_data_q;
  logic          held_clk;
  logic [7:0]    held_byte;
  logic [7:0]    window_byte;
  logic [7:0]    buffer_byte;
  logic [7:0]    result;

  // Forwarding buffer, two window beats
  logic [511:0]  buffer;
  logic [63:0]   buffer_clk;
  logic [255:0]  buffer_half [2];

  // Window writes
  logic          pending_q;
  logic [9:0]    pending_beat_q;
  logic          dirty_q;
  logic          merge_read_q;
  logic          pipeline_empty;
  logic [9:0]    write_beat;
  logic [1:0]    write_pair;
  logic          evict_clear_q;
  logic          pending_next;
  logic [9:0]    pending_beat_next;
  logic [9:0]    write_beat_next;
  logic [9:0]    position_beat_ahead;
  logic          write_half_q;
  logic [31:0]   keep_mask_q;
  logic          pair_free;
  logic          full_write;
  logic          merge_read;
  logic          merge_write;
  logic          window_write;
  logic [255:0]  beat_data;
  logic [255:0]  merged_beat;
  logic [255:0]  window_write_data;

  // Window macros
  logic [127:0]  macro_data [8];
  logic [1:0]    page_pair_q;

  // Output queue
  logic [9:0]    fifo_entry [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [1:0]    fifo_write_q;
  logic [1:0]    fifo_read_q;
  logic [2:0]    fifo_count_q;
  logic          fifo_pop;

  // -------------------------------------------------------------------------
  // Token register
  // -------------------------------------------------------------------------
  assign token_ready = !token_held_q || token_move;
  assign token_take  = token_valid && token_ready;

  dse_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_take),
    .test_enable (scan_enable),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_kind_q     <= token_kind;
    token_value_q    <= (token_kind == TOKEN_ERROR) ? token_error : token_literal;
    token_length_q   <= token_length;
    token_distance_q <= token_distance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_held_q <= 1'b0;
    end else begin
      token_held_q <= token_take || (token_held_q && !token_move);
    end
  end

  // -------------------------------------------------------------------------
  // Issue stage
  // -------------------------------------------------------------------------
  assign stream_byte = (issue_kind_q == ISSUE_LITERAL) || (issue_kind_q == ISSUE_MATCH);

  // A source in the current or previous beat is still in the forwarding buffer
  assign buffer_reach = {1'b0, issue_distance_q} + {2'b00, issue_source_q[4:0]};
  assign from_buffer  = (issue_kind_q == ISSUE_MATCH) && issue_near_q && !buffer_reach[6];
  assign from_window  = ((issue_kind_q == ISSUE_MATCH) && !from_buffer)
                        || (issue_kind_q == ISSUE_RELOAD);
  assign read_pair    = issue_source_q[6:5];

  // The last 16 bytes read from the window stay in a register, so a copy
  // reads a macro once for each 16 source bytes
  assign held_hit     = held_valid_q && (held_tag_q == issue_source_q[14:4]);
  assign window_miss  = from_window && !held_hit;

  for (genvar pair = 0; pair < 4; pair++) begin : g_page_busy
    assign page_busy[pair] = (page_read && (page_read_pair == 2'(pair)))
                             || (page_write && (page_write_pair == 2'(pair)));
  end

  // Stalls: page link on the pair, previous beat not yet written, output queue full
  assign read_blocked = window_miss && page_busy[read_pair];
  assign half_blocked = stream_byte && (position_q[4:0] == 5'd31) && pending_q;
  assign room_blocked = (issue_kind_q != ISSUE_RELOAD)
                        && ((fifo_count_q + {2'b00, read_push_q}) >= 3'(FIFO_DEPTH));

  assign fire        = issue_valid_q && !read_blocked && !half_blocked && !room_blocked;
  assign issue_done  = fire && (issue_count_q == 9'd1);
  assign window_read = fire && window_miss;
  assign token_move  = token_held_q && (!issue_valid_q || issue_done) && !reload_start;

  assign position_next = pointer_load ? pointer_value
                                      : position_q + {14'd0, fire && stream_byte};

  // Both possible sources of a new token, so that the late issue decision
  // only selects
  assign token_source      = position_q - token_distance_q[14:0];
  assign token_source_next = token_source + 15'd1;

  dse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (reload_start || token_move || fire),
    .test_enable (scan_enable),
    .gated_clk   (issue_clk)
  );

  // Token kinds keep their codes as issue kinds
  always_ff @(posedge issue_clk) begin
    if (reload_start) begin
      issue_kind_q   <= ISSUE_RELOAD;
      issue_count_q  <= RELOAD_BYTES;
      issue_source_q <= {position_q[14:5] - 10'd1, 5'd0};
      issue_near_q   <= 1'b0;
    end else if (token_move) begin
      issue_kind_q     <= {1'b0, token_kind_q};
      issue_value_q    <= token_value_q;
      issue_count_q    <= (token_kind_q == TOKEN_MATCH) ? token_length_q : 9'd1;
      issue_source_q   <= (fire && stream_byte) ? token_source_next : token_source;
      issue_near_q     <= token_distance_q[15:6] == 10'd0;
      issue_distance_q <= token_distance_q[5:0];
    end else begin
      issue_count_q  <= issue_count_q - 9'd1;
      issue_source_q <= issue_source_q + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      position_q    <= '0;
    end else begin
      issue_valid_q <= reload_start || token_move || (issue_valid_q && !issue_done);
      position_q    <= position_next;
    end
  end

  // -------------------------------------------------------------------------
  // Read stage
  // -------------------------------------------------------------------------
  dse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value_q  <= issue_value_q;
    read_offset_q <= issue_source_q[6:0];
    read_beat_q   <= position_q[14:5];
    read_slot_q   <= (issue_kind_q == ISSUE_RELOAD) ? issue_source_q[5:0] : position_q[5:0];

    case (issue_kind_q)
      ISSUE_END:   read_kind_q <= TOKEN_END;
      ISSUE_ERROR: read_kind_q <= TOKEN_ERROR;
      default:     read_kind_q <= TOKEN_LITERAL;
    endcase

    if (window_miss) begin
      read_source_q <= SOURCE_WINDOW;
    end else if (from_window) begin
      read_source_q <= SOURCE_HELD;
    end else if (from_buffer) begin
      read_source_q <= SOURCE_BUFFER;
    end else begin
      read_source_q <= SOURCE_VALUE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q    <= 1'b0;
      read_push_q     <= 1'b0;
      read_store_q    <= 1'b0;
      read_complete_q <= 1'b0;
      read_partial_q  <= 1'b0;
    end else begin
      read_valid_q    <= fire;
      read_push_q     <= fire && (issue_kind_q != ISSUE_RELOAD);
      read_store_q    <= fire && (stream_byte || (issue_kind_q == ISSUE_RELOAD));
      read_complete_q <= fire && stream_byte && (position_q[4:0] == 5'd31);
      read_partial_q  <= fire && stream_byte && (position_q[4:0] != 5'd31);
    end
  end

  // Byte select
  assign window_word = macro_data[read_offset_q[6:4]];
  assign window_byte = window_word[8*read_offset_q[3:0] +: 8];
  assign held_byte   = held_data_q[8*read_offset_q[3:0] +: 8];
  assign buffer_byte = buffer[8*read_offset_q[5:0] +: 8];

  always_comb begin
    case (read_source_q)
      SOURCE_WINDOW: result = window_byte;
      SOURCE_HELD:   result = held_byte;
      SOURCE_BUFFER: result = buffer_byte;
      default:       result = read_value_q;
    endcase
  end

  // Held window half: the tag follows the read, the data the cycle after.
  // A write of the held beat drops it; a source never lies in a beat that is
  // written in the same cycle.
  dse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_valid_q && (read_source_q == SOURCE_WINDOW)),
    .test_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data_q <= window_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pointer_load || page_write) begin
      held_valid_q <= 1'b0;
    end else if (window_read) begin
      held_valid_q <= 1'b1;
    end else if (window_write && (held_tag_q[10:1] == write_beat)) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_read) begin
      held_tag_q <= issue_source_q[14:4];
    end
  end

  // -------------------------------------------------------------------------
  // Forwarding buffer
  // -------------------------------------------------------------------------
  for (genvar slot = 0; slot < 64; slot++) begin : g_buffer
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_store_q && (read_slot_q == 6'(slot))),
      .test_enable (scan_enable),
      .gated_clk   (buffer_clk[slot])
    );

    logic [7:0] value_q;

    always_ff @(posedge buffer_clk[slot]) begin
      value_q <= result;
    end

    assign buffer[8*slot +: 8] = value_q;
  end

  assign buffer_half[0] = buffer[255:0];
  assign buffer_half[1] = buffer[511:256];

  // -------------------------------------------------------------------------
  // Window writes
  // -------------------------------------------------------------------------
  // A whole beat waits in the buffer until its pair is free. A partial beat
  // is written once the pipeline drains, so that an eviction saves it; its
  // bytes past the pointer still belong to the history 32 KB back, so the
  // beat is read first and merged.
  assign pipeline_empty = !token_held_q && !issue_valid_q && !read_valid_q;
  assign write_beat     = pending_q ? pending_beat_q : position_q[14:5];
  assign write_pair     = write_beat[1:0];
  assign pair_free      = evict_clear_q && !page_busy[write_pair] && !page_write;

  assign full_write  = pending_q && pair_free && !(window_read && (read_pair == write_pair));
  assign merge_read  = dirty_q && !pending_q && pipeline_empty && !merge_read_q && pair_free
                       && !page_read;
  assign merge_write = merge_read_q && dirty_q && !pending_q && pair_free;
  assign window_write = full_write || merge_write;

  assign beat_data = buffer_half[write_half_q];

  for (genvar lane_byte = 0; lane_byte < 32; lane_byte++) begin : g_merge
    assign merged_beat[8*lane_byte +: 8] = keep_mask_q[lane_byte] ? beat_data[8*lane_byte +: 8]
                                                                  : page_read_data[8*lane_byte +: 8];
  end

  assign window_write_data = page_write ? page_write_data : merged_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || pointer_load) begin
      pending_q    <= 1'b0;
      dirty_q      <= 1'b0;
      merge_read_q <= 1'b0;
    end else begin
      merge_read_q <= merge_read;

      if (read_complete_q) begin
        pending_q <= 1'b1;
      end else if (full_write) begin
        pending_q <= 1'b0;
      end

      if (read_partial_q) begin
        dirty_q <= 1'b1;
      end else if (read_complete_q || merge_write) begin
        dirty_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_complete_q) begin
      pending_beat_q <= read_beat_q;
    end
  end

  // The eviction check, the buffer half and the merge mask are set a cycle
  // ahead for the beat that will wait then, to keep them off the macro pins.
  // The eviction check may take the next beat of the pointer, which is safe
  // because the limit only grows; a START clears every waiting write.
  assign pending_next        = !pointer_load && (read_complete_q || (pending_q && !full_write));
  assign pending_beat_next   = read_complete_q ? read_beat_q : pending_beat_q;
  assign position_beat_ahead = pointer_load ? pointer_value[14:5]
                                            : position_q[14:5] + {9'd0, position_q[4:0] == 5'd31};
  assign write_beat_next     = pending_next ? pending_beat_next : position_beat_ahead;

  // A partial beat is merged only after a cycle without issue, so the
  // pointer is then final
  always_ff @(posedge clk) begin
    evict_clear_q <= !evict_active || ({1'b0, write_beat_next} < evict_limit);
    write_half_q  <= pending_next ? pending_beat_next[0] : position_q[5];
    keep_mask_q[31] <= pending_next;
    for (int lane_byte = 0; lane_byte < 31; lane_byte++) begin
      keep_mask_q[lane_byte] <= pending_next || (5'(lane_byte) < position_q[4:0]);
    end
  end

  // -------------------------------------------------------------------------
  // Window macros
  // -------------------------------------------------------------------------
  // Beat i lies in pair i mod 4, row i / 4; the even macro holds bytes 0-15
  for (genvar macro = 0; macro < 8; macro++) begin : g_window
    logic        page_read_here;
    logic        page_write_here;
    logic        copy_read_here;
    logic        copy_write_here;
    logic        merge_read_here;
    logic        enable;
    logic [7:0]  address;

    assign page_read_here  = page_read && (page_read_pair == 2'(macro / 2));
    assign page_write_here = page_write && (page_write_pair == 2'(macro / 2));
    assign copy_read_here  = window_read && (issue_source_q[6:4] == 3'(macro));
    assign copy_write_here = window_write && (write_pair == 2'(macro / 2));
    assign merge_read_here = merge_read && (write_pair == 2'(macro / 2));
    assign enable          = page_read_here || page_write_here || copy_read_here || copy_write_here
                             || merge_read_here;

    always_comb begin
      if (page_read_here) begin
        address = page_read_row;
      end else if (page_write_here) begin
        address = page_write_row;
      end else if (copy_read_here) begin
        address = issue_source_q[14:7];
      end else begin
        address = write_beat[9:2];
      end
    end

    dse_sram_256x128 u_sram (
      .clk             (clk),
      .enable          (enable),
      .write           (page_write_here || copy_write_here),
      .address         (address),
      .write_data      (window_write_data[128*(macro % 2) +: 128]),
      .read_data       (macro_data[macro]),
      .test_select     (mbist_select),
      .test_enable     (mbist_enable),
      .test_write      (mbist_write),
      .test_address    (mbist_address),
      .test_write_data (mbist_write_data)
    );

    assign mbist_read_data[128*macro +: 128] = macro_data[macro];
  end

  // The pair read mux serves page reads and the read of a merged beat
  always_ff @(posedge clk) begin
    page_pair_q <= page_read ? page_read_pair : write_pair;
  end

  assign page_read_data = {macro_data[2*page_pair_q + 1], macro_data[2*page_pair_q]};

  // -------------------------------------------------------------------------
  // Output queue
  // -------------------------------------------------------------------------
  assign fifo_pop = out_valid && out_ready;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_push_q && (fifo_write_q == 2'(entry))),
      .test_enable (scan_enable),
      .gated_clk   (fifo_clk[entry])
    );

    logic [9:0] word_q;

    always_ff @(posedge fifo_clk[entry]) begin
      word_q <= {read_kind_q, result};
    end

    assign fifo_entry[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      fifo_write_q <= fifo_write_q + {1'b0, read_push_q};
      fifo_read_q  <= fifo_read_q + {1'b0, fifo_pop};
      fifo_count_q <= fifo_count_q + {2'b00, read_push_q} - {2'b00, fifo_pop};
    end
  end

  assign out_valid = fifo_count_q != 3'd0;
  assign {out_kind, out_value} = fifo_entry[fifo_read_q];

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign pointer = position_q;
  assign busy    = token_valid || token_held_q || issue_valid_q || read_valid_q
                   || (fifo_count_q != 3'd0);
  assign idle    = !token_held_q && !issue_valid_q && !read_valid_q
                   && (fifo_count_q == 3'd0) && !pending_q && !dirty_q;

endmodule
