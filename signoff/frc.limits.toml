# Luapula-FRC, flat block in IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 110,000 synthesized cells
cells = 220000

[limits]
# 2% per rail at 1.25 times the sustained full-rate workload's power.
# Static drop is linear in current, so that is 1.6% at the workload's own power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional and bypass clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "bypass"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sc"
modes = ["func", "bypass"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.20]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
modes = ["func", "bypass", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# a 48-line, 1,024-sample transmit on four lanes, about 12,300 cycles
[[goal]]
figure = "bench_transmit_cycles"
max = 12900

# outline of the frozen netlist at 62% starting utilization, 1,636.8 x 3,273.6 um
[[goal]]
figure = "die_area_um2"
max = 5358300
