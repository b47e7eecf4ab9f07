// ---------------------------------------------------------------------------
// bist_fault_memory.sv  SRAM model that can hold one planted fault
// ---------------------------------------------------------------------------
module bist_fault_memory
  import bist_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [WIDTH-1:0]        wd_in,
  output logic [WIDTH-1:0]        rd_out
);

  logic [WIDTH-1:0] memory [WORDS];
  bit               fault_on = 0;
  fault_t           fault;
  int               victim;
  int               aggressor;
  logic             forced;
  logic             trigger;

  // -------------------------------------------------------------------------
  // Fault of this macro
  // -------------------------------------------------------------------------
  // The macro model's instance is the parent of this one
  initial begin
    string macro_path;
    macro_path = parent_path($sformatf("%m"));
    fault_on   = fault_for(macro_path, fault);
    if (fault_on) begin
      victim    = fault.address;
      aggressor = fault.aggressor_address;
      if (victim >= WORDS || fault.bit_index >= WIDTH || aggressor >= WORDS || fault.aggressor_bit >= WIDTH) begin
        $fatal(1, "FAIL bist: fault %s at %s lies outside %0d words of %0d bits",
               fault.kind_name, macro_path, WORDS, WIDTH);
      end
      if ((is_coupling(fault.kind) || fault.kind inside {ADDRESS_OTHER_WORD, ADDRESS_TWO_WORDS}) && aggressor == victim) begin
        $fatal(1, "FAIL bist: fault %s at %s needs a second word", fault.kind_name, macro_path);
      end

      // Forced value of the faulty cell, and the aggressor's triggering
      // state or the direction of the triggering write
      forced  = fault.kind inside {STUCK_1, IDEMPOTENT_UP_1, IDEMPOTENT_DOWN_1, STATE_0_1, STATE_1_1};
      trigger = fault.kind inside {TRANSITION_UP, INVERSION_UP, IDEMPOTENT_UP_0, IDEMPOTENT_UP_1, STATE_1_0, STATE_1_1};
      note_planted(macro_path);
      $display("planted %s in %s: %s", fault.kind_name, plain_path(macro_path), describe(fault));
    end
  end

  function automatic logic [WIDTH-1:0] with_bit(logic [WIDTH-1:0] word, int index, logic value);
    word[index] = value;
    return word;
  endfunction

  // -------------------------------------------------------------------------
  // Access
  // -------------------------------------------------------------------------
  // Read before write; read data is undefined after a cycle without enable.
  // A planted fault is applied after the fault-free access, so that its
  // assignments take precedence.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

    if (fault_on && ce_in === 1'b1) begin
      case (fault.kind)
        STUCK_0, STUCK_1: begin
          if (addr_in == victim) begin
            rd_out <= with_bit(memory[victim], fault.bit_index, forced);
            if (we_in) begin
              memory[victim] <= with_bit(wd_in, fault.bit_index, forced);
            end
          end
        end

        // The cell keeps its value on a write that would move it to `trigger`
        TRANSITION_UP, TRANSITION_DOWN: begin
          if (we_in && addr_in == victim && memory[victim][fault.bit_index] === !trigger
              && wd_in[fault.bit_index] === trigger) begin
            memory[victim] <= with_bit(wd_in, fault.bit_index, !trigger);
          end
        end

        // A write that moves the aggressor cell to `trigger` disturbs the victim
        INVERSION_UP, INVERSION_DOWN: begin
          if (we_in && addr_in == aggressor && memory[aggressor][fault.aggressor_bit] === !trigger
              && wd_in[fault.aggressor_bit] === trigger) begin
            memory[victim] <= with_bit(memory[victim], fault.bit_index, !memory[victim][fault.bit_index]);
          end
        end

        IDEMPOTENT_UP_0, IDEMPOTENT_UP_1, IDEMPOTENT_DOWN_0, IDEMPOTENT_DOWN_1: begin
          if (we_in && addr_in == aggressor && memory[aggressor][fault.aggressor_bit] === !trigger
              && wd_in[fault.aggressor_bit] === trigger) begin
            memory[victim] <= with_bit(memory[victim], fault.bit_index, forced);
          end
        end

        // While the aggressor cell holds `trigger` the victim holds `forced`
        STATE_0_0, STATE_0_1, STATE_1_0, STATE_1_1: begin
          if (addr_in == victim && memory[aggressor][fault.aggressor_bit] === trigger) begin
            rd_out <= with_bit(memory[victim], fault.bit_index, forced);
            if (we_in) begin
              memory[victim] <= with_bit(wd_in, fault.bit_index, forced);
            end
          end
          if (we_in && addr_in == aggressor && wd_in[fault.aggressor_bit] === trigger) begin
            memory[victim] <= with_bit(memory[victim], fault.bit_index, forced);
          end
        end

        // The faulty address selects no word and reads 0
        ADDRESS_NO_WORD: begin
          if (addr_in == victim) begin
            rd_out <= '0;
            if (we_in) begin
              memory[victim] <= memory[victim];
            end
          end
        end

        // The faulty address selects the aggressor's word in place of its own
        ADDRESS_OTHER_WORD: begin
          if (addr_in == victim) begin
            rd_out <= memory[aggressor];
            if (we_in) begin
              memory[victim]    <= memory[victim];
              memory[aggressor] <= wd_in;
            end
          end
        end

        // The faulty address selects its own and the aggressor's word, and
        // a read gives the AND of both
        ADDRESS_TWO_WORDS: begin
          if (addr_in == victim) begin
            rd_out <= memory[victim] & memory[aggressor];
            if (we_in) begin
              memory[aggressor] <= wd_in;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
