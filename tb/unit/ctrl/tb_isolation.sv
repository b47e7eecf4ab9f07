// ---------------------------------------------------------------------------
// tb_isolation.sv  Clamp polarity and pass-through of every bit
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_isolation;

  localparam int WIDTH = 346;

  logic             clamp_n = 1'b0;
  logic [WIDTH-1:0] data_in = '0;
  logic [WIDTH-1:0] data_out;
  int               errors = 0;

  dse_isolation #(
    .WIDTH (WIDTH)
  ) dut (
    .clamp_n  (clamp_n),
    .data_in  (data_in),
    .data_out (data_out)
  );

  initial begin
    for (int round = 0; round < 200; round++) begin
      for (int word = 0; word < WIDTH; word += 32) begin
        data_in[word +: 32] = $urandom();
      end
      data_in[round % WIDTH] = 1'b1;
      clamp_n = 1'b0;
      #10;
      if (data_out != '0) begin
        errors++;
        $display("ERROR: clamped output not zero in round %0d", round);
      end
      clamp_n = 1'b1;
      #10;
      if (data_out != data_in) begin
        errors++;
        $display("ERROR: open clamp changed data in round %0d", round);
      end
    end
    if (errors == 0) begin
      $display("PASS tb_isolation");
    end else begin
      $fatal(1, "FAIL tb_isolation: %0d errors", errors);
    end
    $finish;
  end

endmodule
