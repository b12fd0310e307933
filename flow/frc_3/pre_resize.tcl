# Port buffers as in 1.0, in a session that knows the workload's power
set ::frc_power_step resize
source $::env(FRC_ROOT)/flow/frc_3/workload_power.tcl
source $::env(FRC_ROOT)/flow/port_buffers.tcl
