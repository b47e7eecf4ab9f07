// ---------------------------------------------------------------------------
// dse_lane_bist.sv  March C- over the fourteen lane macros
// ---------------------------------------------------------------------------
module dse_lane_bist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           bist_start,
  output logic           bist_done,
  output logic [13:0]    bist_fail,

  // Window macros
  output logic           window_select,
  output logic           window_enable,
  output logic           window_write,
  output logic [7:0]     window_address,
  output logic [127:0]   window_write_data,
  input  logic [1023:0]  window_read_data,

  // Transition macros
  output logic           transition_select,
  output logic           transition_enable,
  output logic           transition_write,
  output logic [7:0]     transition_address,
  output logic [63:0]    transition_write_data,
  input  logic [255:0]   transition_read_data,

  // Code tables, literal/length in the low half
  output logic           table_select,
  output logic           table_enable,
  output logic           table_write,
  output logic [7:0]     table_address,
  output logic [31:0]    table_write_data,
  input  logic [63:0]    table_read_data
);

  logic        start_level_q;
  logic        start;
  logic        engine_rst_n;
  logic        window_done;
  logic        transition_done;
  logic        table_done;
  logic [7:0]  window_fail;
  logic [3:0]  transition_fail;
  logic [1:0]  table_fail;

  // Rising edge starts all three groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level_q <= 1'b0;
    end else begin
      start_level_q <= bist_start;
    end
  end

  assign start = bist_start && !start_level_q;

  // The engines are held in reset while the start level is low, so that a
  // TAP reset, which drops it, stops a run in progress.
  assign engine_rst_n = rst_n && bist_start;

  // Window
  dse_march_engine #(
    .COUNT      (8),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128)
  ) u_window (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .start           (start),
    .busy            (),
    .done            (window_done),
    .fail            (window_fail),
    .test_select     (window_select),
    .test_enable     (window_enable),
    .test_write      (window_write),
    .test_address    (window_address),
    .test_write_data (window_write_data),
    .read_data       (window_read_data)
  );

  // Transitions
  dse_march_engine #(
    .COUNT      (4),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_transition (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .start           (start),
    .busy            (),
    .done            (transition_done),
    .fail            (transition_fail),
    .test_select     (transition_select),
    .test_enable     (transition_enable),
    .test_write      (transition_write),
    .test_address    (transition_address),
    .test_write_data (transition_write_data),
    .read_data       (transition_read_data)
  );

  // Code tables
  dse_march_engine #(
    .COUNT      (2),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_table (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .start           (start),
    .busy            (),
    .done            (table_done),
    .fail            (table_fail),
    .test_select     (table_select),
    .test_enable     (table_enable),
    .test_write      (table_write),
    .test_address    (table_address),
    .test_write_data (table_write_data),
    .read_data       (table_read_data)
  );

  assign bist_done = window_done && transition_done && table_done;
  assign bist_fail = {table_fail, transition_fail, window_fail};

endmodule
