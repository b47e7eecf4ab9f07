// ---------------------------------------------------------------------------
// dse_scanner.sv  Automaton scanner with one-cycle next-state loop
// ---------------------------------------------------------------------------
module dse_scanner (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_enable,

  // Bytes and stream events from the copy engine
  input  logic           in_valid,
  input  logic [1:0]     in_kind,
  input  logic [7:0]     in_value,
  output logic           in_ready,
  input  logic           keep_rows,
  input  logic           hold,

  // Rule beats
  input  logic           rule_write,
  input  logic [8:0]     rule_index,
  input  logic [255:0]   rule_data,

  // Stream state
  input  logic           state_load,
  input  logic [7:0]     state_value,
  input  logic           offset_load,
  input  logic [39:0]    offset_value,
  output logic [7:0]     state,
  output logic [39:0]    offset,
  output logic           idle,

  // Report link
  input  logic [10:0]    flow,
  input  logic           match_credit,
  output logic           report_valid,
  output logic [63:0]    report_data,

  // Memory test
  input  logic           mbist_select,
  input  logic           mbist_enable,
  input  logic           mbist_write,
  input  logic [7:0]     mbist_address,
  input  logic [63:0]    mbist_write_data,
  output logic [255:0]   mbist_read_data
);

  import dse_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int          QUEUE_DEPTH   = 4;
  localparam int          CREDIT_WIDTH  = $clog2(REPORT_CREDITS + 1);
  localparam logic [7:0]  NO_MATCH      = 8'd0;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Byte-class map, 64 bytes a rule beat
  logic [1023:0] class_map;
  logic [3:0]    class_clk;
  logic          class_write;
  logic [3:0]    byte_class;

  // Select stage
  logic [15:0]   select_class_q;
  logic          select_hold_q;
  logic          consume_q;
  logic          event_q;
  logic [1:0]    event_kind_q;
  logic [7:0]    event_code_q;
  logic          event_clk;
  logic          head_byte;
  logic          head_event;
  logic          row_ready;
  logic          room;
  logic          take_byte;
  logic          take_event;

  // Next-state loop
  logic          row_write;
  logic [255:0]  row;
  logic [7:0]    next_state;
  logic [7:0]    match_id;
  logic          macro_enable;
  logic [7:0]    state_q;
  logic [39:0]   offset_q;
  logic          offset_clk;

  // Report queue
  logic [49:0]   queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [1:0]    queue_write_q;
  logic [1:0]    queue_read_q;
  logic [2:0]    queue_used_q;
  logic          match_push;
  logic          push;
  logic [1:0]    push_kind;
  logic [7:0]    push_code;
  logic          send;
  logic [CREDIT_WIDTH-1:0] credit_q;

  // -------------------------------------------------------------------------
  // Byte-class map
  // -------------------------------------------------------------------------
  assign class_write = rule_write && rule_index[8];

  for (genvar group = 0; group < 4; group++) begin : g_class
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (class_write && (rule_index[1:0] == 2'(group))),
      .test_enable (scan_enable),
      .gated_clk   (class_clk[group])
    );

    logic [255:0] classes_q;

    always_ff @(posedge class_clk[group]) begin
      classes_q <= rule_data;
    end

    assign class_map[256*group +: 256] = classes_q;
  end

  assign byte_class = class_map[4*in_value +: 4];

  // -------------------------------------------------------------------------
  // Select stage
  // -------------------------------------------------------------------------
  // The row of the current state is on the macro outputs only after a cycle
  // that read it; the report queue keeps room for every byte in flight.
  assign head_byte  = in_valid && (in_kind == TOKEN_LITERAL);
  assign head_event = in_valid && (in_kind != TOKEN_LITERAL);
  assign row_ready  = (consume_q || select_hold_q) && !row_write && !state_load;
  assign room       = (queue_used_q + {2'b00, consume_q || event_q}) < 3'(QUEUE_DEPTH);
  assign take_byte  = head_byte && !hold && row_ready && room;
  assign take_event = head_event && !hold && room;
  assign in_ready   = take_byte || take_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_class_q <= '0;
      select_hold_q  <= 1'b0;
      consume_q      <= 1'b0;
      event_q        <= 1'b0;
    end else begin
      for (int class_index = 0; class_index < 16; class_index++) begin
        select_class_q[class_index] <= take_byte && (byte_class == 4'(class_index));
      end
      select_hold_q <= !take_byte && !hold && (keep_rows || in_valid);
      consume_q     <= take_byte;
      event_q       <= take_event;
    end
  end

  dse_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (take_event),
    .test_enable (scan_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_kind_q <= (in_kind == TOKEN_END) ? REPORT_END[1:0] : REPORT_ERROR[1:0];
    event_code_q <= (in_kind == TOKEN_END) ? 8'd0 : in_value;
  end

  // -------------------------------------------------------------------------
  // Next-state loop
  // -------------------------------------------------------------------------
  // Every source of the next address, the 16 entries, the held state and the
  // rule row, is one term of a single AND-OR with registered one-hot selects,
  // so holding the state adds no mux level between read data and address.
  // Rule rows arrive only while the scan is held, when every select is 0.
  assign row_write = rule_write && !rule_index[8];

  always_comb begin
    next_state = ({8{select_hold_q}} & state_q) | ({8{row_write}} & rule_index[7:0]);
    match_id   = NO_MATCH;
    for (int class_index = 0; class_index < 16; class_index++) begin
      next_state = next_state | ({8{select_class_q[class_index]}} & row[16*class_index +: 8]);
      match_id   = match_id | ({8{select_class_q[class_index]}} & row[16*class_index + 8 +: 8]);
    end
  end

  assign macro_enable = consume_q || select_hold_q || row_write;

  for (genvar macro = 0; macro < 4; macro++) begin : g_transition
    dse_sram_256x64 u_sram (
      .clk             (clk),
      .enable          (macro_enable),
      .write           (row_write),
      .address         (next_state),
      .write_data      (rule_data[64*macro +: 64]),
      .read_data       (row[64*macro +: 64]),
      .test_select     (mbist_select),
      .test_enable     (mbist_enable),
      .test_write      (mbist_write),
      .test_address    (mbist_address),
      .test_write_data (mbist_write_data)
    );
  end

  assign mbist_read_data = row;

  dse_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (consume_q || state_load || offset_load || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      state_q  <= '0;
      offset_q <= '0;
    end else begin
      if (state_load) begin
        state_q <= state_value;
      end else if (consume_q && !row_write) begin
        state_q <= next_state;
      end

      if (offset_load) begin
        offset_q <= offset_value;
      end else if (consume_q) begin
        offset_q <= offset_q + 40'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Report queue
  // -------------------------------------------------------------------------
  assign match_push = consume_q && !row_write && (match_id != NO_MATCH);
  assign push       = match_push || event_q;
  assign push_kind  = event_q ? event_kind_q : REPORT_MATCH[1:0];
  assign push_code  = event_q ? event_code_q : match_id;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (queue_write_q == 2'(entry))),
      .test_enable (scan_enable),
      .gated_clk   (queue_clk[entry])
    );

    logic [49:0] report_q;

    always_ff @(posedge queue_clk[entry]) begin
      report_q <= {push_kind, push_code, offset_q};
    end

    assign queue_entry[entry] = report_q;
  end

  assign send = (queue_used_q != 3'd0) && (credit_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_used_q  <= '0;
      credit_q      <= CREDIT_WIDTH'(REPORT_CREDITS);
    end else begin
      queue_write_q <= queue_write_q + {1'b0, push};
      queue_read_q  <= queue_read_q + {1'b0, send};
      queue_used_q  <= queue_used_q + {2'b00, push} - {2'b00, send};
      credit_q      <= credit_q + CREDIT_WIDTH'(match_credit) - CREDIT_WIDTH'(send);
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign state        = state_q;
  assign offset       = offset_q;
  assign idle         = (queue_used_q == 3'd0) && !consume_q && !event_q;
  assign report_valid = send;
  assign report_data  = {1'b0, queue_entry[queue_read_q][49:48], flow, 2'b00,
                         queue_entry[queue_read_q][47:0]};

endmodule
