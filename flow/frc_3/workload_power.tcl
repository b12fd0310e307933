# The workload's power test, for the steps of this session that FRC_POWER_STEPS names
if {[info exists ::env(FRC_POWER_HOOK)] && $::env(FRC_POWER_HOOK) ne ""
    && [lsearch -exact $::env(FRC_POWER_STEPS) $::frc_power_step] >= 0} {
  source $::env(FRC_POWER_HOOK)
}
