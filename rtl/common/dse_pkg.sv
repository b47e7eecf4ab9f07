// ---------------------------------------------------------------------------
// dse_pkg.sv  Sizes and codes shared by top and lanes
// ---------------------------------------------------------------------------
package dse_pkg;

  // Link sizes
  localparam int CIN_DEPTH         = 4;
  localparam int REPORT_CREDITS    = 4;
  localparam int PAGE_READ_LATENCY = 4;
  localparam int PAGE_BEATS        = 1032;
  localparam int STATE_BEATS       = 8;
  localparam int RULE_BEATS        = 260;
  localparam int LANE_MACROS       = 14;

  // Page commands
  localparam logic [1:0] PAGE_START  = 2'd0;
  localparam logic [1:0] PAGE_RESUME = 2'd1;
  localparam logic [1:0] PAGE_RULES  = 2'd2;

  // Stream status
  localparam logic [1:0] STREAM_NONE   = 2'd0;
  localparam logic [1:0] STREAM_OPEN   = 2'd1;
  localparam logic [1:0] STREAM_ENDED  = 2'd2;
  localparam logic [1:0] STREAM_FAILED = 2'd3;

  // Report kinds
  localparam logic [2:0] REPORT_MATCH = 3'd1;
  localparam logic [2:0] REPORT_END   = 3'd2;
  localparam logic [2:0] REPORT_ERROR = 3'd3;
  localparam logic [2:0] REPORT_LOST  = 3'd4;

  // Error codes
  localparam logic [7:0] ERROR_BLOCK_TYPE = 8'd1;
  localparam logic [7:0] ERROR_STORED_LEN = 8'd2;
  localparam logic [7:0] ERROR_HEADER     = 8'd3;
  localparam logic [7:0] ERROR_SYMBOL     = 8'd4;
  localparam logic [7:0] ERROR_DISTANCE   = 8'd5;
  localparam logic [7:0] ERROR_AFTER_END  = 8'd6;

  // Decoder tokens
  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_MATCH   = 2'd1;
  localparam logic [1:0] TOKEN_END     = 2'd2;
  localparam logic [1:0] TOKEN_ERROR   = 2'd3;

endpackage
