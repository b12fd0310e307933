# Rail status bound through the rail flag's asynchronous clear
# The timer by default stops a path at a flop's clear pin, so the bound from dp_power_good ends at the
# rail flag's RESET_B, and the path on through its clear arc, the clamp enable and the clamps into the
# egress input registers is left untimed. This report times it with clear arcs enabled, in func at the
# slow corner on the extracted wires, and fails on negative slack or on no path at all.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set ::frc_mode signoff
read_sdc $::env(FRC_ROOT)/constraints/func.sdc
if {[info exists ::env(FRC_RAIL_BOUND)]} {
  set_max_delay $::env(FRC_RAIL_BOUND) -ignore_clock_latency -from [get_ports dp_power_good]
}
read_spef $::env(RESULTS_DIR)/6_final.spef

set sta_preset_clear_arcs_enabled 1
set ends [get_pins -hierarchical {u_egress.egress_valid*/D u_egress.egress_last*/D u_egress.egress_txfirst*/D u_egress.egress_data*/D}]
set paths [find_timing_paths -from [get_ports dp_power_good] -to $ends -group_path_count 1000 -endpoint_path_count 1]
report_checks -from [get_ports dp_power_good] -to $ends -fields {slew cap}

set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  puts "rail_clear_timing: FAIL, no path from dp_power_good through the rail flag's clear to egress"
  exit 1
}
set report [open $::env(FRC_REPORT) w]
puts $report "rail status bound through the rail flag's clear: [llength $paths] egress endpoints, worst slack [format %.3f $worst] ns (func, slow corner, extracted)"
close $report
if {$worst < 0.0} {
  puts "rail_clear_timing: FAIL, worst slack [format %.3f $worst] ns"
  exit 1
}
puts "rail_clear_timing: PASS, [llength $paths] endpoints, worst slack [format %.3f $worst] ns"
