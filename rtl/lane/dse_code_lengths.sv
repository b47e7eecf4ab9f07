// ---------------------------------------------------------------------------
// dse_code_lengths.sv  Code lengths of the current dynamic block
// ---------------------------------------------------------------------------
module dse_code_lengths (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                write_valid,
  input  logic [8:0]          write_position,
  input  logic [3:0]          write_value,
  input  logic [8:0]          literal_count,

  input  logic                restore_valid,
  input  logic [2:0]          restore_index,
  input  logic [255:0]        restore_data,
  output logic [4:0][255:0]   save_beats
);

  localparam int LITERALS  = 286;
  localparam int DISTANCES = 30;

  logic [3:0]   literal_length [LITERALS];
  logic [3:0]   distance_length [DISTANCES];
  logic         write_literal;
  logic [8:0]   distance_position;

  // Sequence positions past the literal/length lengths are distance lengths
  assign write_literal     = write_position < literal_count;
  assign distance_position = write_position - literal_count;

  // -------------------------------------------------------------------------
  // Storage
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < LITERALS; symbol++) begin
      if (!rst_n || clear) begin
        literal_length[symbol] <= 4'd0;
      end else if (restore_valid && restore_index == 3'(1 + symbol / 64)) begin
        literal_length[symbol] <= restore_data[4*(symbol%64) +: 4];
      end else if (write_valid && write_literal && write_position == 9'(symbol)) begin
        literal_length[symbol] <= write_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < DISTANCES; symbol++) begin
      if (!rst_n || clear) begin
        distance_length[symbol] <= 4'd0;
      end else if (restore_valid && restore_index == 3'd5) begin
        distance_length[symbol] <= restore_data[128 + 4*symbol +: 4];
      end else if (write_valid && !write_literal && distance_position == 9'(symbol)) begin
        distance_length[symbol] <= write_value;
      end
    end
  end

  // -------------------------------------------------------------------------
  // State beats 1 to 5
  // -------------------------------------------------------------------------
  always_comb begin
    save_beats = '0;
    for (int symbol = 0; symbol < LITERALS; symbol++) begin
      save_beats[symbol/64][4*(symbol%64) +: 4] = literal_length[symbol];
    end
    for (int symbol = 0; symbol < DISTANCES; symbol++) begin
      save_beats[4][128 + 4*symbol +: 4] = distance_length[symbol];
    end
  end

endmodule
