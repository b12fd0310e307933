# Layout constraints of release 2.0
source $::env(FRC_ROOT)/constraints/frc.sdc

# Rail status bound past the rail flag
# The flow's timer stops the rail status bound at the rail flag's clear pin, because it leaves clear arcs
# out, so repair never sees the path on from the flag's output through the clamp enable and the clamps
# into egress's input registers. Laid out without this bound, release 2.0 missed the rail status bound
# by 1.65 ns on that path (run record "Release 2.0"). Of the 4.4 ns that the bound leaves past the pin's
# input budget, about 0.9 ns reach the flag's output, so the rest, less 0.5 ns of margin, is given to
# the path from the flag's clock pin to egress.
if {$::frc_mode eq "flow"} {
  set_max_delay 3.0 -ignore_clock_latency -from [get_cells {u_ingress.u_rail_flag.good_q*}] \
    -to [get_cells {u_egress.egress_valid* u_egress.egress_last* u_egress.egress_txfirst* u_egress.egress_data*}]
}
