// ---------------------------------------------------------------------------
// bench_memory.sv  AXI4 memory holding the rule image and pages
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module bench_memory #(
  parameter logic [39:0] RULE_BASE = 40'h05_6780_0000
) (
  input  logic          clk,
  input  logic          m_axi_awvalid,
  output logic          m_axi_awready,
  input  logic [39:0]   m_axi_awaddr,
  input  logic [7:0]    m_axi_awlen,
  input  logic          m_axi_wvalid,
  output logic          m_axi_wready,
  input  logic [255:0]  m_axi_wdata,
  input  logic [31:0]   m_axi_wstrb,
  input  logic          m_axi_wlast,
  output logic          m_axi_bvalid,
  input  logic          m_axi_bready,
  output logic [1:0]    m_axi_bresp,
  input  logic          m_axi_arvalid,
  output logic          m_axi_arready,
  input  logic [39:0]   m_axi_araddr,
  input  logic [7:0]    m_axi_arlen,
  output logic          m_axi_rvalid,
  input  logic          m_axi_rready,
  output logic [255:0]  m_axi_rdata,
  output logic [1:0]    m_axi_rresp,
  output logic          m_axi_rlast
);

  localparam int RULE_BEATS = 260;

  // Beats by address / 32; the rule image is read from the case's file
  logic [255:0] rule_image [RULE_BEATS];
  logic [255:0] stored     [longint];
  longint       read_burst_beat   [$];
  int           read_burst_length [$];
  longint       write_burst_beat   [$];
  int           write_burst_length [$];
  int           read_index  = 0;
  int           write_index = 0;
  int           responses_due = 0;
  int           errors = 0;
  longint       rule_beats_read = 0;
  longint       page_beats_read = 0;
  longint       page_beats_written = 0;

  task automatic load_rules(string path);
    $readmemh(path, rule_image, 0, RULE_BEATS - 1);
  endtask

  function automatic logic [255:0] read_beat(longint beat);
    longint rule_beat;
    rule_beat = beat - longint'(RULE_BASE >> 5);
    if (rule_beat >= 0 && rule_beat < RULE_BEATS) begin
      return rule_image[rule_beat];
    end
    return stored.exists(beat) ? stored[beat] : '0;
  endfunction

  initial begin
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    m_axi_arready = 1'b1;
    m_axi_bvalid  = 1'b0;
    m_axi_bresp   = 2'b00;
    m_axi_rvalid  = 1'b0;
    m_axi_rdata   = '0;
    m_axi_rresp   = 2'b00;
    m_axi_rlast   = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Address channels
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      if ($isunknown({m_axi_araddr, m_axi_arlen})) begin
        errors++;
        $display("ERROR %0t: memory: read address %h length %h with unknown bits", $time, m_axi_araddr, m_axi_arlen);
      end else begin
        read_burst_beat.push_back(longint'(m_axi_araddr >> 5));
        read_burst_length.push_back(int'(m_axi_arlen) + 1);
      end
    end
    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      if ($isunknown({m_axi_awaddr, m_axi_awlen})) begin
        errors++;
        $display("ERROR %0t: memory: write address %h length %h with unknown bits", $time, m_axi_awaddr, m_axi_awlen);
      end else begin
        write_burst_beat.push_back(longint'(m_axi_awaddr >> 5));
        write_burst_length.push_back(int'(m_axi_awlen) + 1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data, one beat a cycle in request order
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      longint rule_beat;
      rule_beat = read_burst_beat[0] + read_index - longint'(RULE_BASE >> 5);
      if (rule_beat >= 0 && rule_beat < RULE_BEATS) begin
        rule_beats_read++;
      end else begin
        page_beats_read++;
      end
      read_index++;
      if (m_axi_rlast) begin
        void'(read_burst_beat.pop_front());
        void'(read_burst_length.pop_front());
        read_index = 0;
      end
    end
    if (read_burst_beat.size() > 0) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata  <= read_beat(read_burst_beat[0] + read_index);
      m_axi_rlast  <= (read_index == read_burst_length[0] - 1);
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast  <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Write data and responses
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      responses_due--;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      if (write_burst_beat.size() == 0) begin
        errors++;
        $display("ERROR %0t: memory: write beat before its address", $time);
      end else begin
        longint beat;
        beat = write_burst_beat[0] + write_index;
        if ($isunknown({m_axi_wstrb, m_axi_wlast})) begin
          errors++;
          $display("ERROR %0t: memory: write strobe %h last %b with unknown bits", $time, m_axi_wstrb, m_axi_wlast);
        end
        if (m_axi_wstrb === '1) begin
          stored[beat] = m_axi_wdata;
          page_beats_written++;
        end
        write_index++;
        if (m_axi_wlast !== (write_index == write_burst_length[0])) begin
          errors++;
          $display("ERROR %0t: memory: wlast %b on beat %0d of %0d", $time, m_axi_wlast, write_index,
                   write_burst_length[0]);
        end
        if (write_index == write_burst_length[0]) begin
          void'(write_burst_beat.pop_front());
          void'(write_burst_length.pop_front());
          write_index = 0;
          responses_due++;
        end
      end
    end
    m_axi_bvalid <= (responses_due > 0);
  end

endmodule
