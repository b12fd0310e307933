# Repair on the built tree, as in 1.0, in a session that knows the workload's power
source $::env(FRC_ROOT)/flow/frc_3/workload_power.tcl
source $::env(FRC_ROOT)/flow/post_cts.tcl
