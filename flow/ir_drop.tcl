# Static IR drop of each rail from its own feed points, at 1.25 times the workload's power
# Instance powers are those of sign-off's workload run (FRC_POWER, its power/instances.tsv). Static drop
# is linear in the currents, so the figures scale with the factor. The target is 2% of the 1.2 V supply
# of sign-off's power corner on each rail. Each rail's feed points and pin voltages are left in
# FRC_IR_MAPS as NET.sources and NET.csv, for its map.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set scale 1.25
set supply 1.2
set limit_pct 2.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Workload power of each instance, by name without escapes
set power [dict create]
set channel [open $::env(FRC_POWER) r]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  error "frc ir: unexpected columns in $::env(FRC_POWER): $header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $channel

set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    incr missing
    continue
  }
  set watts [expr {$scale * max(0.0, [dict get $power $name])}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
  set total [expr {$total + $watts}]
}
if {$missing > 0} {
  error "frc ir: $missing instances have no power in $::env(FRC_POWER)"
}

set lines {}
lappend lines [format "Power at %.2f times the workload: %.1f mW, supply %.2f V, target %.1f%% (%.1f mV)" \
  $scale [expr {1000.0 * $total}] $supply $limit_pct [expr {10.0 * $limit_pct * $supply}]]
set failed 0
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts

  # Feed points: the net's own TopMetal2 pins, the taps and pads of the plan
  set sources [file join $::env(FRC_IR_MAPS) $net_name.sources]
  set file [open $sources w]
  set count 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
      incr count
    }
  }
  close $file

  set voltages [file join $::env(FRC_IR_MAPS) $net_name.csv]
  analyze_power_grid -net $net_name -corner slow -vsrc $sources -voltage_file $voltages

  # Worst pin voltage against the supply, where it is, and the power of the instances on the rail
  set worst 0.0
  set worst_at {}
  set on_rail [dict create]
  set file [open $voltages r]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $value]} {
      error "frc ir: unparsed line in $voltages: $line"
    }
    dict set on_rail [string map {\\ {}} [lindex $fields 0]] 1
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list [lindex $fields 0] [string trim [lindex $fields 3]] [string trim [lindex $fields 4]]]
    }
  }
  close $file
  set rail_power 0.0
  foreach name [dict keys $on_rail] {
    if {[dict exists $power $name]} {
      set rail_power [expr {$rail_power + $scale * max(0.0, [dict get $power $name])}]
    }
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "meets" : "misses"}]
  if {$percent > $limit_pct} {
    set failed 1
  }
  lassign $worst_at worst_inst worst_x worst_y
  lappend lines [format "%-7s %d feed points, %.1f mW on the rail, worst drop %.2f mV, %.2f%% of the supply, at (%.0f, %.0f) um on %s, %s the target" \
    $net_name $count [expr {1000.0 * $rail_power}] [expr {1000.0 * $worst}] $percent $worst_x $worst_y $worst_inst $verdict]
}

set report [open $::env(FRC_IR_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$failed} {
  error "frc ir: a rail misses the 2% target"
}
