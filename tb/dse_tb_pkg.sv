// ---------------------------------------------------------------
// dse_tb_pkg.sv  Testbench streams, rule images and failure reports
// ---------------------------------------------------------------

package dse_tb_pkg;

  // ===============================================================
  // Constants of the interface
  // ===============================================================

  localparam int FLOW_COUNT      = 2048;
  localparam int PAGE_BEATS      = 1032;
  localparam longint PAGE_STRIDE = 64'h9000;
  localparam int IMAGE_BEATS     = 260;

  localparam int KIND_MATCH = 1;
  localparam int KIND_END   = 2;
  localparam int KIND_ERROR = 3;
  localparam int KIND_LOST  = 4;

  localparam logic [63:0] LANE_MASK = 64'h0003_0000_0000_0000;

  // Register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_COMMAND      = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] REG_PAGE_BASE_LO = 12'h018;
  localparam logic [11:0] REG_PAGE_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_RULE_BASE_LO = 12'h020;
  localparam logic [11:0] REG_RULE_BASE_HI = 12'h024;
  localparam logic [11:0] REG_IDLE_TIMEOUT = 12'h028;

  localparam logic [31:0] STATUS_READY       = 32'h1;
  localparam logic [31:0] STATUS_RULES_VALID = 32'h2;
  localparam logic [31:0] STATUS_LANES_ON    = 32'h4;
  localparam logic [31:0] STATUS_RULE_BUSY   = 32'h8;

  localparam logic [31:0] IRQ_POWER_FAULT = 32'h1;
  localparam logic [31:0] IRQ_RULE_DONE   = 32'h2;
  localparam logic [31:0] IRQ_FLOW_LOST   = 32'h4;
  localparam logic [31:0] IRQ_AXI_ERROR   = 32'h8;

  // ===============================================================
  // Failure reports
  // ===============================================================

  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ===============================================================
  // Random numbers
  // ===============================================================
  // A bench-owned generator keeps every run reproducible from its seed.

  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 32'h1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ===============================================================
  // Report words
  // ===============================================================

  function automatic logic [63:0] report_word(int kind, int flow, int code, longint offset);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'(kind);
    word[60:50] = 11'(flow);
    word[47:40] = 8'(code);
    word[39:0]  = 40'(offset);
    return word;
  endfunction

  function automatic string report_text(logic [63:0] word);
    return $sformatf("%016h (kind %0d flow %0d lane %0d code %0d offset %0d)", word, word[63:61],
                     word[60:50], word[49:48], word[47:40], word[39:0]);
  endfunction

  // ===============================================================
  // Rule image (interface section 2.2)
  // ===============================================================

  class rule_image;
    logic [255:0] beats [IMAGE_BEATS];
    logic [15:0]  entry [256][16];
    logic [3:0]   class_of [256];

    // Random automaton with sparse match identifiers
    function void build_random(int unsigned seed, int unsigned match_one_in);
      int unsigned saved;
      saved = random_state;
      seed_random(seed);
      for (int value = 0; value < 256; value++) class_of[value] = 4'(random_below(16));
      for (int state = 0; state < 256; state++) begin
        for (int c = 0; c < 16; c++) begin
          logic [7:0] next_state;
          logic [7:0] match_id;
          next_state = 8'(random_below(256));
          match_id = 8'h00;
          if (random_below(match_one_in) == 0) match_id = 8'(random_range(1, 255));
          entry[state][c] = {match_id, next_state};
        end
      end
      pack();
      random_state = saved;
    endfunction

    function void pack();
      for (int state = 0; state < 256; state++) begin
        beats[state] = '0;
        for (int c = 0; c < 16; c++) beats[state][16 * c +: 16] = entry[state][c];
      end
      for (int group = 0; group < 4; group++) begin
        beats[256 + group] = '0;
        for (int value = 0; value < 64; value++) beats[256 + group][4 * value +: 4] = class_of[64 * group + value];
      end
    endfunction

    function void unpack();
      for (int state = 0; state < 256; state++)
        for (int c = 0; c < 16; c++) entry[state][c] = beats[state][16 * c +: 16];
      for (int value = 0; value < 256; value++) class_of[value] = beats[256 + value / 64][4 * (value % 64) +: 4];
    endfunction

    function logic [15:0] step(logic [7:0] state, logic [7:0] value);
      return entry[state][class_of[value]];
    endfunction
  endclass

  // ===============================================================
  // DEFLATE stream builder (RFC 1951)
  // ===============================================================
  // Every element that produces output, ends the stream or fails it is
  // recorded with the stream bit at which it completes, so the bench
  // knows which output each packet releases.

  localparam int EVENT_DATA  = 0;
  localparam int EVENT_END   = 1;
  localparam int EVENT_ERROR = 2;

  typedef struct packed {
    longint end_bit;
    int     output_count;
    int     kind;
    int     code;
  } stream_event_t;

  class deflate_stream;
    byte unsigned  data [$];
    byte unsigned  produced [$];
    stream_event_t events [$];
    int            block_end_bytes [$];
    logic [7:0]    partial;
    int            partial_bits;
    bit            closed;

    // Dynamic code of the current block
    logic [15:0] literal_codes [288];
    int          literal_lengths [288];
    logic [15:0] distance_codes [32];
    int          distance_lengths [32];

    function new();
      partial = 0;
      partial_bits = 0;
      closed = 0;
      set_fixed_code();
    endfunction

    // -------------------------------------------------------------
    // Bits
    // -------------------------------------------------------------

    function longint bit_position();
      return 8 * longint'(data.size()) + partial_bits;
    endfunction

    function void put_bits(longint value, int width);
      for (int index = 0; index < width; index++) begin
        partial[partial_bits] = value[index];
        partial_bits++;
        if (partial_bits == 8) begin
          data.push_back(partial);
          partial = 0;
          partial_bits = 0;
        end
      end
    endfunction

    // Huffman codes go most significant bit first
    function void put_code(logic [15:0] code, int length);
      for (int index = length - 1; index >= 0; index--) put_bits(longint'(code[index]), 1);
    endfunction

    function void align();
      if (partial_bits != 0) put_bits(0, 8 - partial_bits);
    endfunction

    function void add_event(int kind, int code);
      stream_event_t item;
      item.end_bit = bit_position();
      item.output_count = produced.size();
      item.kind = kind;
      item.code = code;
      events.push_back(item);
    endfunction

    function void finish();
      align();
      closed = 1;
    endfunction

    // -------------------------------------------------------------
    // Codes
    // -------------------------------------------------------------

    function void set_fixed_code();
      for (int symbol = 0; symbol < 288; symbol++) begin
        if (symbol < 144) literal_lengths[symbol] = 8;
        else if (symbol < 256) literal_lengths[symbol] = 9;
        else if (symbol < 280) literal_lengths[symbol] = 7;
        else literal_lengths[symbol] = 8;
      end
      for (int symbol = 0; symbol < 32; symbol++) distance_lengths[symbol] = 5;
      build_codes();
    endfunction

    // Canonical codes from lengths (RFC 1951, section 3.2.2)
    function void build_codes();
      int count [16];
      int next_code [16];
      int code;
      for (int length = 0; length < 16; length++) count[length] = 0;
      for (int symbol = 0; symbol < 288; symbol++) count[literal_lengths[symbol]]++;
      count[0] = 0;
      code = 0;
      for (int length = 1; length < 16; length++) begin
        code = (code + count[length - 1]) << 1;
        next_code[length] = code;
      end
      for (int symbol = 0; symbol < 288; symbol++) begin
        if (literal_lengths[symbol] != 0) begin
          literal_codes[symbol] = 16'(next_code[literal_lengths[symbol]]);
          next_code[literal_lengths[symbol]]++;
        end
      end
      for (int length = 0; length < 16; length++) count[length] = 0;
      for (int symbol = 0; symbol < 32; symbol++) count[distance_lengths[symbol]]++;
      count[0] = 0;
      code = 0;
      for (int length = 1; length < 16; length++) begin
        code = (code + count[length - 1]) << 1;
        next_code[length] = code;
      end
      for (int symbol = 0; symbol < 32; symbol++) begin
        if (distance_lengths[symbol] != 0) begin
          distance_codes[symbol] = 16'(next_code[distance_lengths[symbol]]);
          next_code[distance_lengths[symbol]]++;
        end
      end
    endfunction

    function void put_literal_symbol(int symbol);
      put_code(literal_codes[symbol], literal_lengths[symbol]);
    endfunction

    function void put_distance_symbol(int symbol);
      put_code(distance_codes[symbol], distance_lengths[symbol]);
    endfunction

    // -------------------------------------------------------------
    // Block headers
    // -------------------------------------------------------------

    function void start_fixed(bit final_block);
      put_bits(longint'(final_block), 1);
      put_bits(1, 2);
      set_fixed_code();
    endfunction

    // A complete dynamic code: 226 literal/length symbols of 8 bits and
    // 60 of 9 bits, 2 distance symbols of 4 bits and 28 of 5 bits. The
    // second variant sends the code lengths with repeat code 16.
    function void start_dynamic(bit final_block, bit use_repeats);
      int long_count;
      int short_count;
      int lengths [316];
      int order [19];
      int length_code_length [19];
      logic [15:0] length_code [19];
      int index;

      order = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};
      put_bits(longint'(final_block), 1);
      put_bits(2, 2);
      put_bits(29, 5);
      put_bits(29, 5);
      put_bits(8, 4);

      // Literal/length and distance lengths
      for (int symbol = 0; symbol < 288; symbol++) literal_lengths[symbol] = 0;
      for (int symbol = 0; symbol < 286; symbol++) literal_lengths[symbol] = 8;
      long_count = 0;
      while (long_count < 60) begin
        int symbol;
        symbol = random_below(286);
        if (literal_lengths[symbol] == 8) begin
          literal_lengths[symbol] = 9;
          long_count++;
        end
      end
      for (int symbol = 0; symbol < 32; symbol++) distance_lengths[symbol] = 0;
      for (int symbol = 0; symbol < 30; symbol++) distance_lengths[symbol] = 5;
      short_count = 0;
      while (short_count < 2) begin
        int symbol;
        symbol = random_below(30);
        if (distance_lengths[symbol] == 5) begin
          distance_lengths[symbol] = 4;
          short_count++;
        end
      end
      build_codes();

      // Code-length code
      for (int symbol = 0; symbol < 19; symbol++) length_code_length[symbol] = 0;
      if (use_repeats) begin
        length_code_length[8] = 2;
        length_code_length[9] = 2;
        length_code_length[16] = 2;
        length_code_length[4] = 3;
        length_code_length[5] = 3;
        length_code[8] = 16'b00;
        length_code[9] = 16'b01;
        length_code[16] = 16'b10;
        length_code[4] = 16'b110;
        length_code[5] = 16'b111;
      end else begin
        length_code_length[4] = 2;
        length_code_length[5] = 2;
        length_code_length[8] = 2;
        length_code_length[9] = 2;
        length_code[4] = 16'b00;
        length_code[5] = 16'b01;
        length_code[8] = 16'b10;
        length_code[9] = 16'b11;
      end
      for (int position = 0; position < 12; position++) put_bits(length_code_length[order[position]], 3);

      // Code lengths, with runs of four or more sent as one length and repeats
      for (int symbol = 0; symbol < 286; symbol++) lengths[symbol] = literal_lengths[symbol];
      for (int symbol = 0; symbol < 30; symbol++) lengths[286 + symbol] = distance_lengths[symbol];
      index = 0;
      while (index < 316) begin
        int run;
        run = 1;
        while (index + run < 316 && lengths[index + run] == lengths[index] && run < 7) run++;
        put_code(length_code[lengths[index]], length_code_length[lengths[index]]);
        if (use_repeats && run >= 4) begin
          put_code(length_code[16], length_code_length[16]);
          put_bits(run - 4, 2);
          index += run;
        end else begin
          index++;
        end
      end
    endfunction

    // Header of the current code tables with HLIT and HDIST taken from
    // `literal_count` and `distance_count`. The code-length code is complete:
    // symbols 0 to 12 have 4 bits and 13 to 18 have 5. Zero runs use codes 17
    // and 18.
    function void start_dynamic_current(bit final_block, int literal_count, int distance_count);
      int order [19];
      int length_code_length [19];
      logic [15:0] length_code [19];
      int lengths [$];
      int index;

      order = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};
      for (int symbol = 0; symbol < 19; symbol++) begin
        length_code_length[symbol] = symbol < 13 ? 4 : 5;
        length_code[symbol] = symbol < 13 ? 16'(symbol) : 16'(symbol + 13);
      end
      build_codes();
      put_bits(longint'(final_block), 1);
      put_bits(2, 2);
      put_bits(literal_count - 257, 5);
      put_bits(distance_count - 1, 5);
      put_bits(15, 4);
      for (int position = 0; position < 19; position++) put_bits(length_code_length[order[position]], 3);

      for (int symbol = 0; symbol < literal_count; symbol++) lengths.push_back(literal_lengths[symbol]);
      for (int symbol = 0; symbol < distance_count; symbol++) lengths.push_back(distance_lengths[symbol]);
      index = 0;
      while (index < lengths.size()) begin
        int run;
        run = 1;
        while (lengths[index] == 0 && index + run < lengths.size() && lengths[index + run] == 0 && run < 138) run++;
        if (lengths[index] == 0 && run >= 11) begin
          put_code(length_code[18], length_code_length[18]);
          put_bits(run - 11, 7);
          index += run;
        end else if (lengths[index] == 0 && run >= 3) begin
          put_code(length_code[17], length_code_length[17]);
          put_bits(run - 3, 3);
          index += run;
        end else begin
          put_code(length_code[lengths[index]], length_code_length[lengths[index]]);
          index++;
        end
      end
    endfunction

    // Block whose literal/length code is a chain 1, 2, ..., 14, 15, 15 bits
    // deep with end-of-block at `end_depth` bits. It has 258 literal/length
    // codes (14 literals, end of block, length 3) and one distance code of one
    // bit, so the lengths of symbols 258 to 285 are left out of the header.
    function void chain_block(bit final_block, int end_depth, int output_bytes);
      int leaf_symbol [16];
      int target;

      for (int symbol = 0; symbol < 288; symbol++) literal_lengths[symbol] = 0;
      for (int symbol = 0; symbol < 32; symbol++) distance_lengths[symbol] = 0;
      for (int leaf = 0; leaf < 16; leaf++) leaf_symbol[leaf] = -1;
      leaf_symbol[end_depth - 1] = 256;
      leaf_symbol[(end_depth + 6) % 16] = 257;
      for (int leaf = 0; leaf < 16; leaf++) begin
        while (leaf_symbol[leaf] < 0) begin
          int value;
          value = random_below(256);
          if (literal_lengths[value] == 0) begin
            leaf_symbol[leaf] = value;
            literal_lengths[value] = 1;
          end
        end
      end
      for (int leaf = 0; leaf < 16; leaf++) literal_lengths[leaf_symbol[leaf]] = leaf < 15 ? leaf + 1 : 15;
      distance_lengths[0] = 1;
      start_dynamic_current(final_block, 258, 1);

      target = produced.size() + output_bytes;
      while (produced.size() < target) begin
        if (produced.size() > 0 && random_percent(15)) begin
          match(3, 1);
        end else begin
          int leaf;
          leaf = random_below(16);
          while (leaf_symbol[leaf] >= 256) leaf = random_below(16);
          literal(byte'(leaf_symbol[leaf]));
        end
      end
      end_block(final_block);
    endfunction

    function void start_stored(bit final_block, int length);
      put_bits(longint'(final_block), 1);
      put_bits(0, 2);
      align();
      put_bits(length, 16);
      put_bits((~length) & 16'hFFFF, 16);
    endfunction

    // -------------------------------------------------------------
    // Tokens
    // -------------------------------------------------------------

    function void literal(byte unsigned value);
      put_literal_symbol(value);
      produced.push_back(value);
      add_event(EVENT_DATA, 0);
    endfunction

    function void stored_byte(byte unsigned value);
      put_bits(value, 8);
      produced.push_back(value);
      add_event(EVENT_DATA, 0);
    endfunction

    static function void length_symbol(int length, output int symbol, output int extra, output int width);
      int base [29];
      int bits [29];
      base = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83, 99, 115,
               131, 163, 195, 227, 258};
      bits = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0};
      symbol = 0;
      for (int index = 0; index < 29; index++) if (base[index] <= length) symbol = index;
      extra = length - base[symbol];
      width = bits[symbol];
      symbol += 257;
    endfunction

    static function void distance_symbol(int distance, output int symbol, output int extra, output int width);
      int base [30];
      base = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769, 1025, 1537,
               2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
      symbol = 0;
      for (int index = 0; index < 30; index++) if (base[index] <= distance) symbol = index;
      extra = distance - base[symbol];
      width = symbol < 4 ? 0 : symbol / 2 - 1;
    endfunction

    // Back-reference; a distance beyond the history fails with error 5
    function void match(int length, int distance);
      int symbol;
      int extra;
      int width;
      length_symbol(length, symbol, extra, width);
      put_literal_symbol(symbol);
      put_bits(extra, width);
      distance_symbol(distance, symbol, extra, width);
      put_distance_symbol(symbol);
      put_bits(extra, width);
      if (distance > produced.size() || distance > 32768) begin
        add_event(EVENT_ERROR, 5);
        return;
      end
      for (int index = 0; index < length; index++) produced.push_back(produced[produced.size() - distance]);
      add_event(EVENT_DATA, 0);
    endfunction

    function void end_block(bit final_block);
      put_literal_symbol(256);
      if (final_block) add_event(EVENT_END, 0);
      block_end_bytes.push_back((bit_position() + 7) / 8);
    endfunction

    // -------------------------------------------------------------
    // Content
    // -------------------------------------------------------------

    // Text-like literals and back-references over the whole window
    function void random_tokens(int output_bytes, int match_percent, int min_distance, int max_distance);
      int target;
      target = produced.size() + output_bytes;
      while (produced.size() < target) begin
        int history;
        history = produced.size();
        if (history >= min_distance && random_percent(match_percent)) begin
          int length;
          int distance;
          int limit;
          limit = history < max_distance ? history : max_distance;
          distance = random_range(min_distance, limit);
          case (random_below(20))
            0:       length = random_range(41, 258);
            1, 2, 3: length = random_range(13, 40);
            default: length = random_range(3, 12);
          endcase
          if (length > target - produced.size() + 2) length = 3;
          match(length, distance);
        end else begin
          literal(text_byte());
        end
      end
    endfunction

    static function byte unsigned text_byte();
      int choice;
      choice = random_below(100);
      if (choice < 60) return byte'(8'h61 + random_below(26));
      if (choice < 75) return 8'h20;
      if (choice < 90) return byte'(8'h30 + random_below(10));
      return byte'(random_below(256));
    endfunction

    // Stored blocks of random bytes up to the given output length
    function void stored_blocks(int output_bytes, bit final_stream);
      while (output_bytes > 0) begin
        int length;
        length = output_bytes > 65535 ? 65535 : output_bytes;
        if (random_percent(30) && length > 8) length = random_range(1, length);
        output_bytes -= length;
        start_stored(final_stream && output_bytes == 0, length);
        for (int index = 0; index < length; index++) stored_byte(byte'(random_below(256)));
        block_end_bytes.push_back(data.size());
      end
      if (final_stream) add_event(EVENT_END, 0);
    endfunction

    // Back-to-back length-3 matches at distances above 32
    function void length_three_tokens(int output_bytes);
      int target;
      target = produced.size() + output_bytes;
      while (produced.size() < 64) literal(byte'(random_below(256)));
      while (produced.size() < target) begin
        int limit;
        limit = produced.size() < 4096 ? produced.size() : 4096;
        match(3, random_range(33, limit));
      end
    endfunction

    // Garbage after a failing element; the engine ignores it
    function void trailing_garbage(int count);
      for (int index = 0; index < count; index++) put_bits(random_below(256), 8);
    endfunction
  endclass

  // ===============================================================
  // Stream generators
  // ===============================================================

  localparam int STREAM_STORED    = 0;
  localparam int STREAM_FIXED     = 1;
  localparam int STREAM_DYNAMIC   = 2;
  localparam int STREAM_MIXED     = 3;
  localparam int STREAM_SHORT_REF = 4;
  localparam int STREAM_LENGTH3   = 5;
  localparam int STREAM_ERROR1    = 6;
  localparam int STREAM_ERROR2    = 7;
  localparam int STREAM_ERROR3    = 8;
  localparam int STREAM_ERROR4    = 9;
  localparam int STREAM_ERROR5    = 10;
  localparam int STREAM_KINDS     = 11;

  // Outside the loop over kinds: a dynamic block with full alphabets, then
  // chain-code blocks with end of block at 1, 2, ... 15 bits in turn
  localparam int STREAM_CHAIN     = 11;

  function automatic string stream_kind_name(int kind);
    case (kind)
      STREAM_STORED:    return "stored";
      STREAM_FIXED:     return "fixed";
      STREAM_DYNAMIC:   return "dynamic";
      STREAM_MIXED:     return "mixed";
      STREAM_SHORT_REF: return "short references";
      STREAM_LENGTH3:   return "length-3 matches";
      STREAM_ERROR1:    return "error 1";
      STREAM_ERROR2:    return "error 2";
      STREAM_ERROR3:    return "error 3";
      STREAM_ERROR4:    return "error 4";
      STREAM_ERROR5:    return "error 5";
      STREAM_CHAIN:     return "chain codes";
      default:          return "unknown";
    endcase
  endfunction

  // Build a stream of about `output_bytes` bytes; `final_stream` = 0 leaves it open
  function automatic deflate_stream make_stream(int kind, int output_bytes, bit final_stream, int block_bytes);
    deflate_stream stream;
    int done;
    int block;
    stream = new();
    case (kind)
      STREAM_STORED: stream.stored_blocks(output_bytes, final_stream);

      STREAM_FIXED, STREAM_DYNAMIC, STREAM_MIXED, STREAM_SHORT_REF, STREAM_LENGTH3: begin
        done = 0;
        while (done < output_bytes) begin
          int piece;
          bit last_block;
          piece = output_bytes - done > block_bytes ? block_bytes : output_bytes - done;
          last_block = final_stream && done + piece >= output_bytes;
          if (kind == STREAM_DYNAMIC || (kind == STREAM_MIXED && random_percent(50)))
            stream.start_dynamic(last_block, random_percent(50));
          else if (kind == STREAM_MIXED && random_percent(30)) begin
            stream.stored_blocks(piece, last_block);
            done += piece;
            continue;
          end else
            stream.start_fixed(last_block);
          if (kind == STREAM_SHORT_REF) stream.random_tokens(piece, 60, 1, 32);
          else if (kind == STREAM_LENGTH3) stream.length_three_tokens(piece);
          else stream.random_tokens(piece, 35, 1, 32768);
          stream.end_block(last_block);
          done += piece;
        end
      end

      STREAM_CHAIN: begin
        done = 0;
        block = 0;
        while (done < output_bytes) begin
          int piece;
          bit last_block;
          piece = output_bytes - done > block_bytes ? block_bytes : output_bytes - done;
          last_block = final_stream && done + piece >= output_bytes;
          if (block == 0) begin
            stream.start_dynamic(last_block, random_percent(50));
            stream.random_tokens(piece, 35, 1, 32768);
            stream.end_block(last_block);
          end else begin
            stream.chain_block(last_block, 1 + (block - 1) % 15, piece);
          end
          done += piece;
          block++;
        end
      end

      STREAM_ERROR1: begin
        stream.start_fixed(0);
        stream.random_tokens(output_bytes, 30, 1, 32768);
        stream.end_block(0);
        stream.put_bits(1, 1);
        stream.put_bits(3, 2);
        stream.add_event(EVENT_ERROR, 1);
        stream.trailing_garbage(8);
      end

      STREAM_ERROR2: begin
        stream.stored_blocks(output_bytes, 0);
        stream.put_bits(0, 1);
        stream.put_bits(0, 2);
        stream.align();
        stream.put_bits(100, 16);
        stream.put_bits(16'h1234, 16);
        stream.add_event(EVENT_ERROR, 2);
        stream.trailing_garbage(8);
      end

      STREAM_ERROR3: begin
        stream.start_fixed(0);
        stream.random_tokens(output_bytes, 30, 1, 32768);
        stream.end_block(0);
        stream.put_bits(1, 1);
        stream.put_bits(2, 2);
        stream.put_bits(30, 5);
        stream.add_event(EVENT_ERROR, 3);
        stream.trailing_garbage(8);
      end

      STREAM_ERROR4: begin
        stream.start_fixed(0);
        stream.random_tokens(output_bytes, 30, 1, 32768);
        if (random_percent(50)) begin
          stream.put_literal_symbol(286 + random_below(2));
        end else begin
          stream.put_literal_symbol(257);
          stream.put_distance_symbol(30 + random_below(2));
        end
        stream.add_event(EVENT_ERROR, 4);
        stream.trailing_garbage(8);
      end

      STREAM_ERROR5: begin
        stream.start_fixed(0);
        stream.random_tokens(output_bytes, 30, 1, 32768);
        stream.match(random_range(3, 20), stream.produced.size() + random_range(1, 100));
        stream.trailing_garbage(8);
      end

      default: fail($sformatf("unknown stream kind %0d", kind));
    endcase
    stream.finish();
    return stream;
  endfunction

endpackage
