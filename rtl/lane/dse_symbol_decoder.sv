// ---------------------------------------------------------------------------
// dse_symbol_decoder.sv  Canonical code length, class and rank per cycle
// ---------------------------------------------------------------------------
module dse_symbol_decoder (
  input  logic [27:0]         window,
  input  logic [6:0]          count,
  input  logic [3:0]          extra,
  input  logic                mode_distance,
  input  logic                fixed,
  input  logic                distance_single,

  input  logic [15:1][15:0]   literal_limit,
  input  logic [15:1][15:0]   literal_boundary,
  input  logic [3:0]          end_length,
  input  logic [15:1][7:0]    literal_offset,
  input  logic [15:1][4:0]    length_offset,
  input  logic [15:1][15:0]   distance_limit,
  input  logic [15:1][4:0]    distance_offset,
  input  logic [28:0][2:0]    length_extra_table,
  input  logic [29:0][3:0]    distance_extra_table,

  output logic                extra_ready,
  output logic [12:0]         extra_value,
  output logic                code_ready,
  output logic [15:0]         code_length,
  output logic                is_literal,
  output logic                is_end,
  output logic                is_length,
  output logic                is_invalid,
  output logic [7:0]          literal_rank,
  output logic [4:0]          rank,
  output logic [3:0]          next_extra
);

  // -------------------------------------------------------------------------
  // Extra bits of the previous symbol come first
  // -------------------------------------------------------------------------
  logic [7:0]    available;
  logic [14:0]   aligned;
  logic [12:0]   extra_mask;

  assign available   = {1'b0, count} - {4'd0, extra};
  assign extra_ready = !available[7];
  assign aligned     = 15'(window >> extra);
  assign extra_mask  = 13'((14'd1 << extra) - 14'd1);
  assign extra_value = window[12:0] & extra_mask;

  // -------------------------------------------------------------------------
  // Code length: first length whose prefix lies below its limit
  // -------------------------------------------------------------------------
  logic [15:1][15:0]  prefix;
  logic [15:0]        below;
  logic [15:0]        hit;
  logic [15:0]        fits;
  logic [15:1]        class_literal;
  logic [15:1]        class_end;
  logic               single_invalid;

  always_comb begin
    for (int length = 1; length <= 15; length++) begin
      prefix[length] = 16'd0;
      for (int b = 0; b < length; b++) begin
        prefix[length][length-1-b] = aligned[b];
      end
    end
  end

  always_comb begin
    below[0] = 1'b0;
    for (int length = 1; length <= 15; length++) begin
      if (mode_distance) begin
        below[length] = prefix[length] < distance_limit[length];
      end else begin
        below[length] = prefix[length] < literal_limit[length];
      end
      class_literal[length] = prefix[length] < literal_boundary[length];
      class_end[length]     = prefix[length] == literal_boundary[length] && end_length == 4'(length);
    end
  end

  // Limits grow at least twice per length, so the first hit is a single edge
  always_comb begin
    hit[0] = 1'b0;
    for (int length = 1; length <= 15; length++) begin
      hit[length] = below[length] & ~below[length-1];
    end
    if (mode_distance && distance_single) begin
      hit[1] = 1'b1;
    end
  end

  always_comb begin
    for (int length = 0; length <= 15; length++) begin
      fits[length] = !available[7] && available[6:0] >= 7'(length);
    end
  end

  assign single_invalid = mode_distance && distance_single && aligned[0];
  assign code_ready     = |(hit & fits);
  assign code_length    = hit;

  // -------------------------------------------------------------------------
  // Class from the per-length boundaries
  // -------------------------------------------------------------------------
  logic  any_literal;
  logic  any_end;
  logic  fixed_invalid;

  always_comb begin
    any_literal = 1'b0;
    any_end     = 1'b0;
    for (int length = 1; length <= 15; length++) begin
      any_literal = any_literal | (hit[length] & class_literal[length]);
      any_end     = any_end | (hit[length] & class_end[length]);
    end
  end

  // Fixed codes 286 and 287 (8 bits) and distances 30 and 31 (5 bits)
  assign fixed_invalid = fixed && (mode_distance ? (hit[5] && prefix[5][4:1] == 4'b1111)
                                                 : (hit[8] && prefix[8][7:1] == 7'b1100011));
  assign is_invalid    = fixed_invalid || single_invalid;
  assign is_literal    = !mode_distance && any_literal;
  assign is_end        = !mode_distance && !any_literal && any_end;
  assign is_length     = !mode_distance && !any_literal && !any_end && !fixed_invalid;

  // -------------------------------------------------------------------------
  // Ranks into the code tables
  // -------------------------------------------------------------------------
  // The literal rank only goes to a register, so one adder after the pick
  // serves. The short rank feeds the extra-bit tables, so it is summed for
  // every length in parallel.
  logic [7:0]  picked_prefix;
  logic [7:0]  picked_offset;

  always_comb begin
    picked_prefix = 8'd0;
    picked_offset = 8'd0;
    rank          = 5'd0;
    for (int length = 1; length <= 15; length++) begin
      picked_prefix = picked_prefix | ({8{hit[length]}} & prefix[length][7:0]);
      picked_offset = picked_offset | ({8{hit[length]}} & literal_offset[length]);
      if (mode_distance) begin
        rank = rank | ({5{hit[length]}} & (prefix[length][4:0] + distance_offset[length]));
      end else begin
        rank = rank | ({5{hit[length]}} & (prefix[length][4:0] + length_offset[length]));
      end
    end
  end

  assign literal_rank = picked_prefix + picked_offset;

  // Extra bits of the decoded symbol, taken with the next code
  always_comb begin
    next_extra = 4'd0;
    if (mode_distance) begin
      if (rank < 5'd30) begin
        next_extra = distance_extra_table[rank];
      end
    end else if (is_length && rank < 5'd29) begin
      next_extra = {1'b0, length_extra_table[rank]};
    end
  end

endmodule
