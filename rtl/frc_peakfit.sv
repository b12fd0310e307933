// Peak fit of one pair. The 16 lag sums are held, a four-level compare tree
// finds the largest (the lower lag wins a tie), and the parabola through the
// peak and its two neighbors gives the fraction q by a restoring division of
// one quotient bit a cycle. The half offset code 32 * P + q is held until it
// is presented exactly 21 cycles after the sums.
module frc_peakfit
  import frc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Lag sums, sums[0] is lag -8, read only in the cycle of sums_valid
  input  logic                          sums_valid,
  input  logic [LAGS-1:0][SUM_W-1:0]    sums,

  // Half offset code in 1/64 sample, registered at t0 + 63
  output logic                          half_valid,
  output logic signed [HALF_W-1:0]      half_code
);

  // Sums arrive at least 32 cycles apart (one full segment each) and are held
  // until the next. The stages from the hold to the division load are clocked
  // together while a segment passes them, so each reloads the same value
  // until it stands, and keeps it until the output.
  localparam int LATENCY = 21;
  localparam int LAG_INDEX_W = 4;
  localparam int NUMERATOR_W = SUM_W + 1;
  localparam int OPERAND_W = SUM_W + 2;
  localparam int REMAINDER_W = SUM_W + 3;
  localparam int QUOTIENT_W = 5;
  localparam logic signed [HALF_W-1:0] CODE_MAX = 224;

  // Stage valid bits, stage_valid[k] is set in the cycle after edge t0 + 43 + k.
  // Hold at t0 + 43, compare tree at t0 + 44 to t0 + 47, neighbors t0 + 48,
  // differences t0 + 49, division load t0 + 50, quotient bits t0 + 51 to
  // t0 + 55, and the code from t0 + 63.
  localparam int STAGE_DIVIDE_LOAD = 6;
  localparam int STAGE_DIVIDE_FIRST = 7;
  localparam int STAGE_DIVIDE_LAST = 11;
  localparam int STAGE_OUTPUT = LATENCY - 2;

  logic [STAGE_OUTPUT:0] stage_valid;

  logic signed [SUM_W-1:0] held_sums [LAGS];
  logic signed [SUM_W-1:0] level_1_value [8];
  logic [LAG_INDEX_W-1:0] level_1_index [8];
  logic signed [SUM_W-1:0] level_2_value [4];
  logic [LAG_INDEX_W-1:0] level_2_index [4];
  logic signed [SUM_W-1:0] level_3_value [2];
  logic [LAG_INDEX_W-1:0] level_3_index [2];
  logic signed [SUM_W-1:0] peak_value;
  logic [LAG_INDEX_W-1:0] peak_index;

  logic signed [SUM_W-1:0] minus_value;
  logic signed [SUM_W-1:0] zero_value;
  logic signed [SUM_W-1:0] plus_value;
  logic at_edge;

  logic signed [NUMERATOR_W-1:0] numerator;
  logic signed [OPERAND_W-1:0] partial;
  logic signed [OPERAND_W-1:0] half_denominator;
  logic [REMAINDER_W-1:0] divisor;
  logic [REMAINDER_W-1:0] remainder;
  logic [REMAINDER_W-1:0] remainder_doubled;
  logic [REMAINDER_W:0] trial;
  logic [QUOTIENT_W-1:0] quotient;
  logic negative;
  logic denominator_zero;

  logic signed [HALF_W-1:0] fraction;
  logic signed [HALF_W-1:0] peak_code;

  // Clock gates
  logic clk_stages;
  logic clk_hold;
  logic clk_fit;
  logic clk_divide;
  logic clk_code;

  frc_clock_gate u_cg_stages (
    .clk         (clk),
    .enable      (sums_valid || (|stage_valid)),
    .test_enable (scan_en),
    .gclk        (clk_stages)
  );

  frc_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (sums_valid),
    .test_enable (scan_en),
    .gclk        (clk_hold)
  );

  frc_clock_gate u_cg_fit (
    .clk         (clk),
    .enable      (|stage_valid[STAGE_DIVIDE_LOAD:0]),
    .test_enable (scan_en),
    .gclk        (clk_fit)
  );

  frc_clock_gate u_cg_divide (
    .clk         (clk),
    .enable      (|stage_valid[STAGE_DIVIDE_LAST:STAGE_DIVIDE_LOAD]),
    .test_enable (scan_en),
    .gclk        (clk_divide)
  );

  frc_clock_gate u_cg_code (
    .clk         (clk),
    .enable      (stage_valid[STAGE_OUTPUT]),
    .test_enable (scan_en),
    .gclk        (clk_code)
  );

  // Stage valid chain
  always_ff @(posedge clk_stages or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGE_OUTPUT-1:0], sums_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= stage_valid[STAGE_OUTPUT];
    end
  end

  // Sum hold, t0 + 43
  always_ff @(posedge clk_hold) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      held_sums[lag] <= sums[lag];
    end
  end

  // Compare tree, one level a stage, the upper entry wins only when strictly larger
  always_ff @(posedge clk_fit) begin
    for (int node = 0; node < 8; node++) begin
      if (held_sums[2 * node + 1] > held_sums[2 * node]) begin
        level_1_value[node] <= held_sums[2 * node + 1];
        level_1_index[node] <= LAG_INDEX_W'(2 * node + 1);
      end else begin
        level_1_value[node] <= held_sums[2 * node];
        level_1_index[node] <= LAG_INDEX_W'(2 * node);
      end
    end
  end

  always_ff @(posedge clk_fit) begin
    for (int node = 0; node < 4; node++) begin
      if (level_1_value[2 * node + 1] > level_1_value[2 * node]) begin
        level_2_value[node] <= level_1_value[2 * node + 1];
        level_2_index[node] <= level_1_index[2 * node + 1];
      end else begin
        level_2_value[node] <= level_1_value[2 * node];
        level_2_index[node] <= level_1_index[2 * node];
      end
    end
  end

  always_ff @(posedge clk_fit) begin
    for (int node = 0; node < 2; node++) begin
      if (level_2_value[2 * node + 1] > level_2_value[2 * node]) begin
        level_3_value[node] <= level_2_value[2 * node + 1];
        level_3_index[node] <= level_2_index[2 * node + 1];
      end else begin
        level_3_value[node] <= level_2_value[2 * node];
        level_3_index[node] <= level_2_index[2 * node];
      end
    end
  end

  always_ff @(posedge clk_fit) begin
    if (level_3_value[1] > level_3_value[0]) begin
      peak_value <= level_3_value[1];
      peak_index <= level_3_index[1];
    end else begin
      peak_value <= level_3_value[0];
      peak_index <= level_3_index[0];
    end
  end

  // Neighbor select
  always_ff @(posedge clk_fit) begin
    minus_value <= held_sums[peak_index - 1'b1];
    zero_value <= peak_value;
    plus_value <= held_sums[peak_index + 1'b1];
    at_edge <= peak_index == '0 || peak_index == '1;
  end

  // Numerator and half denominator
  always_ff @(posedge clk_fit) begin
    numerator <= NUMERATOR_W'(minus_value) - NUMERATOR_W'(plus_value);
    partial <= (OPERAND_W'(zero_value) <<< 1) - OPERAND_W'(minus_value);
  end

  // Division of |num| by den, which is twice the half denominator.
  // Behind a strict peak den is never 0, and the zero guard only keeps the
  // specification's rule.
  assign divisor = REMAINDER_W'(half_denominator) << 1;
  assign denominator_zero = half_denominator == '0;
  assign remainder_doubled = remainder << 1;
  assign trial = {1'b0, remainder_doubled} - {1'b0, divisor};

  always_ff @(posedge clk_fit) begin
    half_denominator <= partial - OPERAND_W'(plus_value);
    negative <= numerator < 0;
  end

  always_ff @(posedge clk_divide) begin
    if (stage_valid[STAGE_DIVIDE_LOAD]) begin
      if (numerator < 0) begin
        remainder <= REMAINDER_W'(-numerator);
      end else begin
        remainder <= REMAINDER_W'(numerator);
      end
      quotient <= '0;
    end else begin
      if (trial[REMAINDER_W]) begin
        remainder <= remainder_doubled;
        quotient <= {quotient[QUOTIENT_W-2:0], 1'b0};
      end else begin
        remainder <= trial[REMAINDER_W-1:0];
        quotient <= {quotient[QUOTIENT_W-2:0], 1'b1};
      end
    end
  end

  // Half offset code
  assign peak_code = HALF_W'($signed({1'b0, peak_index} - 5'd8)) <<< 5;

  always_comb begin
    if (at_edge || denominator_zero) begin
      fraction = '0;
    end else if (negative) begin
      fraction = -HALF_W'(quotient);
    end else begin
      fraction = HALF_W'(quotient);
    end
  end

  always_ff @(posedge clk_code) begin
    half_code <= peak_code + fraction;
  end

  // Latency and spacing
  // One direction only, since the history can span a stopped clock and a reset
  half_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !half_valid || $past(sums_valid, LATENCY));
  sums_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !sums_valid || stage_valid[STAGE_OUTPUT:0] == '0);
  code_range: assert property (@(posedge clk) disable iff (!rst_n)
    !half_valid || half_code <= CODE_MAX);

endmodule
