include = "signoff/frc_2_1.toml"
# Release 2.1's power over the workload's transmit alone, from the first data beat captured at clk_core
# (3,012.0 ns) to the last data beat taken at clk_sc (101,930.4 ns), both read from an RTL run of the
# workload. The bench's transmit_cycles figure (12,365) spans the same beats.

[power]
from_ns = 3012.0
to_ns = 101930.4
