# Clock arrival at the reference register of each clock, at one corner in one mode
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(FRC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FRC_MODE_SDC)

set out [open $::env(FRC_ARRIVALS) w]
foreach clock {clk_core clk_sc} {
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    error "handoff_arrivals: no reference register for $clock"
  }
  set pin [get_pins [lindex $reference [expr {$index + 1}]]]
  puts $out [format "%s %s late %.4f early %.4f" $clock [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
