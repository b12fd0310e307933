// Moves the samples of every line from the crossing register to the warp
// windows. The last line of each group is kept in a ping-pong store and read
// back beside the next group's lanes as line 0, or taken from the crossing
// register when the group is so short that the store has not written it yet.
// Every line then passes a delay line, 56 cycles long, whose read data shifts
// through a 12-sample window.
module frc_linebuf
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      in_flight,

  input  logic                                      in_valid,
  input  logic [SAMPLE_W*LANES-1:0]                 in_data,
  input  logic [INDEX_W-1:0]                        in_index,
  input  logic                                      in_last,
  input  logic                                      in_txfirst,
  input  logic [INDEX_W-1:0]                        in_next_index,

  // Crossing stage
  output logic                                      x_valid,
  output logic [INDEX_W-1:0]                        x_index,
  output logic                                      x_last,
  output logic [LANES:0][SAMPLE_W-1:0]              x_line,

  // Windows, position i holds sample m-5+i
  output logic                                      win_valid,
  output logic [INDEX_W-1:0]                        win_index,
  output logic                                      win_last,
  output logic                                      win_txfirst,
  output logic [2:0]                                win_lead,   // positions before the line start, max(0, 5-m)
  output logic [2:0]                                win_trail,  // positions past the line end, max(0, m+6-(N-1))
  output logic [LANES:0][WINDOW-1:0][SAMPLE_W-1:0]  win_line
);

  localparam int FLAG_STAGES = 63;
  localparam int AHEAD = WINDOW - WINDOW_BEHIND - 1;

  // Clock gates
  logic clk_crossing;
  logic clk_pointers;
  logic clk_back;
  logic clk_flags;
  logic clk_index;

  frc_clock_gate u_cg_crossing (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_crossing)
  );

  frc_clock_gate u_cg_pointers (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gclk        (clk_pointers)
  );

  frc_clock_gate u_cg_back (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gclk        (clk_back)
  );

  frc_clock_gate u_cg_flags (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gclk        (clk_flags)
  );

  // Crossing register
  logic                        x_txfirst;
  logic                        x_bank;
  logic [LANES:1][SAMPLE_W-1:0] x_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_last <= 1'b0;
      x_txfirst <= 1'b0;
    end else begin
      x_valid <= in_valid;
      x_last <= in_last;
      x_txfirst <= in_txfirst;
    end
  end

  // Index and samples load only with a data beat, and every user of them
  // also requires x_valid.
  always_ff @(posedge clk_crossing or negedge rst_n) begin
    if (!rst_n) begin
      x_index <= '0;
    end else begin
      x_index <= in_index;
    end
  end

  always_ff @(posedge clk_crossing) begin
    for (int k = 0; k < LANES; k++) begin
      x_lane[k+1] <= in_data[SAMPLE_W*k +: SAMPLE_W];
    end
  end

  // Ping-pong bank of the group in the input register
  logic bank;
  logic bank_next;
  logic read_bank;

  assign bank_next = bank ^ (in_valid & in_last);
  assign read_bank = ~bank_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      x_bank <= 1'b0;
    end else begin
      bank <= bank_next;
      x_bank <= bank;
    end
  end

  // Read select, one stage per read edge
  logic [1:0] select_address;
  logic [1:0] select_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_address <= '0;
      select_data <= '0;
    end else begin
      select_address <= {read_bank, in_next_index[INDEX_W-1]};
      select_data <= select_address;
    end
  end

  // Ping-pong store
  logic [1:0][1:0][SAMPLE_W-1:0] prev_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write_enable;
      logic read_enable;

      // A read of the address being written is skipped. Its sample is then
      // taken from the crossing register two cycles later instead.
      assign write_enable = x_valid & (x_bank == b[0]) & (x_index[INDEX_W-1] == h[0]);
      assign read_enable = (read_bank == b[0]) & (in_next_index[INDEX_W-1] == h[0])
                         & ~(write_enable & (x_index[INDEX_W-2:0] == in_next_index[INDEX_W-2:0]));

      frc_sram_prev u_prev (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (x_index[INDEX_W-2:0]),
        .wr_data (x_lane[LANES]),
        .rd_en   (read_enable),
        .rd_addr (in_next_index[INDEX_W-2:0]),
        .rd_data (prev_data[b][h])
      );
    end
  end

  // Groups of one or two samples
  // The store writes a sample two edges after its capture, but the next group
  // reads it at the capture of the same index, which comes one or two edges
  // after it for groups of one or two samples. The sample is then taken from
  // the last lane of the crossing register, one or two cycles back.
  logic                         back_valid;
  logic [INDEX_W-1:0]           back_index;
  logic                         forward_1;
  logic                         forward_2;
  logic [2:1][SAMPLE_W-1:0]     lane_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      forward_1 <= 1'b0;
      forward_2 <= 1'b0;
    end else begin
      back_valid <= x_valid;
      forward_1 <= in_valid && x_valid && (in_index == x_index);
      forward_2 <= in_valid && back_valid && (in_index == back_index);
    end
  end

  always_ff @(posedge clk_back or negedge rst_n) begin
    if (!rst_n) begin
      back_index <= '0;
    end else begin
      back_index <= x_index;
    end
  end

  always_ff @(posedge clk_back) begin
    lane_back[1] <= x_lane[LANES];
    lane_back[2] <= lane_back[1];
  end

  // Previous line, or line 0 in a transmit's first group
  always_comb begin
    x_line[0] = prev_data[select_data[1]][select_data[0]];
    if (forward_1) begin
      x_line[0] = lane_back[1];
    end else if (forward_2) begin
      x_line[0] = lane_back[2];
    end
    if (x_txfirst) begin
      x_line[0] = x_lane[1];
    end
    for (int k = 1; k <= LANES; k++) begin
      x_line[k] = x_lane[k];
    end
  end

  // Delay line pointers
  // Both pointers stop together once the last beat has left, so the read
  // still trails the write by 56 addresses. While they stand, the memories
  // rewrite one address with idle data, which the next group reads only as
  // a position before its line start.
  logic [7:0] write_address;
  logic [7:0] read_address;

  always_ff @(posedge clk_pointers or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= 8'(-DELAY_DISTANCE);
    end else begin
      write_address <= write_address + 8'd1;
      read_address <= read_address + 8'd1;
    end
  end

  // Delay lines and windows
  for (genvar l = 0; l <= LANES; l++) begin : g_line
    logic [SAMPLE_W-1:0] delayed;
    logic [WINDOW-2:0][SAMPLE_W-1:0] history;
    logic clk_window;

    frc_clock_gate u_cg_window (
      .clk         (clk),
      .enable      (in_flight),
      .test_enable (scan_en),
      .gclk        (clk_window)
    );

    frc_sram_delay u_delay (
      .clk     (clk),
      .wr_en   (1'b1),
      .wr_addr (write_address),
      .wr_data (x_line[l]),
      .rd_en   (1'b1),
      .rd_addr (read_address),
      .rd_data (delayed)
    );

    always_ff @(posedge clk_window) begin
      history[WINDOW-2] <= delayed;
      for (int i = 0; i < WINDOW - 2; i++) begin
        history[i] <= history[i+1];
      end
    end

    assign win_line[l] = {delayed, history};
  end

  // Flags beside the delay lines
  logic [FLAG_STAGES:1] flag_valid;
  logic [FLAG_STAGES:1] flag_last;
  logic [FLAG_STAGES:1] flag_txfirst;
  logic [FLAG_STAGES:1] flag_first;

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[FLAG_STAGES-1:1], x_valid};
    end
  end

  always_ff @(posedge clk_flags) begin
    flag_last <= {flag_last[FLAG_STAGES-1:1], x_last};
    flag_txfirst <= {flag_txfirst[FLAG_STAGES-1:1], x_txfirst};
    flag_first <= {flag_first[FLAG_STAGES-1:1], x_index == '0};
  end

  // Index and line edges of position m
  logic [INDEX_W-1:0] index_next;
  logic [2:0] lead_next;
  logic [2:0] trail_next;

  always_comb begin
    index_next = win_index + 1'b1;
    if (flag_first[FLAG_STAGES]) begin
      index_next = '0;
    end
    lead_next = '0;
    if (index_next < INDEX_W'(WINDOW_BEHIND)) begin
      lead_next = 3'(WINDOW_BEHIND) - index_next[2:0];
    end
    trail_next = '0;
    for (int j = AHEAD; j >= 0; j--) begin
      if (flag_valid[FLAG_STAGES-j] && flag_last[FLAG_STAGES-j]) begin
        trail_next = 3'(AHEAD - j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= flag_valid[FLAG_STAGES];
    end
  end

  frc_clock_gate u_cg_index (
    .clk         (clk),
    .enable      (flag_valid[FLAG_STAGES]),
    .test_enable (scan_en),
    .gclk        (clk_index)
  );

  always_ff @(posedge clk_index or negedge rst_n) begin
    if (!rst_n) begin
      win_index <= '0;
    end else begin
      win_index <= index_next;
    end
  end

  always_ff @(posedge clk_flags) begin
    win_last <= flag_last[FLAG_STAGES];
    win_txfirst <= flag_txfirst[FLAG_STAGES];
    win_lead <= lead_next;
    win_trail <= trail_next;
  end

endmodule
