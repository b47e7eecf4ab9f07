// ---------------------------------------------------------------
// dse_stream_source.sv  Compressed-stream master with valid gaps
// ---------------------------------------------------------------

module dse_stream_source
  import dse_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [255:0] s_axis_tdata,
  output logic [31:0]  s_axis_tkeep,
  output logic         s_axis_tlast,
  output logic [11:0]  s_axis_tuser
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [11:0]  user;
  } beat_t;

  // ===============================================================
  // Settings and counters
  // ===============================================================

  int unsigned gap_percent     = 0;
  bit          hold            = 0;
  bit          present_in_reset = 0;
  longint      accepted_beats  = 0;
  longint      accepted_packets = 0;
  real         last_accept_ns  = 0.0;
  longint      cycle           = 0;
  longint      first_accept_cycle = -1;

  beat_t queue [$];
  bit    fire  = 0;
  bit    in_packet = 0;

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 0;
    s_axis_tuser  = '0;
  end

  // ===============================================================
  // Queue access
  // ===============================================================

  function automatic void push_beat(logic [255:0] data, logic [31:0] keep, logic last, logic [11:0] user);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.user = user;
    queue.push_back(beat);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  // Upstream reset: the packet source restarts with the core
  function automatic void flush();
    queue.delete();
  endfunction

  // ===============================================================
  // Handshake
  // ===============================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    fire <= s_axis_tvalid && s_axis_tready && rst_n;
    if (s_axis_tvalid && s_axis_tready && rst_n) begin
      accepted_beats <= accepted_beats + 1;
      last_accept_ns <= $realtime;
      if (first_accept_cycle < 0) first_accept_cycle <= cycle;
      if (s_axis_tlast) accepted_packets <= accepted_packets + 1;
    end
  end

  // Inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    if (!rst_n && !present_in_reset) begin
      s_axis_tvalid <= 0;
      in_packet = 0;
    end else begin
      if (fire && queue.size() > 0) begin
        in_packet = !queue[0].last;
        void'(queue.pop_front());
      end
      if (!s_axis_tvalid || fire) begin
        if (queue.size() > 0 && !hold && !random_percent(gap_percent)) begin
          s_axis_tvalid <= 1;
          s_axis_tdata  <= queue[0].data;
          s_axis_tkeep  <= queue[0].keep;
          s_axis_tlast  <= queue[0].last;
          s_axis_tuser  <= queue[0].user;
        end else begin
          s_axis_tvalid <= 0;
        end
      end
    end
  end

endmodule
