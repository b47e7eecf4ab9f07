// ---------------------------------------------------------------------------
// dse_bit_aligner.sv  Bit reservoir refilled from 256-bit input beats
// ---------------------------------------------------------------------------
module dse_bit_aligner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          hold,
  input  logic          pause,
  input  logic          drain,
  input  logic          flush,

  input  logic          in_valid,
  input  logic [255:0]  in_data,
  input  logic [5:0]    in_bytes,
  input  logic          in_last,
  output logic          in_ready,

  input  logic [4:0]    shift_first,
  input  logic          first_enable,
  input  logic [15:0]   shift_second,
  input  logic          second_enable,

  output logic [95:0]   window,
  output logic [6:0]    count,
  output logic [2:0]    bit_phase,
  output logic [11:0]   end_flags,
  output logic          passed_end,
  output logic          beat_valid,
  output logic          beat_dropped_last,

  input  logic          restore_write,
  input  logic [95:0]   restore_window,
  input  logic [6:0]    restore_count,
  input  logic [2:0]    restore_bit_phase,
  input  logic [11:0]   restore_end_flags,
  input  logic          restore_passed_end
);

  // -------------------------------------------------------------------------
  // Input beat, taken a word at a time into the word register
  // -------------------------------------------------------------------------
  // The word register keeps the input port off the reservoir's long paths.
  logic [2:0]    word_index;
  logic [4:0]    final_byte;
  logic          at_last_word;
  logic [2:0]    port_bytes;
  logic [31:0]   port_word;
  logic          refill;
  logic          load;
  logic          drop_word;
  logic          pop;

  logic [31:0]   word;
  logic [2:0]    word_bytes;
  logic          word_last;
  logic          word_valid;

  assign final_byte   = 5'(in_bytes - 6'd1);
  assign at_last_word = word_index == final_byte[4:2];
  assign port_bytes   = at_last_word ? {1'b0, final_byte[1:0]} + 3'd1 : 3'd4;
  assign port_word    = in_data[32*word_index +: 32];

  // A word moves into the reservoir only while it fits above the bits held
  assign refill    = word_valid && !hold && !drain && count <= 7'd64;
  assign load      = in_valid && !hold && !pause && !drain && !clear && (!word_valid || refill);
  assign drop_word = word_valid && !hold && drain;
  assign pop       = (load && at_last_word) || (in_valid && !hold && !pause && drain && !clear && !word_valid);
  assign in_ready  = pop;

  // While draining, the word register empties first, then whole beats
  assign beat_valid        = in_valid || word_valid;
  assign beat_dropped_last = drop_word ? word_last : (in_valid && !hold && !pause && drain && !clear && in_last);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_index <= 3'd0;
      word_valid <= 1'b0;
    end else begin
      if (pop) begin
        word_index <= 3'd0;
      end else if (load) begin
        word_index <= word_index + 3'd1;
      end
      if (load) begin
        word_valid <= 1'b1;
      end else if (refill || drop_word) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int b = 0; b < 4; b++) begin
        word[8*b +: 8] <= (3'(b) < port_bytes) ? port_word[8*b +: 8] : 8'd0;
      end
      word_bytes <= port_bytes;
      word_last  <= at_last_word && in_last;
    end
  end

  // -------------------------------------------------------------------------
  // Refill above the held bits
  // -------------------------------------------------------------------------
  logic [95:0]   fill_vector;
  logic [6:0]    fill_bits;
  logic [3:0]    fill_slot;
  logic [11:0]   new_flag;
  logic [95:0]   extended;
  logic [11:0]   flags_extended;

  // The held bits always end on a byte boundary of the stream
  assign fill_slot      = 4'((count + 7'(bit_phase)) >> 3);
  assign fill_vector    = refill ? ({64'd0, word} << count) : 96'd0;
  assign fill_bits      = refill ? {1'b0, word_bytes, 3'b000} : 7'd0;
  assign new_flag       = (refill && word_last) ? (12'd1 << (fill_slot + 4'(word_bytes) - 4'd1)) : 12'd0;
  assign extended       = window | fill_vector;
  assign flags_extended = end_flags | new_flag;

  // -------------------------------------------------------------------------
  // Consumption in two steps: early amount, then one-hot code length
  // -------------------------------------------------------------------------
  logic [95:0]   first_step;
  logic [95:0]   window_next;
  logic [6:0]    count_middle;
  logic [6:0]    count_next;
  logic [4:0]    phase_middle;
  logic [2:0]    phase_next;
  logic [4:0]    drop_select;
  logic [11:0]   flags_next;
  logic          consumed;
  logic          end_bit;
  logic          passed_next;

  assign first_step   = extended >> shift_first;
  assign count_middle = count + fill_bits - 7'(shift_first);
  assign phase_middle = 5'(bit_phase) + shift_first;

  // The one-hot length is late, so every shift is made and then picked. The
  // enables come last of all.
  always_comb begin
    logic [5:0] total;
    window_next = 96'd0;
    count_next  = 7'd0;
    phase_next  = 3'd0;
    drop_select = 5'd0;
    for (int length = 0; length < 16; length++) begin
      total       = 6'(phase_middle) + 6'(length);
      window_next = window_next | ({96{shift_second[length]}} & (first_step >> length));
      count_next  = count_next | ({7{shift_second[length]}} & (count_middle - 7'(length)));
      phase_next  = phase_next | ({3{shift_second[length]}} & total[2:0]);
      drop_select = drop_select | ({5{shift_second[length]}} & (5'd1 << total[5:3]));
    end
    if (!second_enable) begin
      window_next = first_step;
      count_next  = count_middle;
      phase_next  = phase_middle[2:0];
      drop_select = 5'd1 << phase_middle[4:3];
    end
    if (!first_enable) begin
      window_next = extended;
      count_next  = count + fill_bits;
      phase_next  = bit_phase;
      drop_select = 5'd1;
    end
  end

  always_comb begin
    flags_next = 12'd0;
    end_bit    = 1'b0;
    for (int drop = 0; drop < 5; drop++) begin
      flags_next = flags_next | ({12{drop_select[drop]}} & (flags_extended >> drop));
      if (drop > 0) begin
        end_bit = end_bit | (drop_select[drop] & flags_extended[drop-1]);
      end
    end
  end

  // The last bit taken ended a packet only if it completed a byte
  assign consumed    = first_enable && (shift_first != 5'd0 || (second_enable && !shift_second[0]));
  assign passed_next = consumed ? (phase_next == 3'd0 && end_bit) : passed_end;

  // -------------------------------------------------------------------------
  // Reservoir registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear || flush) begin
      window     <= 96'd0;
      count      <= 7'd0;
      bit_phase  <= 3'd0;
      end_flags  <= 12'd0;
      passed_end <= 1'b0;
    end else if (restore_write) begin
      window     <= restore_window;
      count      <= restore_count;
      bit_phase  <= restore_bit_phase;
      end_flags  <= restore_end_flags;
      passed_end <= restore_passed_end;
    end else if (!hold) begin
      window     <= window_next;
      count      <= count_next;
      bit_phase  <= phase_next;
      end_flags  <= flags_next;
      passed_end <= passed_next;
    end
  end

endmodule
