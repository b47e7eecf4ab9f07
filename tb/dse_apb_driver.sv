// ---------------------------------------------------------------
// dse_apb_driver.sv  APB4 requester for register accesses
// ---------------------------------------------------------------

module dse_apb_driver
  import dse_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // ===============================================================
  // State
  // ===============================================================

  longint      cycle = 0;
  bit          done = 0;
  logic [31:0] read_data = '0;
  bit          error = 0;
  bit          abort = 0;
  bit          busy = 0;
  longint      access_start_cycle = 0;
  int unsigned timeout_cycles = 400;
  int unsigned longest_access = 0;

  initial begin
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = 3'b001;
  end

  always @(posedge pclk) begin
    cycle <= cycle + 1;
    done <= apb_psel && apb_penable && apb_pready;
    read_data <= apb_prdata;
    error <= apb_pslverr;
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr && $isunknown(apb_prdata))
      fail($sformatf("unknown bits on apb_prdata reading %03h", apb_paddr));
  end

  // ===============================================================
  // One transfer: setup phase, then access phase until pready
  // ===============================================================
  // Signals change on the falling edge of pclk. `outcome` is 0 for a
  // completed transfer, 1 when `abort` dropped it and 2 on a time-out.

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, input logic [2:0] protection,
                        output logic [31:0] rdata, output bit slverr, output int outcome);
    int waited;
    busy = 1;
    @(negedge pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = protection;
    access_start_cycle = cycle;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    outcome = 2;
    rdata = '0;
    slverr = 0;
    forever begin
      @(negedge pclk);
      if (abort) begin
        outcome = 1;
        break;
      end
      if (done) begin
        outcome = 0;
        rdata = read_data;
        slverr = error;
        break;
      end
      waited++;
      if (waited > timeout_cycles) break;
    end
    if (waited > longest_access) longest_access = waited;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    busy = 0;
  endtask

  // Plain accesses that must complete
  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    int outcome;
    access(1, address, data, 4'hF, 3'b001, unused, slverr, outcome);
    if (outcome == 2) fail($sformatf("APB write of %03h got no pready in %0d pclk cycles", address, timeout_cycles));
    if (outcome == 1) fail($sformatf("APB write of %03h was aborted", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    int outcome;
    access(0, address, 32'h0, 4'h0, 3'b001, data, slverr, outcome);
    if (outcome == 2) fail($sformatf("APB read of %03h got no pready in %0d pclk cycles", address, timeout_cycles));
    if (outcome == 1) fail($sformatf("APB read of %03h was aborted", address));
  endtask

endmodule
