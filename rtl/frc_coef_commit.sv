// Holds one coefficient entry from its tap 3 beat until every table has
// taken it. The write goes out in the first cycle in which no table fetches,
// and since all pairs fetch in the same two cycles it waits at most two.
module frc_coef_commit
  import frc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                coef_valid,
  input  logic [PHASE_W-1:0]  coef_phase,
  input  logic [ENTRY_W-1:0]  coef_data,

  input  logic                fetch,
  output logic                table_write,
  output logic [PHASE_W-1:0]  table_phase,
  output logic [ENTRY_W-1:0]  table_entry
);

  logic pending;

  assign table_write = pending & ~fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (coef_valid) begin
      pending <= 1'b1;
    end else if (table_write) begin
      pending <= 1'b0;
    end
  end

  logic clk_staging;

  frc_clock_gate u_cg_staging (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (scan_en),
    .gclk        (clk_staging)
  );

  always_ff @(posedge clk_staging) begin
    table_phase <= coef_phase;
    table_entry <= coef_data;
  end

  // Commit waits at most two cycles
  property commit_within_two;
    @(posedge clk) disable iff (!rst_n)
      pending && $past(pending && !table_write) && $past(pending && !table_write, 2) |-> table_write;
  endproperty

  assert property (commit_within_two);

  // No entry is overwritten before it is written
  property commit_not_overwritten;
    @(posedge clk) disable iff (!rst_n)
      coef_valid |-> !pending || table_write;
  endproperty

  assert property (commit_not_overwritten);

endmodule
