// ---------------------------------------------------------------------------
// dse_input_staging.sv  Compressed beat queue with credit return
// ---------------------------------------------------------------------------
module dse_input_staging (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_enable,

  // Beats from the input link registers
  input  logic          in_valid,
  input  logic [255:0]  in_data,
  input  logic [5:0]    in_bytes,
  input  logic          in_last,
  output logic          taken,

  // Beats to the decoder
  output logic          out_valid,
  output logic [255:0]  out_data,
  output logic [5:0]    out_bytes,
  output logic          out_last,
  input  logic          out_ready,
  input  logic          hold,

  output logic          empty
);

  import dse_pkg::*;

  localparam int POINTER_WIDTH = $clog2(CIN_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(CIN_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(CIN_DEPTH - 1);

  logic [262:0]             entry_word [CIN_DEPTH];
  logic [CIN_DEPTH-1:0]     entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     leave;

  assign leave = out_valid && out_ready;

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------
  for (genvar entry = 0; entry < CIN_DEPTH; entry++) begin : g_entry
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_pointer_q == POINTER_WIDTH'(entry))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [262:0] word_q;

    always_ff @(posedge entry_clk[entry]) begin
      word_q <= {in_last, in_bytes, in_data};
    end

    assign entry_word[entry] = word_q;
  end

  // -------------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (leave) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(leave);
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign out_valid = (count_q != '0) && !hold;
  assign {out_last, out_bytes, out_data} = entry_word[read_pointer_q];
  assign taken     = leave;
  assign empty     = count_q == '0;

endmodule
