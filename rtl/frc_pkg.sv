package frc_pkg;

  // Sample and code widths
  localparam int SAMPLE_W = 16;
  localparam int CODE_W = 8;
  localparam int INDEX_W = 10;
  localparam int MAX_LINE = 1024;

  // Correlation
  localparam int SEGMENT = 32;
  localparam int LAGS = 16;
  localparam int LAG_MIN = -8;
  localparam int LAG_MAX = 7;
  localparam int SUM_W = 22;

  // Half offset code in 1/64 sample, -256 to +224
  localparam int HALF_W = 9;

  // Coefficient table
  localparam int PHASES = 64;
  localparam int PHASE_W = 6;
  localparam int TAPS = 4;
  localparam int TAP_W = 16;
  localparam int ENTRY_W = TAPS * TAP_W;

  // Window of m-5 .. m+6
  localparam int WINDOW = 12;
  localparam int WINDOW_BEHIND = 5;

  // Delay line read distance in cycles
  localparam int DELAY_DISTANCE = 56;

  // Output buffer
  localparam int BUFFER_DEPTH = 256;
  localparam int BUFFER_ADDR_W = 8;

  // Configuration addresses
  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_GROUPS = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [7:0] ADDR_TAP_PAGE = 8'h01;

  localparam logic [7:0] GROUPS_RESET = 8'd12;

  // Power states as reported
  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_LOADING = 2'd1;
  localparam logic [1:0] STATE_FUNCTIONAL = 2'd2;
  localparam logic [1:0] STATE_CHANGING = 2'd3;

  // Status reasons, bits 11 to 8 of the status word
  localparam int REASON_END = 0;
  localparam int REASON_REQUEST = 1;
  localparam int REASON_POWERED_UP = 2;
  localparam int REASON_POWERED_DOWN = 3;

  // Quiet input cycles that make a transmit boundary
  localparam int BOUNDARY_QUIET = 96;

  // Rail settle time after dp_power_good rises
  localparam int RAIL_SETTLE = 16;

endpackage
