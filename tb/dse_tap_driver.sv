// ---------------------------------------------------------------
// dse_tap_driver.sv  IEEE 1149.1 TAP controller driver
// ---------------------------------------------------------------

module dse_tap_driver
  import dse_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  bit abort = 0;

  // Triggered at the rising tck edge that enters Update-DR
  event update_entered;

  // Rising tck edges since trst_n rose, saturating at 2
  int release_edges = 2;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // ===============================================================
  // TAP reset release
  // ===============================================================
  // The controller stays in Test-Logic-Reset for two rising tck edges after
  // trst_n rises, so tms is held at 1 over those edges. While trst_n is low
  // tms is held at 0, so that only trst_n itself can reset the controller.

  always @(negedge trst_n) begin
    tms = 0;
    release_edges = 0;
  end

  always @(posedge trst_n) begin
    tms = 1;
    release_edges = 0;
  end

  always @(posedge tck) begin
    if (trst_n && release_edges < 2) release_edges++;
  end

  // ===============================================================
  // One tck cycle
  // ===============================================================
  // TMS and TDI change on the falling edge; TDO, which changes on the
  // falling edge, is sampled on the rising edge.

  // While `abort` is set the driver stops clocking its sequence. Cycles
  // with trst_n low, then two with tms at 1 after it rises, come first.
  task automatic clock(input bit mode, input bit data, output bit sampled);
    sampled = 0;
    if (abort) return;
    @(negedge tck);
    while (!abort && (!trst_n || release_edges < 2)) begin
      tms = trst_n;
      tdi = 0;
      @(posedge tck);
      @(negedge tck);
    end
    if (abort) return;
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic step(input bit mode);
    bit unused;
    clock(mode, 0, unused);
  endtask

  // Five ones reach Test-Logic-Reset from any state; then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) step(1);
    step(0);
  endtask

  // Shift `length` bits from Run-Test/Idle through IR or DR, back to Run-Test/Idle
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    bit sampled;
    data_out = '0;
    step(1);
    if (instruction) step(1);
    step(0);
    step(0);
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, data_in[index], sampled);
      data_out[index] = sampled;
    end
    step(1);
    if (!instruction) -> update_entered;
    step(0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [63:0] captured;
    shift(1, 4, 64'(code), captured);
    if (!abort && captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %04b; IEEE 1149.1 requires 01 in its low bits", captured[3:0]));
  endtask

  task automatic data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(0, length, data_in, data_out);
  endtask

endmodule
