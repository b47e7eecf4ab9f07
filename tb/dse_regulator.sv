// ---------------------------------------------------------------
// dse_regulator.sv  Lane supply switch with scaled switching delay
// ---------------------------------------------------------------

module dse_regulator
  import dse_tb_pkg::*;
(
  input  logic pwr_req,
  output logic pwr_good
);

  // ===============================================================
  // Settings and state
  // ===============================================================
  // The real regulator switches in milliseconds; the bench scales the
  // delays down. A request that changes back within the delay cancels
  // the switch, so pwr_good stays stale until the supply has moved.

  real    up_delay_ns   = 2000.0;
  real    down_delay_ns = 400.0;
  real    step_ns       = 0.37;
  bit     fault         = 0;
  bit     checking      = 0;
  bit     target        = 0;
  real    changed_ns    = 0.0;
  real    last_rise_ns  = -1.0;
  real    last_fall_ns  = -1.0;
  real    request_rise_ns = -1.0;
  real    request_fall_ns = -1.0;
  longint rises = 0;
  longint falls = 0;
  longint request_rises = 0;
  longint request_falls = 0;

  initial begin
    pwr_good = 0;
    forever begin
      #(step_ns);
      if (pwr_req !== target) begin
        target = pwr_req;
        changed_ns = $realtime;
      end
      if (fault) begin
        if (pwr_good) begin
          pwr_good = 0;
          falls++;
          last_fall_ns = $realtime;
        end
        changed_ns = $realtime;
      end else if (pwr_good != target && $realtime - changed_ns >= (target ? up_delay_ns : down_delay_ns)) begin
        pwr_good = target;
        if (target) begin
          rises++;
          last_rise_ns = $realtime;
        end else begin
          falls++;
          last_fall_ns = $realtime;
        end
      end
    end
  end

  // ===============================================================
  // Handshake rule
  // ===============================================================
  // pwr_req may rise only once the supply is seen off, so a quick wake
  // never acts on a stale pwr_good.

  always @(posedge pwr_req) begin
    request_rises++;
    request_rise_ns = $realtime;
    if (checking && pwr_good)
      fail("pwr_req rose while pwr_good was still high from the previous power-down");
  end

  always @(negedge pwr_req) begin
    request_falls++;
    request_fall_ns = $realtime;
  end

endmodule
