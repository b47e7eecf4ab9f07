// ---------------------------------------------------------------------------
// dse_page_port.sv  Page link commands, state beats and status
// ---------------------------------------------------------------------------
module dse_page_port (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_enable,

  // Page link, from the pin registers
  input  logic           cmd_valid,
  input  logic [1:0]     cmd_op,
  input  logic [10:0]    cmd_flow,
  input  logic           cmd_evict,
  input  logic           write_valid,
  input  logic [10:0]    write_index,
  input  logic [255:0]   write_data,
  input  logic           read_valid,
  input  logic [10:0]    read_index,
  input  logic [7:0]     rule_generation,
  output logic           read_data_valid,
  output logic [255:0]   read_data,

  // Status
  output logic [10:0]    flow,
  input  logic [1:0]     stream_status,
  output logic           rules_clear,
  output logic           rules_set,
  output logic           busy,
  output logic           input_hold,

  // Decoder state
  output logic           decoder_start,
  output logic           restore_valid,
  output logic [2:0]     restore_index,
  output logic           restore_done,
  output logic [2:0]     save_index,
  input  logic [255:0]   save_data,

  // Copy engine
  output logic           pointer_load,
  output logic [14:0]    pointer_value,
  output logic           reload_start,
  output logic           evict_active,
  output logic [10:0]    evict_limit,
  output logic           window_read,
  output logic [1:0]     window_read_pair,
  output logic [7:0]     window_read_row,
  output logic           window_write,
  output logic [1:0]     window_write_pair,
  output logic [7:0]     window_write_row,
  input  logic [255:0]   window_read_data,
  input  logic [14:0]    pointer,

  // Scanner
  output logic           rule_write,
  output logic [8:0]     rule_index,
  output logic           scan_hold,
  output logic           state_load,
  output logic [7:0]     state_value,
  output logic           offset_load,
  output logic [39:0]    offset_value,
  input  logic [7:0]     state,
  input  logic [39:0]    offset
);

  import dse_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam logic [10:0] LAST_PAGE_BEAT = 11'(PAGE_BEATS - 1);
  localparam logic [10:0] LAST_RULE_BEAT = 11'(RULE_BEATS - 1);
  localparam logic [10:0] WINDOW_BEATS   = 11'(PAGE_BEATS - STATE_BEATS);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  logic          start;
  logic          resume;
  logic          rules;
  logic          resume_mode;
  logic          rules_mode;
  logic          page_beat;
  logic          rule_beat;
  logic          state_beat;
  logic          restore_first;
  logic          same_generation;
  logic [10:0]   beats_before;
  logic          resume_complete;

  logic          resume_active_q;
  logic          rules_active_q;
  logic [10:0]   resume_count_q;
  logic          complete_q;
  logic [10:0]   flow_q;
  logic [7:0]    generation_q;
  logic          evict_active_q;
  logic [10:0]   evict_limit_q;
  logic [10:0]   evict_reach;

  logic          read_state;
  logic          read1_valid_q;
  logic          read1_state_q;
  logic          read1_first_q;
  logic          read2_valid_q;
  logic [255:0]  read2_data_q;
  logic [127:0]  lane_fields;
  logic [255:0]  state_word;
  logic          read2_clk;

  // -------------------------------------------------------------------------
  // Commands and beats
  // -------------------------------------------------------------------------
  // A beat in the same cycle as its command belongs to that command
  assign start       = cmd_valid && (cmd_op == PAGE_START);
  assign resume      = cmd_valid && (cmd_op == PAGE_RESUME);
  assign rules       = cmd_valid && (cmd_op == PAGE_RULES);
  assign resume_mode = resume_active_q || resume;
  assign rules_mode  = rules_active_q || rules;
  assign page_beat   = write_valid && resume_mode;
  assign rule_beat   = write_valid && rules_mode;
  assign state_beat  = write_index[10:3] == 8'd0;

  assign beats_before    = resume ? 11'd0 : resume_count_q;
  assign resume_complete = page_beat && (beats_before == LAST_PAGE_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_active_q <= 1'b0;
      rules_active_q  <= 1'b0;
      resume_count_q  <= '0;
      complete_q      <= 1'b0;
    end else begin
      resume_active_q <= resume_mode && !resume_complete;
      rules_active_q  <= rules_mode && !(rule_beat && (write_index == LAST_RULE_BEAT));
      resume_count_q  <= beats_before + {10'd0, page_beat};
      complete_q      <= resume_complete;
    end
  end

  // The rules-valid flag is the lane's pin register
  assign rules_clear = rule_beat && (write_index == 11'd0);
  assign rules_set   = rule_beat && (write_index == LAST_RULE_BEAT);

  // -------------------------------------------------------------------------
  // Lane fields of state beat 0
  // -------------------------------------------------------------------------
  assign restore_first   = page_beat && (write_index == 11'd0);
  assign same_generation = write_data[68:61] == rule_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_q       <= '0;
      generation_q <= '0;
    end else begin
      if (start || resume) begin
        flow_q <= cmd_flow;
      end

      // A flow restored under another generation restarts at state 0 under this one
      if (start || restore_first || (rule_beat && (write_index == LAST_RULE_BEAT))) begin
        generation_q <= rule_generation;
      end
    end
  end

  assign state_load    = start || rules || restore_first;
  assign state_value   = (restore_first && same_generation) ? write_data[60:53] : 8'd0;
  assign offset_load   = start || restore_first;
  assign offset_value  = restore_first ? write_data[52:13] : 40'd0;
  assign pointer_load  = start || restore_first;
  assign pointer_value = restore_first ? write_data[83:69] : 15'd0;

  assign decoder_start = start;
  assign restore_valid = page_beat && state_beat;
  assign restore_index = write_index[2:0];
  assign restore_done  = complete_q;
  assign reload_start  = complete_q;

  // -------------------------------------------------------------------------
  // Window and rule beats
  // -------------------------------------------------------------------------
  assign window_write      = page_beat && !state_beat;
  assign window_write_pair = write_index[1:0];
  assign window_write_row  = 8'(write_index[10:2] - 9'd2);

  assign rule_write = rule_beat;
  assign rule_index = write_index[8:0];
  assign scan_hold  = rules_mode;

  // -------------------------------------------------------------------------
  // Eviction progress
  // -------------------------------------------------------------------------
  // Window beat k may be overwritten once page beat 8 + k has been read;
  // the pager reads the window in ascending order.
  assign evict_reach = read_index - 11'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_active_q <= 1'b0;
      evict_limit_q  <= '0;
    end else if (start) begin
      evict_active_q <= cmd_evict;
      evict_limit_q  <= '0;
    end else if (resume) begin
      evict_active_q <= 1'b0;
    end else if (evict_active_q && window_read) begin
      if (evict_reach > evict_limit_q) begin
        evict_limit_q <= evict_reach;
      end
      if (evict_reach == WINDOW_BEATS) begin
        evict_active_q <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Page reads
  // -------------------------------------------------------------------------
  // Request register, macro or decoder read, stage register, and the lane's
  // pin register: data reaches the pins PAGE_READ_LATENCY cycles after the
  // request.
  assign read_state       = read_index[10:3] == 8'd0;
  assign window_read      = read_valid && !read_state;
  assign window_read_pair = read_index[1:0];
  assign window_read_row  = 8'(read_index[10:2] - 9'd2);
  assign save_index       = read_index[2:0];

  assign lane_fields = {44'd0, pointer, generation_q, state, offset, stream_status, flow_q};
  assign state_word  = save_data | {128'd0, read1_first_q ? lane_fields : 128'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= read_valid;
      read2_valid_q <= read1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read1_state_q <= read_state;
    read1_first_q <= read_index == 11'd0;
  end

  dse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read1_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (read2_clk)
  );

  always_ff @(posedge read2_clk) begin
    read2_data_q <= read1_state_q ? state_word : window_read_data;
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign read_data_valid = read2_valid_q;
  assign read_data       = read2_data_q;
  assign flow            = flow_q;
  assign evict_active    = evict_active_q;
  assign evict_limit     = evict_limit_q;
  assign busy            = cmd_valid || write_valid || resume_active_q || rules_active_q
                           || complete_q;

  // Input beats sent after a RESUME wait in staging until the decoder has
  // its state back, because the decoder must see none before restore_done
  assign input_hold      = resume_active_q || complete_q;

endmodule
