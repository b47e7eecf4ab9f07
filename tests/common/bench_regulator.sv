// ---------------------------------------------------------------------------
// bench_regulator.sv  Lane supply switch with a scaled delay
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module bench_regulator #(
  parameter real UP_NS   = 2000.0,
  parameter real DOWN_NS = 400.0
) (
  input  logic pwr_req,
  output logic pwr_good
);

  // A request that changes back within the delay cancels the switch
  bit  target     = 1'b0;
  real changed_ns = 0.0;
  int  rises      = 0;
  int  falls      = 0;
  bit  fault      = 1'b0;

  // A fault drops the supply at the instant of the call and holds it off
  // until fault is cleared
  task automatic lose_supply();
    fault = 1'b1;
    if (pwr_good) begin
      pwr_good = 1'b0;
      falls++;
    end
  endtask

  initial begin
    pwr_good = 1'b0;
    forever begin
      #1.0;
      if ((pwr_req === 1'b1) != target) begin
        target     = (pwr_req === 1'b1);
        changed_ns = $realtime;
      end
      if (!fault && pwr_good != target && $realtime - changed_ns >= (target ? UP_NS : DOWN_NS)) begin
        pwr_good = target;
        if (target) begin
          rises++;
        end else begin
          falls++;
        end
      end
    end
  end

endmodule
