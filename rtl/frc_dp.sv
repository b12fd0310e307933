// The switched region. Line buffering, one correlator, peak fit and warp per
// neighbor pair, and the commit register that writes the coefficient tables.
// Every data beat leaves exactly 70 cycles after it entered, in order. A line
// shorter than a segment is marked at its first sample, so that every warp
// switches to the plain average where a half offset would have come.
module frc_dp
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [SAMPLE_W*LANES-1:0] in_data,
  input  logic [INDEX_W-1:0]        in_index,
  input  logic                      in_last,
  input  logic                      in_txfirst,
  input  logic [INDEX_W-1:0]        in_next_index,

  input  logic                      coef_valid,
  input  logic [PHASE_W-1:0]        coef_phase,
  input  logic [ENTRY_W-1:0]        coef_data,

  output logic                      out_valid,
  output logic [32*LANES-1:0]       out_data,
  output logic                      out_last,
  output logic                      out_txfirst
);

  localparam int LATENCY = 70;
  localparam int WINDOW_EDGE = 65;
  localparam int OUTPUT_STAGES = LATENCY - WINDOW_EDGE;
  localparam int HALF_DELAY = 31;
  localparam int PLAIN_DELAY = HALF_DELAY + SEGMENT - 1;

  logic                                      x_valid;
  logic [INDEX_W-1:0]                        x_index;
  logic                                      x_last;
  logic [LANES:0][SAMPLE_W-1:0]              x_line;

  logic                                      win_valid;
  logic [INDEX_W-1:0]                        win_index;
  logic                                      win_last;
  logic                                      win_txfirst;
  logic [2:0]                                win_lead;
  logic [2:0]                                win_trail;
  logic [LANES:0][WINDOW-1:0][SAMPLE_W-1:0]  win_line;

  // Groups in flight
  // The count restarts at every data beat and runs one cycle past the beat's
  // exit, so that every valid flag behind the gates is back at 0 before the
  // pipeline clocks stop. The gates also open from the first edge in reset
  // to the first edge after it, because a simulation that starts in reset
  // sees no reset edge and applies the reset only at a clock edge, which the
  // delay line pointers need. A register marks that time, so that the reset,
  // which test_mode takes from its pin, never drives a gate enable itself.
  localparam int FLIGHT_W = $clog2(LATENCY + 1);

  logic [FLIGHT_W-1:0] flight_count;
  logic                running;
  logic                in_flight;
  logic                clk_flags;

  assign in_flight = !running || in_valid || (flight_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  frc_clock_gate u_cg_flags (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gclk        (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
    end else if (in_valid) begin
      flight_count <= FLIGHT_W'(LATENCY);
    end else begin
      flight_count <= flight_count - 1'b1;
    end
  end

  frc_linebuf #(
    .LANES(LANES)
  ) u_linebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_flight     (in_flight),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_index      (in_index),
    .in_last       (in_last),
    .in_txfirst    (in_txfirst),
    .in_next_index (in_next_index),
    .x_valid       (x_valid),
    .x_index       (x_index),
    .x_last        (x_last),
    .x_line        (x_line),
    .win_valid     (win_valid),
    .win_index     (win_index),
    .win_last      (win_last),
    .win_txfirst   (win_txfirst),
    .win_lead      (win_lead),
    .win_trail     (win_trail),
    .win_line      (win_line)
  );

  // Coefficient commit
  logic [LANES-1:0]   fetch;
  logic               table_write;
  logic [PHASE_W-1:0] table_phase;
  logic [ENTRY_W-1:0] table_entry;

  frc_coef_commit u_commit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .coef_valid  (coef_valid),
    .coef_phase  (coef_phase),
    .coef_data   (coef_data),
    .fetch       (|fetch),
    .table_write (table_write),
    .table_phase (table_phase),
    .table_entry (table_entry)
  );

  // Lines shorter than a segment
  // The line's last sample marks its first one, which is still inside the
  // chain, and the mark leaves the chain at the edge of a half offset.
  logic                   short_end;
  logic [PLAIN_DELAY:1]   short_start;
  logic                   plain_valid;

  assign short_end = x_valid && x_last && (x_index < INDEX_W'(SEGMENT - 1));
  assign plain_valid = short_start[PLAIN_DELAY];

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      short_start <= '0;
    end else begin
      short_start[1] <= short_end && (x_index == '0);
      for (int position = 2; position <= PLAIN_DELAY; position++) begin
        short_start[position] <= short_start[position - 1]
                              || (short_end && (x_index == INDEX_W'(position - 1)));
      end
    end
  end

  // Pairs
  logic [LANES-1:0] half_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_pair
    logic                           sums_valid;
    logic [LAGS-1:0][SUM_W-1:0]     sums;
    logic signed [HALF_W-1:0]       half_code;

    frc_corr u_corr (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_flight  (in_flight),
      .x_valid    (x_valid),
      .x_index    (x_index),
      .x_last     (x_last),
      .x_line_a   (x_line[k]),
      .x_line_b   (x_line[k+1]),
      .sums_valid (sums_valid),
      .sums       (sums)
    );

    frc_peakfit u_peakfit (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .sums_valid (sums_valid),
      .sums       (sums),
      .half_valid (half_valid[k]),
      .half_code  (half_code)
    );

    frc_warp u_warp (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_flight    (in_flight),
      .half_valid   (half_valid[k]),
      .half_code    (half_code),
      .plain_valid  (plain_valid),
      .window_valid (win_valid),
      .window_a     (win_line[k]),
      .window_b     (win_line[k+1]),
      .window_lead  (win_lead),
      .window_trail (win_trail),
      .table_write  (table_write),
      .table_phase  (table_phase),
      .table_entry  (table_entry),
      .fetch        (fetch[k]),
      .synthesized  (out_data[32*k +: SAMPLE_W]),
      .acquired     (out_data[32*k+SAMPLE_W +: SAMPLE_W])
    );
  end

  // Flags from the window to the output register
  logic [OUTPUT_STAGES-1:1] stage_valid;
  logic [OUTPUT_STAGES-1:1] stage_last;
  logic [OUTPUT_STAGES-1:1] stage_txfirst;

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_txfirst <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_txfirst <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[OUTPUT_STAGES-2:1], win_valid};
      stage_last <= {stage_last[OUTPUT_STAGES-2:1], win_valid & win_last};
      stage_txfirst <= {stage_txfirst[OUTPUT_STAGES-2:1], win_valid & win_txfirst & (win_index == '0)};
      out_valid <= stage_valid[OUTPUT_STAGES-1];
      out_last <= stage_last[OUTPUT_STAGES-1];
      out_txfirst <= stage_txfirst[OUTPUT_STAGES-1];
    end
  end

  // Every output beat is the input beat of 70 cycles before. The converse is
  // left to the testbench, because the clock of this region stops during its
  // reset and a cycle count across that gap would fail on beats cut by a
  // power-down.
  property output_latency;
    @(posedge clk) disable iff (!rst_n)
      out_valid |-> $past(in_valid, LATENCY)
                 && (out_last == $past(in_last, LATENCY))
                 && (out_txfirst == $past(in_txfirst && (in_index == '0), LATENCY));
  endproperty

  assert property (output_latency);

  // Half offsets only in the cycle before the fetch of entry a
  property half_offset_in_time;
    @(posedge clk) disable iff (!rst_n)
      |half_valid |-> (&half_valid) && $past(x_valid && (x_index[4:0] == 5'd31), HALF_DELAY);
  endproperty

  assert property (half_offset_in_time);

  // Plain average only from the first sample of a line shorter than a segment
  property plain_in_time;
    @(posedge clk) disable iff (!rst_n)
      plain_valid |-> $past(x_valid && (x_index == '0), PLAIN_DELAY) && !(|half_valid);
  endproperty

  assert property (plain_in_time);

  // Fetches only behind a full segment, none for a short one
  property fetch_after_full_segment;
    @(posedge clk) disable iff (!rst_n)
      |fetch |-> $past(x_valid && (x_index[4:0] == 5'd31), HALF_DELAY)
              || $past(x_valid && (x_index[4:0] == 5'd31), HALF_DELAY + 1);
  endproperty

  assert property (fetch_after_full_segment);

endmodule
