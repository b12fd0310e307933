# Global placement in a session that knows the workload's power
set ::frc_power_step place
source $::env(FRC_ROOT)/flow/frc_3/workload_power.tcl
