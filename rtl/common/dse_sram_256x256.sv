// ---------------------------------------------------------------------------
// dse_sram_256x256.sv  Wrapper of fakeram7_256x256 with BIST test port
// ---------------------------------------------------------------------------
module dse_sram_256x256 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data,
  input  logic          test_select,
  input  logic          test_enable,
  input  logic          test_write,
  input  logic [7:0]    test_address,
  input  logic [255:0]  test_write_data
);

  logic          macro_enable;
  logic          macro_write;
  logic [7:0]    macro_address;
  logic [255:0]  macro_write_data;

  assign macro_enable     = test_select ? test_enable     : enable;
  assign macro_write      = test_select ? test_write      : write;
  assign macro_address    = test_select ? test_address    : address;
  assign macro_write_data = test_select ? test_write_data : write_data;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
