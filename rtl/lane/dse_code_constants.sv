// ---------------------------------------------------------------------------
// dse_code_constants.sv  DEFLATE length and distance base tables
// ---------------------------------------------------------------------------
module dse_code_constants (
  input  logic [4:0]   length_symbol,
  output logic [8:0]   length_base,
  output logic [2:0]   length_extra,
  input  logic [4:0]   distance_symbol,
  output logic [14:0]  distance_base,
  output logic [3:0]   distance_extra
);

  // Length codes 257 to 285, by symbol minus 257
  always_comb begin
    case (length_symbol)
      5'd0:    length_base = 9'd3;
      5'd1:    length_base = 9'd4;
      5'd2:    length_base = 9'd5;
      5'd3:    length_base = 9'd6;
      5'd4:    length_base = 9'd7;
      5'd5:    length_base = 9'd8;
      5'd6:    length_base = 9'd9;
      5'd7:    length_base = 9'd10;
      5'd8:    length_base = 9'd11;
      5'd9:    length_base = 9'd13;
      5'd10:   length_base = 9'd15;
      5'd11:   length_base = 9'd17;
      5'd12:   length_base = 9'd19;
      5'd13:   length_base = 9'd23;
      5'd14:   length_base = 9'd27;
      5'd15:   length_base = 9'd31;
      5'd16:   length_base = 9'd35;
      5'd17:   length_base = 9'd43;
      5'd18:   length_base = 9'd51;
      5'd19:   length_base = 9'd59;
      5'd20:   length_base = 9'd67;
      5'd21:   length_base = 9'd83;
      5'd22:   length_base = 9'd99;
      5'd23:   length_base = 9'd115;
      5'd24:   length_base = 9'd131;
      5'd25:   length_base = 9'd163;
      5'd26:   length_base = 9'd195;
      5'd27:   length_base = 9'd227;
      default: length_base = 9'd258;
    endcase
  end

  always_comb begin
    if (length_symbol < 5'd8 || length_symbol > 5'd27) begin
      length_extra = 3'd0;
    end else begin
      length_extra = 3'((length_symbol - 5'd4) >> 2);
    end
  end

  // Distance codes 0 to 29
  always_comb begin
    case (distance_symbol)
      5'd0:    distance_base = 15'd1;
      5'd1:    distance_base = 15'd2;
      5'd2:    distance_base = 15'd3;
      5'd3:    distance_base = 15'd4;
      5'd4:    distance_base = 15'd5;
      5'd5:    distance_base = 15'd7;
      5'd6:    distance_base = 15'd9;
      5'd7:    distance_base = 15'd13;
      5'd8:    distance_base = 15'd17;
      5'd9:    distance_base = 15'd25;
      5'd10:   distance_base = 15'd33;
      5'd11:   distance_base = 15'd49;
      5'd12:   distance_base = 15'd65;
      5'd13:   distance_base = 15'd97;
      5'd14:   distance_base = 15'd129;
      5'd15:   distance_base = 15'd193;
      5'd16:   distance_base = 15'd257;
      5'd17:   distance_base = 15'd385;
      5'd18:   distance_base = 15'd513;
      5'd19:   distance_base = 15'd769;
      5'd20:   distance_base = 15'd1025;
      5'd21:   distance_base = 15'd1537;
      5'd22:   distance_base = 15'd2049;
      5'd23:   distance_base = 15'd3073;
      5'd24:   distance_base = 15'd4097;
      5'd25:   distance_base = 15'd6145;
      5'd26:   distance_base = 15'd8193;
      5'd27:   distance_base = 15'd12289;
      5'd28:   distance_base = 15'd16385;
      default: distance_base = 15'd24577;
    endcase
  end

  always_comb begin
    if (distance_symbol < 5'd4) begin
      distance_extra = 4'd0;
    end else begin
      distance_extra = 4'((distance_symbol >> 1) - 5'd1);
    end
  end

endmodule
