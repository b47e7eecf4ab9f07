// ---------------------------------------------------------------------------
// dse_merger.sv  Round-robin merge of reports onto the report stream
// ---------------------------------------------------------------------------
module dse_merger
  import dse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              records_ready,
  input  logic              seq_lanes_on,

  // Lane report links
  input  logic [3:0]        match_valid,
  input  logic [3:0][63:0]  match_data,
  output logic [3:0]        match_credit,

  // Reports of the dispatcher
  input  logic              report_valid,
  input  logic [63:0]       report_data,
  output logic              report_ready,
  output logic              lane_reports_empty,
  output logic [3:0][2:0]   lane_reports_left,
  output logic [3:0]        lane_report_taken,

  // Report stream
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tlast
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int LANES   = 4;
  localparam int DEPTH   = REPORT_CREDITS;
  localparam int POINTER = $clog2(DEPTH);
  localparam int SOURCES = LANES + 1;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  // Lane queues hold the report without its LANE field
  logic [LANES-1:0][POINTER-1:0]     write_pointer_q;
  logic [LANES-1:0][POINTER-1:0]     read_pointer_q;
  logic [LANES-1:0][POINTER:0]       used_q;
  logic [LANES-1:0][POINTER:0]       uncredited_q;
  logic [LANES-1:0][DEPTH-1:0]       entry_clk;

  logic [SOURCES-1:0]                request;
  logic [SOURCES-1:0]                grant;
  logic [SOURCES-1:0]                priority_q;
  logic [2*SOURCES-1:0]              rotated;
  logic                              load;
  logic [LANES-1:0]                  pop;
  logic [63:0]                       selected;
  logic [LANES-1:0][61:0]            head;

  logic                              tvalid_q;
  logic [63:0]                       tdata_q;
  logic                              next_valid_q;
  logic [63:0]                       next_data_q;
  logic                              pop_out;
  logic                              tdata_load;
  logic                              next_load;
  logic [LANES-1:0]                  credit_q;
  logic                              output_clk;
  logic                              next_clk;

  // -------------------------------------------------------------------------
  // Lane queues
  // -------------------------------------------------------------------------
  // A lane sends only with a credit, so its queue never overflows.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH-1:0][61:0] data;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic [61:0] data_q;

      dse_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (match_valid[lane] && (write_pointer_q[lane] == POINTER'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[lane][entry])
      );

      always_ff @(posedge entry_clk[lane][entry]) begin
        data_q <= {match_data[lane][63:50], match_data[lane][47:0]};
      end

      assign data[entry] = data_q;
    end

    assign head[lane] = data[read_pointer_q[lane]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q[lane] <= '0;
        read_pointer_q[lane]  <= '0;
        used_q[lane]          <= '0;
      end else begin
        write_pointer_q[lane] <= write_pointer_q[lane] + POINTER'(match_valid[lane]);
        read_pointer_q[lane]  <= read_pointer_q[lane] + POINTER'(pop[lane]);
        used_q[lane]          <= used_q[lane] + (POINTER+1)'(match_valid[lane])
                                 - (POINTER+1)'(pop[lane]);
      end
    end

    // Reports queued while the lanes are off get no credit back: the lane is
    // reset before it powers up, and starts with its full credit again.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        uncredited_q[lane] <= '0;
        credit_q[lane]     <= 1'b0;
      end else begin
        credit_q[lane] <= pop[lane] && seq_lanes_on && (uncredited_q[lane] == '0);
        if (!seq_lanes_on) begin
          uncredited_q[lane] <= used_q[lane] - (POINTER+1)'(pop[lane]);
        end else if (pop[lane] && (uncredited_q[lane] != '0)) begin
          uncredited_q[lane] <= uncredited_q[lane] - 1'b1;
        end
      end
    end

    assign request[lane]           = used_q[lane] != '0;
    assign lane_reports_left[lane] = 3'(used_q[lane] - (POINTER+1)'(pop[lane]));
  end

  assign request[LANES] = report_valid;

  // -------------------------------------------------------------------------
  // Round-robin choice
  // -------------------------------------------------------------------------
  assign rotated = {request, request} & ~({{SOURCES{1'b1}}, priority_q} - 1'b1)
                   | {request, {SOURCES{1'b0}}};

  always_comb begin
    grant = '0;
    for (int index = 2 * SOURCES - 1; index >= 0; index--) begin
      if (rotated[index]) begin
        grant = '0;
        grant[index % SOURCES] = 1'b1;
      end
    end
  end

  // The output is a queue of two registers, so a report is taken from a
  // source on registered room alone and TREADY reaches only the registers.
  assign load        = !next_valid_q && records_ready && (request != '0);
  assign pop         = load ? grant[LANES-1:0] : '0;

  always_comb begin
    selected = report_data;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        selected = {head[lane][61:48], 2'(lane), head[lane][47:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= SOURCES'(1);
    end else if (load) begin
      priority_q <= {grant[SOURCES-2:0], grant[SOURCES-1]};
    end
  end

  // -------------------------------------------------------------------------
  // Output queue
  // -------------------------------------------------------------------------
  assign pop_out    = tvalid_q && m_axis_tready;
  assign tdata_load = (!tvalid_q || pop_out) && (next_valid_q || load);
  assign next_load  = load && tvalid_q && !pop_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q     <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (tdata_load) begin
        tvalid_q <= 1'b1;
      end else if (pop_out) begin
        tvalid_q <= 1'b0;
      end
      if (next_load) begin
        next_valid_q <= 1'b1;
      end else if (tdata_load) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  dse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (tdata_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tdata_q <= next_valid_q ? next_data_q : selected;
  end

  dse_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data_q <= selected;
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  // The report valid falls with the reset itself, without a clock edge
  assign m_axis_tvalid      = tvalid_q && rst_n;
  assign m_axis_tdata       = tdata_q;
  assign m_axis_tlast       = 1'b1;
  assign match_credit       = credit_q;
  assign report_ready       = load && grant[LANES];
  assign lane_report_taken  = pop;
  assign lane_reports_empty = used_q == '0;

endmodule
