// ---------------------------------------------------------------------------
// dse_token_queue.sv  Token FIFO between decoder and copy engine
// ---------------------------------------------------------------------------
module dse_token_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 27
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  output logic                      out_valid,
  output logic [WIDTH-1:0]          out_data,
  input  logic                      out_ready,
  output logic [$clog2(DEPTH):0]    used
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [POINTER-1:0]  write_pointer;
  logic [POINTER-1:0]  read_pointer;
  logic                pop;

  assign out_valid = used != '0;
  assign out_data  = entry[read_pointer];
  assign pop       = out_valid && out_ready;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      used <= used + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

endmodule
