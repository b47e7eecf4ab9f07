// ---------------------------------------------------------------------------
// dse_code_table_builder.sv  Per-length decode registers and code tables
// ---------------------------------------------------------------------------
module dse_code_table_builder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                clear_counts,
  input  logic                load_fixed,
  input  logic                start_setup,
  input  logic                start_build,
  input  logic                start_histogram,
  output logic                busy,
  output logic                setup_error,

  input  logic                count_write,
  input  logic [8:0]          count_position,
  input  logic [3:0]          count_value,
  input  logic [8:0]          literal_count,

  output logic                scan_load,
  output logic [2:0]          scan_beat,
  output logic                scan_shift,
  input  logic [3:0]          scan_literal,
  input  logic [3:0]          scan_distance,

  output logic                literal_write,
  output logic [7:0]          literal_address,
  output logic [31:0]         literal_data,
  output logic                distance_write,
  output logic [7:0]          distance_address,
  output logic [31:0]         distance_data,

  output logic [15:1][15:0]   literal_limit,
  output logic [15:1][15:0]   literal_boundary,
  output logic [3:0]          end_length,
  output logic [15:1][7:0]    literal_offset,
  output logic [15:1][4:0]    length_offset,
  output logic [15:1][15:0]   distance_limit,
  output logic [15:1][4:0]    distance_offset,
  output logic [28:0][2:0]    length_extra_table,
  output logic [28:0][4:0]    length_symbol_table,
  output logic [29:0][3:0]    distance_extra_table,
  output logic                distance_single,
  output logic                distance_none
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    SETUP     = 2'd1,
    BUILD     = 2'd2,
    HISTOGRAM = 2'd3
  } state_t;

  state_t             state;
  logic [4:0]         step;
  logic [8:0]         index;

  // Counts per length, turned into first ranks by the setup
  logic [15:1][8:0]   literal_counter;
  logic [15:1][4:0]   length_counter;
  logic [15:1][4:0]   distance_counter;

  // Canonical code walk
  logic [15:0]        code;
  logic [16:0]        left;
  logic               over;
  logic [8:0]         literal_sum;
  logic [4:0]         length_sum;
  logic [15:0]        distance_code;
  logic [16:0]        distance_left;
  logic               distance_over;
  logic [4:0]         distance_sum;
  logic               distance_one;

  assign busy = state != IDLE;

  // -------------------------------------------------------------------------
  // Scan of the stored lengths through the save register, 64 to a beat
  // -------------------------------------------------------------------------
  // Each shift brings the next literal/length length to bits [3:0]. In beat
  // 5, distance lengths 0 to 29 arrive at bits [131:128] beside literal/length
  // lengths 256 to 285.
  logic          scanning;
  logic          beat_end;

  assign scanning   = state == BUILD || state == HISTOGRAM;
  assign beat_end   = index[5:0] == 6'd63 && index < 9'd256;
  assign scan_load  = (state == IDLE && (start_build || start_histogram)) || (scanning && beat_end);
  assign scan_beat  = state == IDLE ? 3'd1 : 3'd2 + 3'(index[8:6]);
  assign scan_shift = scanning && !beat_end;

  // -------------------------------------------------------------------------
  // Length counts, from header writes or from a scan
  // -------------------------------------------------------------------------
  logic          literal_side;
  logic [8:0]    literal_symbol;
  logic [3:0]    literal_value;
  logic          distance_side;
  logic [3:0]    distance_value;

  always_comb begin
    if (state == IDLE) begin
      literal_symbol = count_position;
      literal_value  = count_value;
      distance_value = count_value;
      literal_side   = count_write && count_value != 4'd0 && count_position < literal_count;
      distance_side  = count_write && count_value != 4'd0 && count_position >= literal_count;
    end else begin
      literal_symbol = index;
      literal_value  = scan_literal;
      distance_value = scan_distance;
      literal_side   = scanning && scan_literal != 4'd0;
      distance_side  = scanning && scan_distance != 4'd0 && index >= 9'd256;
    end
  end

  // -------------------------------------------------------------------------
  // Build pass: each symbol takes the next rank of its length
  // -------------------------------------------------------------------------
  logic          count_literal;
  logic          count_length;
  logic          build_literal;
  logic          build_length;
  logic          build_distance;
  logic [8:0]    literal_rank;
  logic [4:0]    length_rank;
  logic [4:0]    distance_rank;
  logic [4:0]    length_symbol;
  logic [4:0]    distance_symbol;
  logic [8:0]    unused_length_base;
  logic [2:0]    symbol_length_extra;
  logic [14:0]   symbol_distance_base;
  logic [3:0]    symbol_distance_extra;

  assign count_literal   = literal_side && literal_symbol < 9'd256;
  assign count_length    = literal_side && literal_symbol > 9'd256;
  assign build_literal   = state == BUILD && count_literal;
  assign build_length    = state == BUILD && count_length;
  assign build_distance  = state == BUILD && distance_side;
  assign literal_rank    = literal_counter[literal_value];
  assign length_rank     = length_counter[literal_value];
  assign distance_rank   = distance_counter[distance_value];
  assign length_symbol   = 5'(index - 9'd257);
  assign distance_symbol = 5'(index - 9'd256);

  dse_code_constants u_constants (
    .length_symbol   (length_symbol),
    .length_base     (unused_length_base),
    .length_extra    (symbol_length_extra),
    .distance_symbol (distance_symbol),
    .distance_base   (symbol_distance_base),
    .distance_extra  (symbol_distance_extra)
  );

  assign literal_write    = build_literal;
  assign literal_address  = literal_rank[7:0];
  assign literal_data     = {24'd0, index[7:0]};
  assign distance_write   = build_distance;
  assign distance_address = {3'd0, distance_rank};
  assign distance_data    = {17'd0, symbol_distance_base};

  // -------------------------------------------------------------------------
  // Setup step for one length, in two cycles: latch its counts, then walk
  // -------------------------------------------------------------------------
  logic [3:0]    length;
  logic          half;
  logic [8:0]    step_literal;
  logic [4:0]    step_length;
  logic [4:0]    step_distance;
  logic          step_end;
  logic [9:0]    step_total;
  logic [9:0]    total_count;
  logic [4:0]    literal_first_end;
  logic [16:0]   left_next;
  logic [16:0]   distance_left_next;
  logic          literal_complete;
  logic          distance_valid;

  assign length             = step[3:0];
  assign total_count        = step_total;
  assign literal_first_end  = code[4:0] + step_literal[4:0] + 5'(step_end);
  assign left_next          = {left[15:0], 1'b0} - 17'(total_count);
  assign distance_left_next = {distance_left[15:0], 1'b0} - 17'(step_distance);
  assign literal_complete   = !over && left == 17'd0 && end_length != 4'd0;
  assign distance_valid     = !distance_over
                              && (distance_left == 17'd0 || distance_sum == 5'd0 || (distance_sum == 5'd1 && distance_one));

  // -------------------------------------------------------------------------
  // Sequencing and counters
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state            <= IDLE;
      step             <= 5'd0;
      index            <= 9'd0;
      literal_counter  <= '0;
      length_counter   <= '0;
      distance_counter <= '0;
      end_length       <= 4'd0;
      setup_error      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (clear_counts) begin
            literal_counter  <= '0;
            length_counter   <= '0;
            distance_counter <= '0;
            end_length       <= 4'd0;
          end
          if (start_setup) begin
            state         <= SETUP;
            step          <= 5'd1;
            half          <= 1'b0;
            code          <= 16'd0;
            left          <= 17'd1;
            over          <= 1'b0;
            literal_sum   <= 9'd0;
            length_sum    <= 5'd0;
            distance_code <= 16'd0;
            distance_left <= 17'd1;
            distance_over <= 1'b0;
            distance_sum  <= 5'd0;
          end else if (start_build) begin
            state <= BUILD;
            index <= 9'd0;
          end else if (start_histogram) begin
            state            <= HISTOGRAM;
            index            <= 9'd0;
            literal_counter  <= '0;
            length_counter   <= '0;
            distance_counter <= '0;
            end_length       <= 4'd0;
          end
        end

        SETUP: begin
          half <= !half;
          if (step == 5'd16) begin
            setup_error <= !(literal_complete && distance_valid);
            state       <= IDLE;
          end else if (!half) begin
            step_literal  <= literal_counter[length];
            step_length   <= length_counter[length];
            step_distance <= distance_counter[length];
            step_end      <= end_length == length;
            step_total    <= 10'(literal_counter[length]) + 10'(length_counter[length]) + 10'(end_length == length);
          end else begin
            literal_counter[length]  <= literal_sum;
            length_counter[length]   <= length_sum;
            distance_counter[length] <= distance_sum;
            literal_sum              <= literal_sum + step_literal;
            length_sum               <= length_sum + step_length;
            distance_sum             <= distance_sum + step_distance;
            code                     <= (code + 16'(total_count)) << 1;
            distance_code            <= (distance_code + 16'(step_distance)) << 1;
            if (!over) begin
              left <= left_next;
              over <= left_next[16];
            end
            if (!distance_over) begin
              distance_left <= distance_left_next;
              distance_over <= distance_left_next[16];
            end
            if (length == 4'd1) begin
              distance_one <= step_distance == 5'd1;
            end
            step <= step + 5'd1;
          end
        end

        default: begin
          index <= index + 9'd1;
          if (index == 9'd285) begin
            state <= IDLE;
          end
        end
      endcase

      // The fixed end-of-block code has 7 bits (RFC 1951, section 3.2.6)
      if (load_fixed) begin
        end_length <= 4'd7;
      end

      // One increment path per counter serves counting and building
      if (state != SETUP) begin
        if (count_literal) begin
          literal_counter[literal_value] <= literal_rank + 9'd1;
        end
        if (count_length) begin
          length_counter[literal_value] <= length_rank + 5'd1;
        end
        if (literal_side && literal_symbol == 9'd256) begin
          end_length <= literal_value;
        end
        if (distance_side) begin
          distance_counter[distance_value] <= distance_rank + 5'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Decode registers, each as wide as its length needs
  // -------------------------------------------------------------------------
  logic  setup_write;

  assign setup_write = state == SETUP && step != 5'd16 && half;

  for (genvar bits = 1; bits <= 15; bits++) begin : g_length
    // Fixed code limits and boundaries (RFC 1951, section 3.2.6)
    localparam logic [bits:0] FIXED_LIMIT    = bits < 7 ? '0 : (bits == 7 ? (bits+1)'(24) :
                                               (bits == 8 ? (bits+1)'(200) : (bits+1)'(1) << bits));
    localparam logic [bits:0] FIXED_BOUNDARY = bits < 8 ? '0 : (bits == 8 ? (bits+1)'(192) : (bits+1)'(1) << bits);
    localparam logic [bits:0] FIXED_DISTANCE = bits < 5 ? '0 : (bits+1)'(1) << bits;
    localparam logic [7:0]    FIXED_LITERAL  = bits == 8 ? 8'd208 : 8'd0;
    localparam logic [4:0]    FIXED_LENGTH   = bits == 7 ? 5'd31 : (bits == 8 ? 5'd23 : 5'd0);

    logic [bits:0]  limit_q;
    logic [bits:0]  boundary_q;
    logic [bits:0]  distance_limit_q;
    logic [7:0]     literal_offset_q;
    logic [4:0]     length_offset_q;
    logic [4:0]     distance_offset_q;

    always_ff @(posedge clk) begin
      if (load_fixed) begin
        limit_q           <= FIXED_LIMIT;
        boundary_q        <= FIXED_BOUNDARY;
        distance_limit_q  <= FIXED_DISTANCE;
        literal_offset_q  <= FIXED_LITERAL;
        length_offset_q   <= FIXED_LENGTH;
        distance_offset_q <= 5'd0;
      end else if (setup_write && length == 4'(bits)) begin
        limit_q           <= (bits+1)'(code + 16'(total_count));
        boundary_q        <= (bits+1)'(code + 16'(step_literal));
        distance_limit_q  <= (bits+1)'(distance_code + 16'(step_distance));
        literal_offset_q  <= literal_sum[7:0] - code[7:0];
        length_offset_q   <= length_sum - literal_first_end;
        distance_offset_q <= distance_sum - distance_code[4:0];
      end
    end

    assign literal_limit[bits]    = 16'(limit_q);
    assign literal_boundary[bits] = 16'(boundary_q);
    assign distance_limit[bits]   = 16'(distance_limit_q);
    assign literal_offset[bits]   = literal_offset_q;
    assign length_offset[bits]    = length_offset_q;
    assign distance_offset[bits]  = distance_offset_q;
  end

  always_ff @(posedge clk) begin
    if (load_fixed) begin
      distance_single <= 1'b0;
      distance_none   <= 1'b0;
    end else if (state == SETUP && step == 5'd16) begin
      distance_single <= distance_sum == 5'd1 && distance_one;
      distance_none   <= distance_sum == 5'd0;
    end
  end

  // Rank tables of length and distance symbols
  always_ff @(posedge clk) begin
    if (load_fixed) begin
      for (int symbol = 0; symbol < 29; symbol++) begin
        length_extra_table[symbol]  <= (symbol < 8 || symbol == 28) ? 3'd0 : 3'((symbol - 4) >> 2);
        length_symbol_table[symbol] <= 5'(symbol);
      end
      for (int symbol = 0; symbol < 30; symbol++) begin
        distance_extra_table[symbol] <= symbol < 4 ? 4'd0 : 4'((symbol >> 1) - 1);
      end
    end else begin
      if (build_length && length_rank < 5'd29) begin
        length_extra_table[length_rank]  <= symbol_length_extra;
        length_symbol_table[length_rank] <= length_symbol;
      end
      if (build_distance && distance_rank < 5'd30) begin
        distance_extra_table[distance_rank] <= symbol_distance_extra;
      end
    end
  end

endmodule
