// ---------------------------------------------------------------------------
// bench_case.sv  Sends a case's packets and checks its reports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module bench_case (
  input  logic          clk,
  output logic          s_axis_tvalid,
  input  logic          s_axis_tready,
  output logic [255:0]  s_axis_tdata,
  output logic [31:0]   s_axis_tkeep,
  output logic          s_axis_tlast,
  output logic [11:0]   s_axis_tuser,
  input  logic          m_axis_tvalid,
  output logic          m_axis_tready,
  input  logic [63:0]   m_axis_tdata,
  input  logic          m_axis_tlast
);

  localparam int MAX_BEATS   = 4096;
  localparam int MAX_REPORTS = 4096;

  logic [31:0]  header      [16];
  logic [300:0] beats       [MAX_BEATS];
  logic [63:0]  report_list [MAX_REPORTS];
  logic [63:0]  expected    [int][$];
  int           beat_count   = 0;
  int           packet_count = 0;
  int           report_count = 0;
  int           next_beat    = 0;
  int           packets_sent = 0;
  int           received     = 0;
  int           errors       = 0;
  bit           stall        = 0;
  bit           loss            = 0;
  int           lost_reports    = 0;
  int           skipped_reports = 0;

  // The case's files: header, rule image (read by the memory), beats, reports
  task automatic load(string directory);
    $readmemh({directory, "/header.hex"}, header);
    beat_count   = header[1];
    packet_count = header[2];
    report_count = header[3];
    if (header[0] !== 32'd1 || header[4] !== 32'd1 || beat_count > MAX_BEATS || report_count > MAX_REPORTS) begin
      $fatal(1, "FAIL bench: case %s is not a single-image case of format 1 that fits the bench", directory);
    end
    $readmemh({directory, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({directory, "/reports.hex"}, report_list, 0, report_count - 1);
    for (int index = 0; index < report_count; index++) begin
      expected[int'(report_list[index][60:50])].push_back(report_list[index]);
    end
  endtask

  function automatic int reports_left();
    int count = 0;
    foreach (expected[flow]) begin
      count += expected[flow].size();
    end
    return count;
  endfunction

  // Sends the case again from its first beat, with all its reports expected
  task automatic replay();
    next_beat = 0;
    for (int index = 0; index < report_count; index++) begin
      expected[int'(report_list[index][60:50])].push_back(report_list[index]);
    end
  endtask

  // Reports still expected, which are then given up
  function automatic int drop_expected();
    int count;
    count = reports_left();
    expected.delete();
    return count;
  endfunction

  // After a loss of the lane supply a lost flow ends with a flow-lost
  // report, or with error 6 for each of its later packets
  function automatic bit lost_report(logic [63:0] word);
    return word[63:61] == 3'd4 || (word[63:61] == 3'd3 && word[47:40] == 8'd6);
  endfunction

  // Place of a report among those still expected for its flow, or -1
  function automatic int expected_index(int flow, logic [63:0] word);
    if (expected.exists(flow)) begin
      for (int index = 0; index < expected[flow].size(); index++) begin
        if ((word & ~(64'h3 << 48)) === expected[flow][index]) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  function automatic void show_missing();
    foreach (expected[flow]) begin
      for (int index = 0; index < expected[flow].size(); index++) begin
        $display("missing report %h of flow %0d", expected[flow][index], flow);
      end
    end
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Packets
  // -------------------------------------------------------------------------
  // Sends the next `count` packets, each beat held until accepted
  task automatic send_packets(int count);
    int sent = 0;
    while (sent < count && next_beat < beat_count) begin
      logic [300:0] word;
      word = beats[next_beat];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= word[255:0];
      s_axis_tkeep  <= word[287:256];
      s_axis_tlast  <= word[288];
      s_axis_tuser  <= word[300:289];
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
      next_beat++;
      if (word[288]) begin
        sent++;
        packets_sent++;
      end
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Reports, each against the next expected one of its flow
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      logic [63:0] word;
      int          flow;
      int          index;
      word = m_axis_tdata;
      received++;
      if ($isunknown(word) || m_axis_tlast !== 1'b1) begin
        errors++;
        $display("ERROR %0t: report %h with tlast %b", $time, word, m_axis_tlast);
      end else begin
        flow  = int'(word[60:50]);
        index = expected_index(flow, word);
        if (index == 0) begin
          void'(expected[flow].pop_front());
        end else if (loss && lost_report(word)) begin
          lost_reports++;
        end else if (loss && index > 0) begin
          // The rest of a lost stream is skipped, and a later stream goes on
          skipped_reports += index;
          expected[flow] = expected[flow][index + 1:$];
        end else if (!expected.exists(flow) || expected[flow].size() == 0) begin
          errors++;
          $display("ERROR %0t: report %h for flow %0d, none expected", $time, word, flow);
        end else begin
          errors++;
          $display("ERROR %0t: report %h for flow %0d, expected %h", $time, word, flow, expected[flow][0]);
          void'(expected[flow].pop_front());
        end
      end
    end
    m_axis_tready <= stall ? ($urandom_range(3) != 0) : 1'b1;
  end

endmodule
