// ---------------------------------------------------------------------------
// dse_isolation.sv  Clamps to zero on lane outputs
// ---------------------------------------------------------------------------
module dse_isolation #(
  parameter int WIDTH = 1
) (
  input  logic             clamp_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Kit gates on VDD, one for each bit, so that the power intent finds them
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[bit_index]),
      .B (clamp_n),
      .Y (data_out[bit_index])
    );
  end

endmodule
