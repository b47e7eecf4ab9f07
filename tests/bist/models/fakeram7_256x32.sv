// ---------------------------------------------------------------------------
// fakeram7_256x32.sv  Model of fakeram7_256x32 with the BIST fault hook
// ---------------------------------------------------------------------------
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  bist_fault_memory #(
    .WORDS (256),
    .WIDTH (32)
  ) u_memory (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
