// Correlator of one pair. Both lines are compressed to 8-bit log codes and
// shifted through a free-running history, 8 samples of line a and 16 of line b.
// Seven cycles after a sample's compression the 16 terms b(2a - b) of a[n]
// with b[n-8] to b[n+7] are formed, and history positions outside the line of
// a[n] read that line's first or last sample, taken from the history itself,
// so lines of any length can follow each other. Terms add up over each full
// 32-sample segment, and the accumulators are the sums output in the cycle of
// sums_valid. A short last segment accumulates but never reaches index 31, so
// it gives no sums.
module frc_corr
  import frc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_flight,

  // Crossing register, registered at E_n + 1
  input  logic                          x_valid,
  input  logic [INDEX_W-1:0]            x_index,
  input  logic                          x_last,
  input  logic [SAMPLE_W-1:0]           x_line_a,   // line k-1, x_line[K]
  input  logic [SAMPLE_W-1:0]           x_line_b,   // line k, x_line[K+1]

  // Lag sums, sums[0] is lag -8, registered at t0 + 42
  // and valid only in the cycle of sums_valid
  output logic                          sums_valid,
  output logic [LAGS-1:0][SUM_W-1:0]    sums
);

  localparam int HISTORY_A = 8;
  localparam int HISTORY_B = 16;
  localparam int CENTER = 7;
  localparam int DIFFERENCE_W = CODE_W + 2;
  localparam int TERM_W = 17;

  logic [CODE_W-1:0] history_a [HISTORY_A];
  logic [CODE_W-1:0] history_b [HISTORY_B];
  logic [HISTORY_A-1:0] valid_flags;
  logic [HISTORY_A-1:0] start_flags;
  logic [HISTORY_A-1:0] end_flags;
  logic [HISTORY_A-1:0] last_flags;
  logic [HISTORY_B-2:0] first_flags;
  logic [CODE_W-1:0] first_code;
  logic [CODE_W-1:0] last_code;

  logic [CODE_W-1:0] code_a;
  logic [CODE_W-1:0] code_b;
  logic [CENTER-1:0] past_end;
  logic [HISTORY_B-1:CENTER+1] before_start;
  logic signed [CODE_W-1:0] operand_a;
  logic signed [CODE_W-1:0] operand_b [HISTORY_B];
  logic signed [DIFFERENCE_W-1:0] difference [HISTORY_B];

  logic [LAGS-1:0][TERM_W-1:0] terms;
  logic product_valid;
  logic product_start;
  logic product_end;

  // Clock gates
  logic clk_pipeline;
  logic clk_sums;

  frc_clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gclk        (clk_pipeline)
  );

  frc_clock_gate u_cg_sums (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (clk_sums)
  );

  // Compression
  function automatic logic [CODE_W-1:0] compress(input logic [SAMPLE_W-1:0] sample);
    logic [3:0] exponent;
    logic [3:0] mantissa;
    exponent = '0;
    for (int position = 1; position < SAMPLE_W; position++) begin
      if (sample[position]) begin
        exponent = 4'(position);
      end
    end
    mantissa = 4'((sample << (4'd15 - exponent)) >> 11);
    return {exponent, mantissa};
  endfunction

  assign code_a = compress(x_line_a);
  assign code_b = compress(x_line_b);

  // History, position 0 is the compression register
  always_ff @(posedge clk_pipeline) begin
    history_a[0] <= code_a;
    history_b[0] <= code_b;
    for (int position = 1; position < HISTORY_A; position++) begin
      history_a[position] <= history_a[position - 1];
    end
    for (int position = 1; position < HISTORY_B; position++) begin
      history_b[position] <= history_b[position - 1];
    end
  end

  // Sample flags beside the history
  always_ff @(posedge clk_pipeline or negedge rst_n) begin
    if (!rst_n) begin
      valid_flags <= '0;
      start_flags <= '0;
      end_flags <= '0;
      last_flags <= '0;
      first_flags <= '0;
    end else begin
      valid_flags <= {valid_flags[HISTORY_A-2:0], x_valid};
      start_flags <= {start_flags[HISTORY_A-2:0], x_valid && x_index[4:0] == 5'd0};
      end_flags <= {end_flags[HISTORY_A-2:0], x_valid && x_index[4:0] == 5'd31};
      last_flags <= {last_flags[HISTORY_A-2:0], x_valid && x_last};
      first_flags <= {first_flags[HISTORY_B-3:0], x_valid && x_index == '0};
    end
  end

  // Edge replacement
  // A position newer than a[n] reads the last sample when a line ends between
  // it and position 7, and an older one reads the first sample when a line
  // starts between position 7 and it. Both samples are still in the history,
  // at the end and start flags nearest to position 7. A register loaded at
  // the line's edge would be overwritten by the next line when lines are
  // shorter than the history. The masks and both samples are registered one
  // cycle ahead, from the positions one step younger, so that only one mux
  // sits in front of the multipliers.
  logic [CENTER-1:0] past_end_next;
  logic [HISTORY_B-1:CENTER+1] before_start_next;
  logic [CODE_W-1:0] first_code_next;
  logic [CODE_W-1:0] last_code_next;

  always_comb begin
    past_end_next[CENTER - 1] = last_flags[CENTER - 1];
    for (int position = CENTER - 2; position >= 0; position--) begin
      past_end_next[position] = past_end_next[position + 1] | last_flags[position];
    end
    before_start_next[CENTER + 1] = first_flags[CENTER - 1];
    for (int position = CENTER + 2; position < HISTORY_B; position++) begin
      before_start_next[position] = before_start_next[position - 1] | first_flags[position - 2];
    end
    last_code_next = history_b[0];
    for (int position = 1; position < CENTER; position++) begin
      if (last_flags[position]) begin
        last_code_next = history_b[position];
      end
    end
    first_code_next = history_b[HISTORY_B - 2];
    for (int position = HISTORY_B - 3; position >= CENTER - 1; position--) begin
      if (first_flags[position]) begin
        first_code_next = history_b[position];
      end
    end
  end

  always_ff @(posedge clk_pipeline or negedge rst_n) begin
    if (!rst_n) begin
      past_end <= '0;
      before_start <= '0;
    end else begin
      past_end <= past_end_next;
      before_start <= before_start_next;
    end
  end

  always_ff @(posedge clk_pipeline) begin
    first_code <= first_code_next;
    last_code <= last_code_next;
  end

  // Offset binary to two's complement, c - 128
  always_comb begin
    operand_a = {~history_a[CENTER][CODE_W-1], history_a[CENTER][CODE_W-2:0]};
    for (int position = 0; position < HISTORY_B; position++) begin
      operand_b[position] = {~history_b[position][CODE_W-1], history_b[position][CODE_W-2:0]};
    end
    for (int position = 0; position < CENTER; position++) begin
      if (past_end[position]) begin
        operand_b[position] = {~last_code[CODE_W-1], last_code[CODE_W-2:0]};
      end
    end
    for (int position = CENTER + 1; position < HISTORY_B; position++) begin
      if (before_start[position]) begin
        operand_b[position] = {~first_code[CODE_W-1], first_code[CODE_W-2:0]};
      end
    end
  end

  // Terms b(2a - b), one multiplier a lag, lag L reads position 7 - L.
  // A term lies in -48,896 to 16,384, so 17 bits hold it exactly.
  always_comb begin
    for (int position = 0; position < HISTORY_B; position++) begin
      difference[position] = (DIFFERENCE_W'(operand_a) <<< 1) - DIFFERENCE_W'(operand_b[position]);
    end
  end

  always_ff @(posedge clk_pipeline) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      terms[lag] <= TERM_W'(operand_b[HISTORY_B - 1 - lag] * difference[HISTORY_B - 1 - lag]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= valid_flags[CENTER];
      product_start <= start_flags[CENTER];
      product_end <= end_flags[CENTER];
    end
  end

  // Accumulation, clocked only with a product
  always_ff @(posedge clk_sums) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (product_start) begin
        sums[lag] <= SUM_W'(signed'(terms[lag]));
      end else begin
        sums[lag] <= sums[lag] + SUM_W'(signed'(terms[lag]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= product_valid && product_end;
    end
  end

  // Latency from the crossing of a segment's last sample
  // One direction only, since the history can span a stopped clock and a reset
  sums_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !sums_valid || $past(x_valid && x_index[4:0] == 5'd31, 10));

  // Term range of the specification
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_range
    term_range: assert property (@(posedge clk) disable iff (!rst_n)
      !product_valid || ((signed'(terms[lag]) >= -48896) && (signed'(terms[lag]) <= 16384)));
  end

endmodule
