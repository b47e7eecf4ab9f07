// ---------------------------------------------------------------------------
// tb_top_lane.sv  Lane model that checks the top's lane links
// ---------------------------------------------------------------------------
module tb_top_lane
  import dse_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cin_valid,
  input  logic [255:0]  cin_data,
  input  logic [5:0]    cin_bytes,
  input  logic          cin_last,
  output logic          cin_credit,
  input  logic          page_cmd_valid,
  input  logic [1:0]    page_cmd_op,
  input  logic [10:0]   page_cmd_flow,
  input  logic          page_cmd_evict,
  input  logic          page_wr_valid,
  input  logic [10:0]   page_wr_index,
  input  logic [255:0]  page_wr_data,
  input  logic          page_rd_valid,
  input  logic [10:0]   page_rd_index,
  output logic          page_rd_data_valid,
  output logic [255:0]  page_rd_data,
  output logic          match_valid,
  output logic [63:0]   match_data,
  input  logic          match_credit,
  input  logic [7:0]    cfg_rule_gen,
  output logic          status_idle,
  output logic          status_rules_valid,
  output logic [1:0]    status_stream
);

  // -------------------------------------------------------------------------
  // Settings and results, read by the test
  // -------------------------------------------------------------------------
  int           consume_gap = 6;
  int           errors;
  int           restores;
  int           starts;
  int           rule_loads;
  logic [255:0] rule_sum;
  logic [7:0]   rule_generation;
  int           sent [logic [63:0]];

  localparam int WINDOW       = PAGE_BEATS - STATE_BEATS;
  localparam int WINDOW_BYTES = 32 * WINDOW;
  localparam int IDLE_DELAY   = 5;

  // -------------------------------------------------------------------------
  // Pin registers
  // -------------------------------------------------------------------------
  logic          cin_valid_q;
  logic [255:0]  cin_data_q;
  logic [5:0]    cin_bytes_q;
  logic          cin_last_q;
  logic          cmd_valid_q;
  logic [1:0]    cmd_op_q;
  logic [10:0]   cmd_flow_q;
  logic          cmd_evict_q;
  logic          wr_valid_q;
  logic [10:0]   wr_index_q;
  logic [255:0]  wr_data_q;
  logic          rd_valid_q;
  logic [10:0]   rd_index_q;
  logic          credit_in_q;

  always_ff @(posedge clk) begin
    cin_valid_q <= rst_n && cin_valid;
    cin_data_q  <= cin_data;
    cin_bytes_q <= cin_bytes;
    cin_last_q  <= cin_last;
    cmd_valid_q <= rst_n && page_cmd_valid;
    cmd_op_q    <= page_cmd_op;
    cmd_flow_q  <= page_cmd_flow;
    cmd_evict_q <= page_cmd_evict;
    wr_valid_q  <= rst_n && page_wr_valid;
    wr_index_q  <= page_wr_index;
    wr_data_q   <= page_wr_data;
    rd_valid_q  <= rst_n && page_rd_valid;
    rd_index_q  <= page_rd_index;
    credit_in_q <= rst_n && match_credit;
  end

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------
  typedef struct {
    logic [255:0] data;
    int           bytes;
    bit           last;
  } beat_t;

  logic [255:0] window [WINDOW];
  logic [255:0] incoming [PAGE_BEATS];
  bit           received [PAGE_BEATS];
  longint       read_cycle [PAGE_BEATS];
  longint       written_cycle [WINDOW];
  longint       command_cycle;
  longint       evict_mark;
  beat_t        staging [$];
  logic [63:0]  reports [$];
  int           credits;
  bit           flow_valid;
  logic [10:0]  flow;
  logic [1:0]   stream;
  longint       offset;
  int           write_pointer;
  int           history;
  bit           rules_valid;
  bit           evict_guard;
  bit           resume_active;
  int           resume_count;
  logic [1:0]   resume_old_stream;
  bit           resume_old_valid;
  logic [10:0]  resume_flow;
  bit           rules_active;
  int           rule_index;
  int           busy_count;
  bit           packet_first;
  logic [7:0]   packet_code;
  bit           packet_ending;
  logic [255:0] read_pipe [2];
  bit           read_pipe_valid [2];
  bit           idle_pipe [IDLE_DELAY];
  longint       cycle;

  // The window bytes that the stream wrote: those below its history
  function automatic logic [255:0] stream_beat(input int index);
    logic [255:0] beat = window[index];
    for (int lane_byte = 0; lane_byte < 32; lane_byte++) begin
      if (32 * index + lane_byte >= history) beat[8*lane_byte +: 8] = 8'd0;
    end
    return beat;
  endfunction

  function automatic logic [255:0] window_sum();
    logic [255:0] sum = '0;
    for (int index = 0; index < WINDOW; index++) begin
      sum = sum + (stream_beat(index) ^ {16{16'(index)}});
    end
    return sum;
  endfunction

  function automatic logic [255:0] state_beat(input int index);
    case (index)
      0:       return {156'd0, 16'(history), 15'(write_pointer), rule_generation, 8'd0, 40'(offset),
                       stream, flow};
      1:       return window_sum();
      default: return {32'hC0DE_0000 | 32'(index), 213'd0, flow};
    endcase
  endfunction

  task automatic fail(input string message);
    $display("ERROR lane %0d: %s at cycle %0d", LANE, message, cycle);
    errors++;
  endtask

  task automatic reset_state();
    staging.delete();
    reports.delete();
    for (int index = 0; index < PAGE_BEATS; index++) begin
      read_cycle[index] = 0;
      received[index]   = 1'b0;
    end
    for (int index = 0; index < WINDOW; index++) written_cycle[index] = 0;
    command_cycle   = cycle;
    credits         = REPORT_CREDITS;
    flow_valid      = 1'b0;
    flow            = '0;
    stream          = STREAM_NONE;
    offset          = 0;
    write_pointer   = 0;
    history         = 0;
    rules_valid     = 1'b0;
    evict_guard     = 1'b0;
    resume_active   = 1'b0;
    rules_active    = 1'b0;
    busy_count      = 0;
    packet_first    = 1'b1;
    rule_generation = '0;
    for (int stage = 0; stage < 2; stage++) read_pipe_valid[stage] = 1'b0;
    for (int stage = 0; stage < IDLE_DELAY; stage++) idle_pipe[stage] = 1'b0;
  endtask

  initial begin
    errors     = 0;
    restores   = 0;
    starts     = 0;
    rule_loads = 0;
    rule_sum   = '0;
    cycle      = 0;
    reset_state();
    // Bytes that no stream wrote, as a lane's window holds after power-up
    for (int index = 0; index < WINDOW; index++) begin
      window[index] = {8{32'hA5000000 | (32'(LANE) << 16) | 32'(index)}};
    end
  end

  // -------------------------------------------------------------------------
  // Behaviour
  // -------------------------------------------------------------------------
  // The model does not inflate: each input byte becomes one window byte, a
  // packet's first byte is reported with the offset at its end, and a packet
  // that starts with byte EE ends the stream. A START keeps the old window
  // bytes, as the lane does, and counts the history from 0.
  always @(posedge clk) begin
    bit           idle_now;
    bit           state_read;
    bit           consume;
    int           slot;
    beat_t        beat;

    cycle++;
    cin_credit <= 1'b0;
    match_valid <= 1'b0;

    if (!rst_n) begin
      reset_state();
      page_rd_data_valid <= 1'b0;
      status_idle        <= 1'b0;
      status_rules_valid <= 1'b0;
      status_stream      <= STREAM_NONE;
    end else begin
      // Page reads come out four cycles after the request at the pins
      page_rd_data_valid <= read_pipe_valid[1];
      page_rd_data       <= read_pipe[1];
      read_pipe_valid[1] = read_pipe_valid[0];
      read_pipe[1]       = read_pipe[0];
      read_pipe_valid[0] = rd_valid_q;
      if (rd_valid_q) begin
        if (rd_index_q >= 11'(PAGE_BEATS)) fail("page read past the page");
        state_read = rd_index_q < 11'(STATE_BEATS);
        if (state_read && ((staging.size() != 0) || (busy_count != 0) || resume_active)) begin
          fail("state beat read while the lane is busy");
        end
        read_pipe[0] = state_read ? state_beat(int'(rd_index_q)) : window[int'(rd_index_q) - STATE_BEATS];
        read_cycle[rd_index_q] = cycle;
      end

      // Same macro pair read and written in one cycle
      if (rd_valid_q && wr_valid_q && (rd_index_q >= 11'(STATE_BEATS))
          && (wr_index_q >= 11'(STATE_BEATS)) && (rd_index_q[1:0] == wr_index_q[1:0])
          && (resume_active || (cmd_valid_q && (cmd_op_q == PAGE_RESUME)))) begin
        fail("page read and window write of one macro pair in one cycle");
      end

      // Commands
      if (cmd_valid_q) begin
        if ((staging.size() != 0) && (cmd_op_q != PAGE_RULES)) fail("command with input staged");
        if (resume_active || rules_active) fail("command during a page transfer");
        case (cmd_op_q)
          PAGE_START: begin
            if (cmd_evict_q) begin
              for (int index = 0; index < STATE_BEATS; index++) begin
                if (read_cycle[index] <= command_cycle) fail("START with eviction before the state was read");
              end
              if (stream != STREAM_OPEN) fail("START with eviction of a closed stream");
            end else if (flow_valid && (cmd_flow_q != flow)) begin
              if (stream == STREAM_OPEN) fail("open stream dropped without eviction");
              if (read_cycle[0] <= command_cycle) fail("closed stream dropped before its length was read");
            end
            flow_valid    = 1'b1;
            flow          = cmd_flow_q;
            stream        = STREAM_OPEN;
            offset        = 0;
            write_pointer = 0;
            history       = 0;
            evict_guard   = cmd_evict_q;
            evict_mark    = read_cycle[0];
            packet_first  = 1'b1;
            command_cycle = cycle;
            starts++;
          end
          PAGE_RESUME: begin
            resume_active     = 1'b1;
            resume_count      = 0;
            resume_old_valid  = flow_valid;
            resume_old_stream = stream;
            resume_flow       = cmd_flow_q;
            flow_valid        = 1'b1;
            for (int index = 0; index < PAGE_BEATS; index++) received[index] = 1'b0;
          end
          PAGE_RULES: begin
            rules_active = 1'b1;
            rule_index   = 0;
          end
          default: fail("unknown page command");
        endcase
      end

      // Page and rule beats
      if (wr_valid_q) begin
        if (resume_active) begin
          slot = int'(wr_index_q);
          if (slot >= PAGE_BEATS) fail("page write past the page");
          else if (received[slot]) fail($sformatf("page beat %0d written twice", slot));
          // The old page's beat must have been read in this operation, which
          // reads beat 0 first
          if (resume_old_valid && (resume_old_stream == STREAM_OPEN)
              && ((read_cycle[0] <= command_cycle) || (read_cycle[slot] < read_cycle[0]))) begin
            fail($sformatf("page beat %0d filled before it was evicted", slot));
          end
          if (resume_old_valid && (resume_old_stream != STREAM_OPEN) && (read_cycle[0] <= command_cycle)) begin
            fail("page filled before the old stream's length was read");
          end
          received[slot] = 1'b1;
          incoming[slot] = wr_data_q;
          resume_count++;
          if (resume_count == PAGE_BEATS) begin
            for (int index = 0; index < WINDOW; index++) window[index] = incoming[STATE_BEATS + index];
            if (incoming[0][10:0] != resume_flow) fail("restored page belongs to another flow");
            flow          = incoming[0][10:0];
            stream        = incoming[0][12:11];
            offset        = longint'(incoming[0][52:13]);
            write_pointer = int'(incoming[0][83:69]);
            history       = int'(incoming[0][99:84]);
            if (window_sum() != incoming[1]) fail("restored window differs from the evicted one");
            for (int index = 0; index < WINDOW; index++) begin
              if (stream_beat(index) != window[index]) begin
                fail($sformatf("restored window beat %0d holds bytes past the history of %0d", index, history));
                break;
              end
            end
            for (int index = 2; index < STATE_BEATS; index++) begin
              if (incoming[index] != state_beat(index)) fail("restored state beat differs");
            end
            flow_valid    = 1'b1;
            evict_guard   = 1'b0;
            resume_active = 1'b0;
            packet_first  = 1'b1;
            command_cycle = cycle;
            for (int index = 0; index < WINDOW; index++) written_cycle[index] = cycle;
            restores++;
          end
        end else if (rules_active) begin
          if (int'(wr_index_q) != rule_index) fail("rule beat out of order");
          if (rule_index == 0) begin
            rules_valid = 1'b0;
            rule_sum    = '0;
          end
          rule_sum = rule_sum + (wr_data_q ^ {16{16'(rule_index)}});
          rule_index++;
          if (rule_index == RULE_BEATS) begin
            rules_valid     = 1'b1;
            rules_active    = 1'b0;
            rule_generation = cfg_rule_gen;
            rule_loads++;
          end
        end else begin
          fail("page write without a command");
        end
      end

      // Input beats and credits
      if (cin_valid_q) begin
        if (!flow_valid) fail("input beat before any page command");
        if (staging.size() == CIN_DEPTH) fail("input staging overflow");
        staging.push_back('{cin_data_q, int'(cin_bytes_q), cin_last_q});
      end
      if (credit_in_q) credits++;

      // One beat every consume_gap cycles
      if (busy_count != 0) busy_count--;
      consume = (staging.size() != 0) && (busy_count == 0) && !resume_active && !rules_active
                && rules_valid && (reports.size() < 8);
      // After a START with eviction, a window beat changes only once this
      // eviction has read it
      if (consume && (stream == STREAM_OPEN) && evict_guard
          && ((read_cycle[STATE_BEATS + write_pointer / 32] <= evict_mark)
              || (read_cycle[STATE_BEATS + ((write_pointer + staging[0].bytes - 1) % WINDOW_BYTES) / 32]
                  <= evict_mark))) begin
        consume = 1'b0;
      end
      if (consume) begin
        beat = staging.pop_front();
        cin_credit <= 1'b1;
        busy_count = consume_gap;
        if (packet_first) begin
          packet_code   = beat.data[7:0];
          packet_ending = beat.data[7:0] == 8'hEE;
        end
        packet_first = beat.last;
        if (stream == STREAM_OPEN) begin
          for (int index = 0; index < beat.bytes; index++) begin
            slot = (write_pointer + index) % WINDOW_BYTES;
            window[slot / 32][8*(slot % 32) +: 8] = beat.data[8*index +: 8];
            written_cycle[slot / 32] = cycle;
          end
          write_pointer = (write_pointer + beat.bytes) % WINDOW_BYTES;
          history       = (history + beat.bytes > WINDOW_BYTES) ? WINDOW_BYTES : history + beat.bytes;
          offset += beat.bytes;
          if (beat.last) begin
            if (packet_ending) begin
              stream = STREAM_ENDED;
              reports.push_back({REPORT_END, flow, 2'b00, 8'd0, 40'(offset)});
            end else begin
              reports.push_back({REPORT_MATCH, flow, 2'b00, packet_code, 40'(offset)});
            end
          end
        end else if (beat.last) begin
          reports.push_back({REPORT_ERROR, flow, 2'b00, ERROR_AFTER_END, 40'(offset)});
        end
      end

      // Reports, one a cycle with a credit
      if ((reports.size() != 0) && (credits != 0)) begin
        match_valid <= 1'b1;
        match_data  <= reports[0];
        sent[reports[0]] = sent.exists(reports[0]) ? sent[reports[0]] + 1 : 1;
        void'(reports.pop_front());
        credits--;
      end
      if (credits > REPORT_CREDITS) fail("report credit overflow");

      // Status, with the lag of a lane's registered status
      idle_now = (staging.size() == 0) && (busy_count == 0) && (reports.size() == 0)
                 && !resume_active && !rules_active && !cmd_valid_q && !wr_valid_q && !cin_valid_q;
      status_idle <= idle_pipe[IDLE_DELAY-1] && idle_now;
      for (int stage = IDLE_DELAY - 1; stage > 0; stage--) idle_pipe[stage] = idle_pipe[stage-1];
      idle_pipe[0] = idle_now;
      status_rules_valid <= rules_valid;
      status_stream      <= stream;
    end
  end

endmodule
