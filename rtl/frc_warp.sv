// Moves line a by half the segment's offset and line b by minus half, with
// one 4-tap filter each, and averages the two. The half offset arrives once a
// full segment and fetches two table entries on consecutive cycles, and a
// short last segment keeps the entries of the segment before it. A line
// shorter than a segment loads the unit entry at offset 0 instead, which gives
// the plain average. Window positions outside the line repeat the edge sample
// in the tap-select stage.
module frc_warp
  import frc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              in_flight,

  // Half offset from peak fit
  input  logic                              half_valid,
  input  logic signed [HALF_W-1:0]          half_code,

  // Start of a line shorter than a segment, at the edge of a half offset
  input  logic                              plain_valid,

  // Windows of lines a and b
  input  logic                              window_valid,
  input  logic [WINDOW-1:0][SAMPLE_W-1:0]   window_a,
  input  logic [WINDOW-1:0][SAMPLE_W-1:0]   window_b,
  input  logic [2:0]                        window_lead,
  input  logic [2:0]                        window_trail,

  // Commit register
  input  logic                              table_write,
  input  logic [PHASE_W-1:0]                table_phase,
  input  logic [ENTRY_W-1:0]                table_entry,
  output logic                              fetch,

  output logic [SAMPLE_W-1:0]               synthesized,
  output logic [SAMPLE_W-1:0]               acquired
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int PARTIAL_W = TAP_W + 8;
  localparam int FILTER_W = PRODUCT_W + 2;
  localparam int TOTAL_W = FILTER_W + 2;
  localparam int LATENCY = 5;
  localparam logic [ENTRY_W-1:0] UNIT_ENTRY = ENTRY_W'(16384) << TAP_W;

  // Clock gates
  logic clk_code;
  logic clk_base;
  logic clk_read;
  logic clk_entry;
  logic clk_pipeline;

  // Fetch of entry a, then entry b
  logic                    fetch_b;
  logic                    fetch_done;
  logic                    plain_b;
  logic                    plain_done;
  logic [HALF_W-1:0]       code_q;
  logic [PHASE_W-1:0]      phase_a;
  logic [PHASE_W-1:0]      table_address;
  logic [ENTRY_W-1:0]      table_data;

  assign phase_a = PHASE_W'(-half_code);
  assign fetch = half_valid | fetch_b;

  always_comb begin
    table_address = table_phase;
    if (half_valid) begin
      table_address = phase_a;
    end else if (fetch_b) begin
      table_address = code_q[PHASE_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_b <= 1'b0;
      fetch_done <= 1'b0;
      plain_b <= 1'b0;
      plain_done <= 1'b0;
    end else begin
      fetch_b <= half_valid;
      fetch_done <= fetch_b;
      plain_b <= plain_valid;
      plain_done <= plain_b;
    end
  end

  frc_clock_gate u_cg_code (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gclk        (clk_code)
  );

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      code_q <= '0;
    end else begin
      code_q <= half_code;
    end
  end

  frc_sram_coef u_table (
    .clk     (clk),
    .wr_en   (table_write),
    .rd_en   (fetch),
    .addr    (table_address),
    .wr_data (table_entry),
    .rd_data (table_data)
  );

  // Entry registers
  logic [ENTRY_W-1:0] entry_a_read;
  logic [ENTRY_W-1:0] entry_a;
  logic [ENTRY_W-1:0] entry_b;

  // Entry a's read register is clocked only in the cycle of its read data,
  // and no mux sits between it and the table's output. Entry b's register
  // keeps its entry for a segment, and through a short segment after it.
  frc_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (fetch_b),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  frc_clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (fetch_done || plain_done),
    .test_enable (scan_en),
    .gclk        (clk_entry)
  );

  always_ff @(posedge clk_read) begin
    entry_a_read <= table_data;
  end

  always_ff @(posedge clk_entry) begin
    if (fetch_done) begin
      entry_b <= table_data;
      entry_a <= entry_a_read;
    end else begin
      entry_b <= UNIT_ENTRY;
      entry_a <= UNIT_ENTRY;
    end
  end

  // Window start of each filter, 4 + ia and 4 + ib
  logic [3:0] base_a;
  logic [3:0] base_b;
  logic signed [HALF_W:0] code_negated;

  assign code_negated = -(HALF_W+1)'(signed'(code_q));

  frc_clock_gate u_cg_base (
    .clk         (clk),
    .enable      (fetch_b || plain_b),
    .test_enable (scan_en),
    .gclk        (clk_base)
  );

  always_ff @(posedge clk_base or negedge rst_n) begin
    if (!rst_n) begin
      base_a <= 4'd4;
      base_b <= 4'd4;
    end else if (fetch_b) begin
      base_a <= 4'(4 + 32'(code_negated >>> PHASE_W));
      base_b <= 4'(4 + 32'(signed'(code_q) >>> PHASE_W));
    end else begin
      base_a <= 4'd4;
      base_b <= 4'd4;
    end
  end

  // Tap select with edge repeat
  logic [3:0] first_position;
  logic [3:0] last_position;
  logic [TAPS-1:0][3:0] index_a;
  logic [TAPS-1:0][3:0] index_b;
  logic [TAPS-1:0][SAMPLE_W-1:0] samples_a;
  logic [TAPS-1:0][SAMPLE_W-1:0] samples_b;

  assign first_position = {1'b0, window_lead};
  assign last_position = 4'(WINDOW - 1) - {1'b0, window_trail};

  function automatic logic [3:0] limit_position(
    input logic [3:0] position,
    input logic [3:0] first,
    input logic [3:0] last
  );
    logic [3:0] result;
    result = position;
    if (result < first) begin
      result = first;
    end
    if (result > last) begin
      result = last;
    end
    return result;
  endfunction

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      index_a[j] = limit_position(base_a + 4'(j), first_position, last_position);
      index_b[j] = limit_position(base_b + 4'(j), first_position, last_position);
    end
  end

  // Pipeline, clocked while a group is in flight
  frc_clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gclk        (clk_pipeline)
  );

  always_ff @(posedge clk_pipeline) begin
    for (int j = 0; j < TAPS; j++) begin
      samples_a[j] <= window_a[index_a[j]];
      samples_b[j] <= window_b[index_b[j]];
    end
  end

  // Multiply, low and high byte of each sample
  logic signed [TAPS-1:0][PARTIAL_W-1:0] low_a;
  logic signed [TAPS-1:0][PARTIAL_W-1:0] high_a;
  logic signed [TAPS-1:0][PARTIAL_W-1:0] low_b;
  logic signed [TAPS-1:0][PARTIAL_W-1:0] high_b;

  function automatic logic signed [PARTIAL_W-1:0] partial(
    input logic [TAP_W-1:0] tap,
    input logic [7:0] sample_byte
  );
    logic signed [PARTIAL_W-1:0] wide_tap;
    logic signed [PARTIAL_W-1:0] wide_byte;
    wide_tap = PARTIAL_W'(signed'(tap));
    wide_byte = PARTIAL_W'(sample_byte);
    return wide_tap * wide_byte;
  endfunction

  always_ff @(posedge clk_pipeline) begin
    for (int j = 0; j < TAPS; j++) begin
      low_a[j] <= partial(entry_a[TAP_W*j +: TAP_W], samples_a[j][7:0]);
      high_a[j] <= partial(entry_a[TAP_W*j +: TAP_W], samples_a[j][15:8]);
      low_b[j] <= partial(entry_b[TAP_W*j +: TAP_W], samples_b[j][7:0]);
      high_b[j] <= partial(entry_b[TAP_W*j +: TAP_W], samples_b[j][15:8]);
    end
  end

  logic signed [TAPS-1:0][PRODUCT_W-1:0] product_a;
  logic signed [TAPS-1:0][PRODUCT_W-1:0] product_b;

  always_ff @(posedge clk_pipeline) begin
    for (int j = 0; j < TAPS; j++) begin
      product_a[j] <= (PRODUCT_W'(signed'(high_a[j])) <<< 8) + PRODUCT_W'(signed'(low_a[j]));
      product_b[j] <= (PRODUCT_W'(signed'(high_b[j])) <<< 8) + PRODUCT_W'(signed'(low_b[j]));
    end
  end

  // Tap sums
  logic signed [FILTER_W-1:0] sum_a;
  logic signed [FILTER_W-1:0] sum_b;

  always_ff @(posedge clk_pipeline) begin
    sum_a <= FILTER_W'(signed'(product_a[0])) + FILTER_W'(signed'(product_a[1]))
           + FILTER_W'(signed'(product_a[2])) + FILTER_W'(signed'(product_a[3]));
    sum_b <= FILTER_W'(signed'(product_b[0])) + FILTER_W'(signed'(product_b[1]))
           + FILTER_W'(signed'(product_b[2])) + FILTER_W'(signed'(product_b[3]));
  end

  // Average, rounding and limit
  logic signed [TOTAL_W-1:0] total;
  logic signed [TOTAL_W-1:0] average;

  assign total = TOTAL_W'(sum_a) + TOTAL_W'(sum_b) + TOTAL_W'(16384);
  assign average = total >>> 15;

  // Output registers are reset, so nothing unknown waits at the clamps when
  // they open after a power-up
  always_ff @(posedge clk_pipeline or negedge rst_n) begin
    if (!rst_n) begin
      synthesized <= '0;
    end else if (average[TOTAL_W-1]) begin
      synthesized <= '0;
    end else if (|average[TOTAL_W-2:SAMPLE_W]) begin
      synthesized <= '1;
    end else begin
      synthesized <= average[SAMPLE_W-1:0];
    end
  end

  // Acquired sample b[m] alongside
  logic [LATENCY-1:1][SAMPLE_W-1:0] acquired_delay;

  always_ff @(posedge clk_pipeline) begin
    acquired_delay[1] <= window_b[WINDOW_BEHIND];
    for (int i = 2; i < LATENCY; i++) begin
      acquired_delay[i] <= acquired_delay[i-1];
    end
  end

  always_ff @(posedge clk_pipeline or negedge rst_n) begin
    if (!rst_n) begin
      acquired <= '0;
    end else begin
      acquired <= acquired_delay[LATENCY-1];
    end
  end

  // Entries and window start change only at a fetch or the start of a line
  // shorter than a segment, so a short last segment keeps the previous ones
  entries_held: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!fetch_done && !plain_done) |-> (entry_a === $past(entry_a)) && (entry_b === $past(entry_b)));
  base_held: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!fetch_b && !plain_b) |-> $stable(base_a) && $stable(base_b));

  // The window has 12 positions, so the equivalence check may treat an index
  // of 12 to 15 as free. Every valid sample holds all eight to 0 to 11.
  warp_index_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    window_valid |-> (index_a[0] < 4'(WINDOW)) && (index_a[1] < 4'(WINDOW))
                  && (index_a[2] < 4'(WINDOW)) && (index_a[3] < 4'(WINDOW))
                  && (index_b[0] < 4'(WINDOW)) && (index_b[1] < 4'(WINDOW))
                  && (index_b[2] < 4'(WINDOW)) && (index_b[3] < 4'(WINDOW)));

endmodule
