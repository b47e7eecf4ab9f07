// ---------------------------------------------------------------------------
// dse_header_parser.sv  Block headers, stored blocks and code lengths
// ---------------------------------------------------------------------------
module dse_header_parser (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                enable,
  input  logic                room,
  input  logic                next_block,

  input  logic [15:0]         window,
  input  logic [6:0]          count,
  input  logic [2:0]          bit_phase,
  output logic [4:0]          shift_first,
  output logic                first_enable,
  output logic [15:0]         shift_second,
  output logic                second_enable,
  output logic                progress,
  output logic                waiting,

  output logic                event_literal,
  output logic [7:0]          literal_value,
  output logic                event_fixed,
  output logic                event_dynamic,
  output logic                event_end,
  output logic                event_error,
  output logic [7:0]          error_code,
  output logic                final_block,

  output logic                clear_lengths,
  output logic                length_write,
  output logic [8:0]          length_position,
  output logic [3:0]          length_value,
  output logic [8:0]          literal_count,

  input  logic                rebuild,
  output logic                rebuilding,
  output logic                holds_lengths,

  input  logic                restore_write,
  input  logic [115:0]        restore_fields,
  output logic [115:0]        save_fields
);

  import dse_pkg::*;

  typedef enum logic [4:0] {
    BLOCK       = 5'd0,
    STORED_PAD  = 5'd1,
    STORED_LEN  = 5'd2,
    STORED_NLEN = 5'd3,
    STORED_BODY = 5'd4,
    STORED_END  = 5'd5,
    FIELD_HLIT  = 5'd6,
    FIELD_HDIST = 5'd7,
    FIELD_HCLEN = 5'd8,
    CL_LENGTHS  = 5'd9,
    CL_COUNT    = 5'd10,
    CL_FIRST    = 5'd11,
    CL_CODES    = 5'd12,
    CL_SYMBOL   = 5'd13,
    REPEAT      = 5'd14,
    FILL        = 5'd15,
    HANDED_OFF  = 5'd16
  } state_t;

  // Order of the code-length code lengths (RFC 1951, section 3.2.7)
  localparam logic [18:0][4:0] LENGTH_ORDER = {
    5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5,
    5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16
  };

  state_t             state;
  state_t             resume_state;
  logic [15:0]        stored_count;
  logic [4:0]         hlit;
  logic [4:0]         hdist;
  logic [3:0]         hclen;
  logic [4:0]         cl_index;
  logic [18:0][2:0]   cl_length;
  logic [18:0][6:0]   cl_code;
  logic [7:1][7:0]    cl_next;
  logic [7:1][4:0]    cl_count;
  logic [11:0]        cl_walk;
  logic               cl_half;
  logic [2:0]         cl_current;
  logic [8:0]         position;
  logic [3:0]         previous;
  logic [1:0]         repeat_kind;
  logic [2:0]         fill_count;
  logic [8:0]         total;

  assign total         = literal_count + 9'(hdist) + 9'd1;
  assign holds_lengths = state == CL_SYMBOL || state == REPEAT || state == FILL;

  // -------------------------------------------------------------------------
  // Code-length code: one masked comparator per symbol, codes left-aligned
  // -------------------------------------------------------------------------
  logic [6:0]    prefix;
  logic [18:0]   cl_match;
  logic [4:0]    cl_symbol;
  logic [2:0]    cl_symbol_length;
  logic          cl_ready;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      prefix[6-b] = window[b];
    end
  end

  always_comb begin
    logic [6:0] mask;
    cl_symbol        = 5'd0;
    cl_symbol_length = 3'd0;
    for (int symbol = 0; symbol < 19; symbol++) begin
      mask             = ~(7'h7F >> cl_length[symbol]);
      cl_match[symbol] = cl_length[symbol] != 3'd0
                         && count >= 7'(cl_length[symbol])
                         && ((prefix ^ cl_code[symbol]) & mask) == 7'd0;
      if (cl_match[symbol]) begin
        cl_symbol        = cl_symbol | 5'(symbol);
        cl_symbol_length = cl_symbol_length | cl_length[symbol];
      end
    end
  end

  assign cl_ready = |cl_match;

  // Symbols of each length, counted in one cycle and walked in seven
  logic [7:1][4:0]   cl_tally;
  logic [2:0]        walk_length;
  logic [11:0]       walk_end;

  always_comb begin
    for (int length = 1; length <= 7; length++) begin
      cl_tally[length] = 5'd0;
      for (int symbol = 0; symbol < 19; symbol++) begin
        cl_tally[length] = cl_tally[length] + 5'(cl_length[symbol] == 3'(length));
      end
    end
  end

  assign walk_length = cl_index[2:0];
  assign walk_end    = cl_walk + 12'(cl_count[walk_length]);

  // -------------------------------------------------------------------------
  // Field widths and firing
  // -------------------------------------------------------------------------
  logic [4:0]    need;
  logic          bit_state;
  logic          fire;
  logic [2:0]    pad;
  logic [2:0]    repeat_width;
  logic [6:0]    repeat_value;
  logic [8:0]    repeat_count;
  logic [8:0]    repeat_end;
  logic          internal;

  assign pad          = 3'd0 - bit_phase;
  assign repeat_width = repeat_kind == 2'd0 ? 3'd2 : (repeat_kind == 2'd1 ? 3'd3 : 3'd7);
  assign repeat_value = window[6:0] & 7'((8'd1 << repeat_width) - 8'd1);
  assign repeat_count = repeat_kind == 2'd2 ? 9'd11 + 9'(repeat_value) : 9'd3 + 9'(repeat_value);
  assign repeat_end   = position + repeat_count;

  always_comb begin
    bit_state = 1'b1;
    case (state)
      BLOCK:       need = 5'd3;
      STORED_LEN:  need = 5'd16;
      STORED_NLEN: need = 5'd16;
      STORED_BODY: need = 5'd8;
      FIELD_HLIT:  need = 5'd5;
      FIELD_HDIST: need = 5'd5;
      FIELD_HCLEN: need = 5'd4;
      CL_LENGTHS:  need = 5'd3;
      REPEAT:      need = 5'(repeat_width);
      CL_SYMBOL:   need = 5'd0;
      default: begin
        need      = 5'd0;
        bit_state = 1'b0;
      end
    endcase
  end

  // Bits held against each field width, compared in parallel
  logic  enough;

  always_comb begin
    case (state)
      BLOCK:       enough = count >= 7'd3;
      STORED_LEN:  enough = count >= 7'd16;
      STORED_NLEN: enough = count >= 7'd16;
      STORED_BODY: enough = count >= 7'd8;
      FIELD_HLIT:  enough = count >= 7'd5;
      FIELD_HDIST: enough = count >= 7'd5;
      FIELD_HCLEN: enough = count >= 7'd4;
      CL_LENGTHS:  enough = count >= 7'd3;
      REPEAT: begin
        case (repeat_kind)
          2'd0:    enough = count >= 7'd2;
          2'd1:    enough = count >= 7'd3;
          default: enough = count >= 7'd7;
        endcase
      end
      CL_SYMBOL:   enough = cl_ready;
      default:     enough = 1'b0;
    endcase
  end

  // Every step that can emit a token waits for queue room
  assign fire     = enable && room && enough;
  assign internal = (state == STORED_PAD && enable)
                 || (state == STORED_END && enable && room)
                 || (state == CL_COUNT && (enable || rebuilding))
                 || (state == CL_FIRST && (enable || rebuilding) && (room || rebuilding))
                 || (state == CL_CODES && (enable || rebuilding))
                 || (state == FILL && enable);
  assign progress = fire || internal;
  assign waiting  = bit_state && !fire;

  // Bits taken this cycle: amounts from the state, enables from the checks
  assign shift_first   = state == STORED_PAD ? 5'(pad) : need;
  assign first_enable  = fire || (state == STORED_PAD && enable);
  assign shift_second  = 16'd1 << cl_symbol_length;
  assign second_enable = fire && state == CL_SYMBOL;

  // -------------------------------------------------------------------------
  // Events
  // -------------------------------------------------------------------------
  logic [1:0]   block_type;
  logic         stored_mismatch;
  logic         last_length;
  logic         write_now;
  logic [3:0]   write_value;

  assign block_type      = window[2:1];
  assign stored_mismatch = window[15:0] != ~stored_count;
  assign last_length     = position + 9'd1 == total;

  always_comb begin
    event_literal = 1'b0;
    event_fixed   = 1'b0;
    event_dynamic = 1'b0;
    event_end     = 1'b0;
    event_error   = 1'b0;
    error_code    = 8'd0;
    clear_lengths = 1'b0;
    write_now     = 1'b0;
    write_value   = 4'd0;
    if (fire) begin
      case (state)
        BLOCK: begin
          event_fixed   = block_type == 2'd1;
          clear_lengths = block_type == 2'd2;
          event_error   = block_type == 2'd3;
          error_code    = ERROR_BLOCK_TYPE;
        end
        STORED_NLEN: begin
          event_error = stored_mismatch;
          error_code  = ERROR_STORED_LEN;
          event_end   = !stored_mismatch && stored_count == 16'd0 && final_block;
        end
        STORED_BODY: begin
          event_literal = 1'b1;
        end
        FIELD_HLIT: begin
          event_error = window[4:0] > 5'd29;
          error_code  = ERROR_HEADER;
        end
        FIELD_HDIST: begin
          event_error = window[4:0] > 5'd29;
          error_code  = ERROR_HEADER;
        end
        CL_SYMBOL: begin
          if (cl_symbol < 5'd16) begin
            write_now     = 1'b1;
            write_value   = cl_symbol[3:0];
            event_dynamic = last_length;
          end else if (cl_symbol == 5'd16 && position == 9'd0) begin
            event_error = 1'b1;
            error_code  = ERROR_HEADER;
          end
        end
        REPEAT: begin
          event_error   = repeat_end > total;
          error_code    = ERROR_HEADER;
          event_dynamic = repeat_kind != 2'd0 && repeat_end == total;
        end
        default: begin
        end
      endcase
    end else if (state == STORED_END && enable && room) begin
      event_end = 1'b1;
    end else if (state == CL_FIRST && walk_length == 3'd7 && !rebuilding && enable && room) begin
      event_error = walk_end != 12'd128;
      error_code  = ERROR_HEADER;
    end else if (state == FILL && enable) begin
      write_now     = 1'b1;
      write_value   = previous;
      event_dynamic = fill_count == 3'd1 && last_length;
    end
  end

  assign literal_value = window[7:0];

  // Length writes reach the 316 stored lengths a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      length_write <= 1'b0;
    end else begin
      length_write <= write_now;
    end
    if (write_now) begin
      length_position <= position;
      length_value    <= write_value;
    end
  end

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state         <= BLOCK;
      resume_state  <= BLOCK;
      final_block   <= 1'b0;
      hlit          <= 5'd0;
      literal_count <= 9'd257;
      hdist         <= 5'd0;
      hclen         <= 4'd0;
      cl_index      <= 5'd0;
      cl_length     <= '0;
      position      <= 9'd0;
      previous      <= 4'd0;
      repeat_kind   <= 2'd0;
      fill_count    <= 3'd0;
      cl_half       <= 1'b0;
      rebuilding    <= 1'b0;
    end else if (rebuild) begin
      if (holds_lengths) begin
        resume_state <= state;
        state        <= CL_COUNT;
        rebuilding   <= 1'b1;
      end
    end else if (next_block) begin
      state <= BLOCK;
    end else if (event_error) begin
      state <= HANDED_OFF;
    end else if (fire) begin
      case (state)
        BLOCK: begin
          final_block <= window[0];
          case (block_type)
            2'd0:    state <= STORED_PAD;
            2'd2:    state <= FIELD_HLIT;
            default: state <= HANDED_OFF;
          endcase
        end
        STORED_LEN: begin
          state <= STORED_NLEN;
        end
        STORED_NLEN: begin
          if (stored_count != 16'd0) begin
            state <= STORED_BODY;
          end else if (final_block) begin
            state <= HANDED_OFF;
          end else begin
            state <= BLOCK;
          end
        end
        STORED_BODY: begin
          if (stored_count == 16'd1) begin
            state <= final_block ? STORED_END : BLOCK;
          end
        end
        FIELD_HLIT: begin
          hlit          <= window[4:0];
          literal_count <= 9'd257 + 9'(window[4:0]);
          state         <= FIELD_HDIST;
        end
        FIELD_HDIST: begin
          hdist <= window[4:0];
          state <= FIELD_HCLEN;
        end
        FIELD_HCLEN: begin
          hclen     <= window[3:0];
          cl_index  <= 5'd0;
          cl_length <= '0;
          state     <= CL_LENGTHS;
        end
        CL_LENGTHS: begin
          cl_length[LENGTH_ORDER[cl_index]] <= window[2:0];
          cl_index                          <= cl_index + 5'd1;
          if (cl_index == 5'(hclen) + 5'd3) begin
            state <= CL_COUNT;
          end
        end
        CL_SYMBOL: begin
          if (cl_symbol < 5'd16) begin
            previous <= cl_symbol[3:0];
            position <= position + 9'd1;
            if (last_length) begin
              state <= HANDED_OFF;
            end
          end else begin
            repeat_kind <= 2'(cl_symbol - 5'd16);
            state       <= REPEAT;
          end
        end
        REPEAT: begin
          if (repeat_kind == 2'd0) begin
            fill_count <= 3'(repeat_count);
            state      <= FILL;
          end else begin
            previous <= 4'd0;
            position <= repeat_end;
            state    <= repeat_end == total ? HANDED_OFF : CL_SYMBOL;
          end
        end
        default: begin
        end
      endcase
    end else begin
      case (state)
        STORED_PAD: begin
          if (enable) begin
            state <= STORED_LEN;
          end
        end
        STORED_END: begin
          if (enable && room) begin
            state <= HANDED_OFF;
          end
        end
        CL_COUNT: begin
          if (enable || rebuilding) begin
            cl_count <= cl_tally;
            cl_walk  <= 12'd0;
            cl_index <= 5'd1;
            state    <= CL_FIRST;
          end
        end
        CL_FIRST: begin
          if ((enable && room) || rebuilding) begin
            cl_next[walk_length] <= cl_walk[7:0];
            cl_walk              <= walk_end << 1;
            cl_index             <= cl_index + 5'd1;
            if (walk_length == 3'd7) begin
              cl_index <= 5'd0;
              state    <= CL_CODES;
            end
          end
        end
        CL_CODES: begin
          if (enable || rebuilding) begin
            cl_half <= !cl_half;
            if (!cl_half) begin
              cl_current <= cl_length[cl_index];
            end else begin
              if (cl_current != 3'd0) begin
                cl_code[cl_index]   <= 7'(cl_next[cl_current] << (3'd7 - cl_current));
                cl_next[cl_current] <= cl_next[cl_current] + 8'd1;
              end
              cl_index <= cl_index + 5'd1;
              if (cl_index == 5'd18) begin
                if (rebuilding) begin
                  state      <= resume_state;
                  rebuilding <= 1'b0;
                end else begin
                  position <= 9'd0;
                  previous <= 4'd0;
                  state    <= CL_SYMBOL;
                end
              end
            end
          end
        end
        FILL: begin
          if (enable) begin
            position   <= position + 9'd1;
            fill_count <= fill_count - 3'd1;
            if (fill_count == 3'd1) begin
              state <= last_length ? HANDED_OFF : CL_SYMBOL;
            end
          end
        end
        default: begin
        end
      endcase
    end

    // A restore overrides everything, as the last choice before the registers
    if (rst_n && !clear && restore_write) begin
      state         <= state_t'(restore_fields[4:0]);
      final_block   <= restore_fields[5];
      hlit          <= restore_fields[26:22];
      literal_count <= 9'd257 + 9'(restore_fields[26:22]);
      hdist         <= restore_fields[31:27];
      hclen         <= restore_fields[35:32];
      cl_index      <= restore_fields[40:36];
      position      <= restore_fields[49:41];
      previous      <= restore_fields[53:50];
      repeat_kind   <= restore_fields[55:54];
      fill_count    <= restore_fields[58:56];
      cl_length     <= restore_fields[115:59];
      rebuilding    <= 1'b0;
    end
  end

  // Stored byte count, kept out of the error checks because a failed stream
  // no longer needs it
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stored_count <= 16'd0;
    end else if (restore_write) begin
      stored_count <= restore_fields[21:6];
    end else if (fire && state == STORED_LEN) begin
      stored_count <= window[15:0];
    end else if (fire && state == STORED_BODY) begin
      stored_count <= stored_count - 16'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Saved fields
  // -------------------------------------------------------------------------
  always_comb begin
    save_fields[4:0]      = state;
    save_fields[5]        = final_block;
    save_fields[21:6]     = stored_count;
    save_fields[26:22]    = hlit;
    save_fields[31:27]    = hdist;
    save_fields[35:32]    = hclen;
    save_fields[40:36]    = cl_index;
    save_fields[49:41]    = position;
    save_fields[53:50]    = previous;
    save_fields[55:54]    = repeat_kind;
    save_fields[58:56]    = fill_count;
    save_fields[115:59]   = cl_length;
  end

endmodule
