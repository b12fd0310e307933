module frc_clamp #(
  parameter int LANES = 4
) (
  input  logic                  open,
  input  logic                  dp_valid,
  input  logic [32*LANES-1:0]   dp_data,
  input  logic                  dp_last,
  input  logic                  dp_txfirst,
  output logic                  clamped_valid,
  output logic [32*LANES-1:0]   clamped_data,
  output logic                  clamped_last,
  output logic                  clamped_txfirst
);

  localparam int WIDTH = 32 * LANES + 3;

  logic [WIDTH-1:0] from_dp;
  logic [WIDTH-1:0] to_egress;

  // Data bits first, then valid, last and txfirst
  assign from_dp = {dp_txfirst, dp_last, dp_valid, dp_data};

  // The valid bit takes the clamp enable and every other bit the clamped valid, so that a stale or
  // unknown word of the idle region never passes, as after a power-up with no group through it yet
  for (genvar I = 0; I < WIDTH; I++) begin : g_bit
    frc_clamp_gate u_gate (
      .data(from_dp[I]),
      .open((I == 32 * LANES) ? open : clamped_valid),
      .clamped(to_egress[I])
    );
  end

  assign clamped_data = to_egress[32*LANES-1:0];
  assign clamped_valid = to_egress[32*LANES];
  assign clamped_last = to_egress[32*LANES+1];
  assign clamped_txfirst = to_egress[32*LANES+2];

endmodule
