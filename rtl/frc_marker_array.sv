module frc_marker_array
  import frc_pkg::*;
#(
  parameter int WIDTH = 3
) (
  input  logic                     scan_en,
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [BUFFER_ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [BUFFER_ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  logic [BUFFER_DEPTH-1:0][WIDTH-1:0] entry_q;

  // One gate per word
  for (genvar W = 0; W < BUFFER_DEPTH; W++) begin : g_word
    logic word_enable;
    logic clk_word;

    assign word_enable = wr_en && (wr_addr == BUFFER_ADDR_W'(W));

    frc_clock_gate u_cg_word (
      .clk(wr_clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gclk(clk_word)
    );

    always_ff @(posedge clk_word) begin
      entry_q[W] <= wr_data;
    end
  end

  // Read only behind the synchronized write pointer, like the buffers
  logic clk_read;

  frc_clock_gate u_cg_read (
    .clk(rd_clk),
    .enable(rd_en),
    .test_enable(scan_en),
    .gclk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    rd_data <= entry_q[rd_addr];
  end

endmodule
