// ---------------------------------------------------------------------------
// power_window_tb.sv  Workload bench cut off at a power window's end
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module power_window_tb;

  real end_ns;

  dse_tb u_bench ();

  // The simulator records activity from the window's start to the end of
  // the run, so the run stops where the window ends
  initial begin
    if (!$value$plusargs("power_end_ns=%f", end_ns)) begin
      $fatal(1, "power_window_tb: no +power_end_ns");
    end
    #(end_ns);
    $display("power_window_tb: stopped at %0.1f ns", $realtime);
    $finish;
  end

endmodule
