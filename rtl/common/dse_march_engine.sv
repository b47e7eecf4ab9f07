// ---------------------------------------------------------------------------
// dse_march_engine.sv  March C- over a group of equal macros
// ---------------------------------------------------------------------------
module dse_march_engine #(
  parameter int COUNT      = 1,
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        busy,
  output logic                        done,
  output logic [COUNT-1:0]            fail,
  output logic                        test_select,
  output logic                        test_enable,
  output logic                        test_write,
  output logic [ADDR_WIDTH-1:0]       test_address,
  output logic [DATA_WIDTH-1:0]       test_write_data,
  input  logic [COUNT*DATA_WIDTH-1:0] read_data
);

  // -------------------------------------------------------------------------
  // Elements
  // -------------------------------------------------------------------------
  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0; last compare
  localparam logic [2:0] WRITE_ZERO     = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE    = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO    = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE  = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO  = 3'd4;
  localparam logic [2:0] READ_ZERO      = 3'd5;
  localparam logic [2:0] LAST_COMPARE   = 3'd6;

  localparam logic [ADDR_WIDTH-1:0] TOP_ADDRESS = '1;

  logic                  busy_q;
  logic                  done_q;
  logic [COUNT-1:0]      fail_q;
  logic [2:0]            element_q;
  logic                  write_phase_q;
  logic [ADDR_WIDTH-1:0] address_q;
  logic                  compare_q;
  logic                  expect_q;

  logic                  descending;
  logic                  read_value;
  logic                  write_value;
  logic                  reads;
  logic                  access_read;
  logic                  access_write;
  logic                  step;
  logic                  last_address;
  logic [2:0]            next_element;
  logic [COUNT-1:0]      mismatch;

  // -------------------------------------------------------------------------
  // Element decode
  // -------------------------------------------------------------------------
  assign descending  = (element_q == DOWN_ZERO_ONE) || (element_q == DOWN_ONE_ZERO);
  assign read_value  = (element_q == UP_ONE_ZERO) || (element_q == DOWN_ONE_ZERO);
  assign write_value = (element_q == UP_ZERO_ONE) || (element_q == DOWN_ZERO_ONE);
  assign reads       = (element_q != WRITE_ZERO) && (element_q != LAST_COMPARE);

  assign access_read  = busy_q && reads && !write_phase_q;
  assign access_write = busy_q && (element_q <= DOWN_ONE_ZERO)
                        && (write_phase_q || (element_q == WRITE_ZERO));

  // Read-write elements move on after their write, the others every cycle
  assign step         = busy_q && (element_q != LAST_COMPARE)
                        && (write_phase_q || (element_q == WRITE_ZERO) || (element_q == READ_ZERO));
  assign last_address = descending ? (address_q == '0) : (address_q == TOP_ADDRESS);
  assign next_element = element_q + 3'd1;

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      element_q     <= WRITE_ZERO;
      write_phase_q <= 1'b0;
      address_q     <= '0;
      compare_q     <= 1'b0;
      expect_q      <= 1'b0;
    end else if (start) begin
      busy_q        <= 1'b1;
      done_q        <= 1'b0;
      element_q     <= WRITE_ZERO;
      write_phase_q <= 1'b0;
      address_q     <= '0;
      compare_q     <= 1'b0;
    end else if (busy_q) begin
      compare_q <= access_read;
      expect_q  <= read_value;

      if (element_q == LAST_COMPARE) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end

      if (reads && (element_q != READ_ZERO)) begin
        write_phase_q <= !write_phase_q;
      end

      if (step) begin
        if (last_address) begin
          element_q <= next_element;
          address_q <= ((next_element == DOWN_ZERO_ONE) || (next_element == DOWN_ONE_ZERO))
                       ? TOP_ADDRESS : '0;
        end else if (descending) begin
          address_q <= address_q - 1'b1;
        end else begin
          address_q <= address_q + 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Compare
  // -------------------------------------------------------------------------
  // The background is all zeros or all ones, so one reduction a word suffices
  for (genvar index = 0; index < COUNT; index++) begin : g_compare
    assign mismatch[index] = expect_q ? !(&read_data[index*DATA_WIDTH +: DATA_WIDTH])
                                      : |read_data[index*DATA_WIDTH +: DATA_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (start) begin
      fail_q <= '0;
    end else if (compare_q) begin
      fail_q <= fail_q | mismatch;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign busy            = busy_q;
  assign done            = done_q;
  assign fail            = fail_q;
  assign test_select     = busy_q;
  assign test_enable     = access_read || access_write;
  assign test_write      = access_write;
  assign test_address    = address_q;
  assign test_write_data = {DATA_WIDTH{write_value}};

endmodule
