// ---------------------------------------------------------------------------
// bist_access_monitor.sv  Counts the accesses of one SRAM macro
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module bist_access_monitor
  import bist_pkg::*;
#(
  parameter string MACRO_TYPE = "",
  parameter int    WORDS      = 256
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int     index;
  longint cycle = 0;

  // Bound inside the macro's model, so the macro is this instance's parent
  initial begin
    index = add_monitor(parent_path($sformatf("%m")), MACRO_TYPE, WORDS);
  end

  always @(posedge clk) begin
    cycle++;
    if (counting && $isunknown({ce_in, ce_in && we_in})) begin
      accesses[index].unknown++;
    end else if (counting && ce_in) begin
      if (we_in) begin
        accesses[index].writes++;
      end else begin
        accesses[index].reads++;
      end
      if (accesses[index].first_cycle < 0) begin
        accesses[index].first_cycle = cycle;
        accesses[index].first_ns    = $realtime;
      end
      accesses[index].last_cycle = cycle;
      accesses[index].last_ns    = $realtime;
    end
  end

endmodule
