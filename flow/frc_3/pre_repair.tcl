# New cells join their domain, in a session that knows the workload's power
set ::frc_power_step repair
source $::env(FRC_ROOT)/flow/frc_3/workload_power.tcl
source $::env(FRC_ROOT)/flow/domains.tcl
