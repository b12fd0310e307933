# The workload's power test, for the steps of this session
if {[info exists ::env(FRC_POWER_HOOK)] && $::env(FRC_POWER_HOOK) ne ""} {
  source $::env(FRC_POWER_HOOK)
}
