# Clock arrival at every register clock pin at one corner in func mode, latest first, and the full clock
# path of the earliest and the latest register of each clock
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(FRC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FRC_MODE_SDC)

# Registers only: clock gates and SRAM clock pins are left out
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    continue
  }
  if {[string match "*slgcp*" [get_property $cell ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  lappend rows [list [get_full_name $clocks] [get_property $pin arrival_max_rise] [get_full_name $cell]]
}
if {[llength $rows] == 0} {
  error "clock_sinks: no register clock pin has a clock"
}
set rows [lsort -real -decreasing -index 1 $rows]

proc trace_clock {out cell} {
  set pin [get_pins "$cell/CLK"]
  set register_arrival [get_property $pin arrival_max_rise]
  set stages {}
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set driver_cell [get_cells -of_objects $driver]

    # Behind an inverter the edge that follows the clock's rise is the output's fall
    set rise [get_property $driver arrival_max_rise]
    set fall [get_property $driver arrival_max_fall]
    lappend stages [format "#   %-60s %-16s %.3f %s" [get_full_name $driver_cell] [get_property $driver_cell ref_name] \
      [expr {min($rise, $fall)}] [expr {$rise <= $fall ? "rise" : "fall"}]]
    set clock_inputs {}
    foreach input [get_pins -of_objects $driver_cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend clock_inputs $input
      }
    }
    if {[llength $clock_inputs] != 1} {
      break
    }
    set pin [lindex $clock_inputs 0]
  }
  puts $out "# path to $cell"
  foreach stage [lreverse $stages] {
    puts $out $stage
  }
  puts $out [format "#   %-60s %-16s %.3f rise" $cell register $register_arrival]
}

set out [open $::env(FRC_SINKS) w]
foreach clock {clk_core clk_sc} {
  set arrivals [lsearch -all -inline -exact -index 0 $rows $clock]
  if {[llength $arrivals] == 0} {
    error "clock_sinks: no register of $clock"
  }
  set latest [lindex $arrivals 0]
  set earliest [lindex $arrivals end]
  set sum 0.0
  foreach row $arrivals {
    set sum [expr {$sum + [lindex $row 1]}]
  }
  puts $out [format "# %s registers %d earliest %.3f latest %.3f spread %.3f mean %.3f" $clock [llength $arrivals] \
    [lindex $earliest 1] [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
    [expr {$sum / [llength $arrivals]}]]
  trace_clock $out [lindex $latest 2]
  trace_clock $out [lindex $earliest 2]
}

# Further registers to trace, as CLOCK_SINKS_TRACE names them, without the suffix that synthesis gives a
# register's name
foreach name $::env(FRC_TRACE) {
  set found {}
  foreach row $rows {
    set cell [lindex $row 2]
    if {$cell eq $name || [string first "$name\$" $cell] == 0} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "clock_sinks: [llength $found] registers named $name"
  }
  trace_clock $out [lindex $found 0]
}

foreach row $rows {
  puts $out [format "%s %.4f %s" {*}$row]
}
close $out
