# Power intent of frc
upf_version 2.1

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_DP -elements {u_dp}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_DP -function {power VDD_SW} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_DP -handle PD_DP.primary

# VDD_SW is switched by a load switch outside the block, closed by
# dp_power_en and reported by dp_power_good, so no switch cell is placed.
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DP -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DP -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# Isolation is in the RTL: every output of u_dp passes an AND gate of
# u_clamp (u_clamp.g_bit[I].u_gate.u_cell) in the always-on strip, and
# dp_open, from an always-on flop ANDed with the dp_power_good pin, is low
# while the rail is off. The valid bit's gate takes dp_open and every other
# bit's gate the clamped valid, which is low whenever dp_open is. The strategy describes those gates, and no cell is
# to be inserted for it.
set_isolation ISO_DP -domain PD_DP -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_TOP -isolation_signal dp_open -isolation_sense low \
  -location parent

# Inputs of u_dp come from the strip at the same voltage, so there is no
# input isolation and no level shifter.
