// ---------------------------------------------------------------------------
// scan_shifter.sv  Shifts flush patterns through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shifter #(
  parameter int WIDTH = 4
) (
  input  logic             shift_clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out,
  output bit               finished,
  output int               errors
);

  `include "chains.svh"

  // -------------------------------------------------------------------------
  // Timeline
  // -------------------------------------------------------------------------
  // The load pattern comes first, then 0011 repeated, then a single 1 in
  // zeros. Every bit must leave its chain exactly LATENCY shifts after it
  // entered, inverted where the chain holds an odd number of inversions.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = LATENCY[chain] > result ? LATENCY[chain] : result;
    end
    return result;
  endfunction

  localparam int FLUSH_CYCLES  = ((longest() + 8 + 3) / 4) * 4;
  localparam int SINGLE_CYCLES = longest() + 8;
  localparam int TOTAL_CYCLES  = LOAD_CYCLES + FLUSH_CYCLES + SINGLE_CYCLES;

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < LOAD_CYCLES) begin
      return LOAD_PATTERN[chain][cycle] == "1";
    end
    if (cycle < LOAD_CYCLES + FLUSH_CYCLES) begin
      return ((cycle - LOAD_CYCLES) >> 1) & 1;
    end
    return cycle == LOAD_CYCLES + FLUSH_CYCLES;
  endfunction

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int single_at  [CHAINS];

  initial begin
    if (WIDTH != CHAINS) begin
      $fatal(1, "FAIL scan shift: the bench has %0d scan ports and the netlist %0d chains", WIDTH, CHAINS);
    end
    finished = 0;
    errors   = 0;
    scan_in  = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      single_at[chain]  = -1;
    end

    // Cycle u: sample what the last edge left, drive the bit for edge u
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      @(negedge shift_clk);
      #1;
      if (cycle == LOAD_CYCLES && LOADED_FLOPS > 0) begin
        int load_errors;
        load_errors = loaded_flop_errors();
        errors += load_errors;
        $display("load: %0d sequencer flops set to 0 by %0d shifts, %0d wrong", LOADED_FLOPS,
                 LOAD_CYCLES, load_errors);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - LATENCY[chain]) ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            errors++;
            if (mismatches[chain] <= 3) begin
              $display("ERROR: chain %0d cycle %0d: scan_out %b, expected %b (bit shifted in at cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - LATENCY[chain]);
            end
          end
          if (cycle - LATENCY[chain] >= LOAD_CYCLES + FLUSH_CYCLES && (scan_out[chain] ^ INVERTS[chain]) === 1'b1) begin
            single_at[chain] = cycle;
          end
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string single;
      single = single_at[chain] < 0 ? "never" : $sformatf("after %0d shifts", single_at[chain] - LOAD_CYCLES - FLUSH_CYCLES);
      $display("chain %2d: %5d flops, %5d shifts to the output, %s, %5d bits checked, %0d wrong, single 1 out %s",
               chain, FLOPS[chain], LATENCY[chain], INVERTS[chain] ? "inverted" : "same polarity",
               checked[chain], mismatches[chain], single);
      if (checked[chain] == 0) begin
        errors++;
      end
    end
    finished = 1;
  end

endmodule
