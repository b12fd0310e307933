#!/usr/bin/env tclsh
# Standalone constraints of one mode for hand-off
# tclsh scripts/handoff_sdc.tcl constraints/MODE.sdc ARRIVALS_SLOW ARRIVALS_FAST OUT.sdc
#
# The mode file is run here with every SDC command replaced by one that writes itself out, so that
# the loops, conditions and variables of the constraints are resolved and their comments kept. A port
# delay that counts from the mean clock arrival is written against the plain clock, with the arrival
# at the reference register added: late at the slow corner for -max, early at the fast corner for -min,
# and for outputs the capture side's early and late arrivals.

set generator [file normalize [info script]]
lassign $argv mode_file slow_file fast_file out_file
set mode [file rootname [file tail $mode_file]]

proc read_arrivals {path} {
  set arrivals {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 6} {
      lassign $line clock pin - late - early
      dict set arrivals $clock [dict create pin $pin late $late early $early]
    }
  }
  close $handle
  return $arrivals
}
set slow [read_arrivals $slow_file]
set fast [read_arrivals $fast_file]
foreach clock {clk_core clk_sc} {
  if {![dict exists $slow $clock] || ![dict exists $fast $clock]} {
    error "handoff_sdc: no arrival of $clock in $slow_file or $fast_file"
  }
}

set out [open $out_file w]
set shown {}

# Comment lines at the head of a command's paragraph and right above it, each written once
proc leading_comments {lines first last} {
  set indices {}
  for {set index $first} {$index < $last && [string match "#*" [string trim [lindex $lines $index]]]} {incr index} {
    lappend indices $index
  }
  return $indices
}

proc paragraph_start {lines index} {
  while {$index > 0 && [string trim [lindex $lines [expr {$index - 1}]]] ne ""} {
    incr index -1
  }
  return $index
}

proc comment_of {} {
  global shown out generator
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] ne $generator} {
      break
    }
  }
  if {$level == 0 || ![dict exists $frame line]} {
    return
  }
  set file [dict get $frame file]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set line [expr {[dict get $frame line] - 1}]
  set first [paragraph_start $lines $line]
  set indices [leading_comments $lines $first $line]
  set above $line
  while {$above > $first && [string match "#*" [string trim [lindex $lines [expr {$above - 1}]]]]} {
    incr above -1
  }
  for {set index $above} {$index < $line} {incr index} {
    lappend indices $index
  }

  # A paragraph before it that only sets variables lends its comments too
  if {$first > 1} {
    set before [paragraph_start $lines [expr {$first - 1}]]
    set plain 1
    foreach text [lrange $lines $before [expr {$first - 2}]] {
      set text [string trim $text]
      if {![string match "#*" $text] && ![string match "set *" $text]} {
        set plain 0
      }
    }
    if {$plain} {
      set indices [concat [leading_comments $lines $before [expr {$first - 1}]] $indices]
    }
  }

  set comments {}
  foreach index [lsort -integer -unique $indices] {
    if {![dict exists $shown $file:$index]} {
      dict set shown $file:$index 1
      lappend comments [string trim [lindex $lines $index]]
    }
  }
  if {[llength $comments] > 0} {
    puts $out ""
    puts $out [join $comments "\n"]
  }
}

proc word {value} {
  if {[regexp {^\[.*\]$} $value] || [regexp {^-?[A-Za-z0-9_.]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc emit {command arguments} {
  global out
  comment_of
  set words [list $command]
  foreach value $arguments {
    lappend words [word $value]
  }
  puts $out [join $words " "]
}

# Object queries stay as queries
proc query {command patterns} {
  set text [join $patterns " "]
  if {[llength $patterns] > 1 || ![regexp {^[A-Za-z0-9_.]+$} $text]} {
    set text "{$text}"
  }
  return "\[$command $text\]"
}
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
  proc $command {args} "query $command \[concat {*}\$args\]"
}
foreach query {all_inputs all_outputs all_clocks all_registers} {
  proc $query {args} "return \"\\\[$query\\\]\""
}

foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                 set_driving_cell set_load set_max_delay set_false_path set_multicycle_path set_clock_groups
                 set_disable_timing set_max_transition set_max_fanout set_max_capacitance} {
  proc $command {args} "emit $command \$args"
}

# The mean arrival, by its reference register at the corner that binds each side
proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival $clock]
}

proc port_delay {command sign arguments} {
  global slow fast
  set index [lsearch -exact $arguments -mean_arrival]
  if {$index < 0} {
    emit $command $arguments
    return
  }
  set clock [lindex $arguments [expr {$index + 1}]]
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  set late [expr {[lsearch -exact $arguments -min] < 0}]
  set position [lsearch -regexp $arguments {^-?[0-9.]+$}]
  set value [lindex $arguments $position]
  # Inputs launch on the late side for -max, outputs capture on the early side
  if {$late} {
    set side [expr {$sign > 0 ? "late" : "early"}]
    set arrival [dict get $slow $clock $side]
  } else {
    set side [expr {$sign > 0 ? "early" : "late"}]
    set arrival [dict get $fast $clock $side]
  }
  set value [format %.3f [expr {$value + $sign * $arrival}]]
  emit $command [lreplace $arguments $position $position $value]
}
proc set_input_delay {args} {
  port_delay set_input_delay 1 $args
}
proc set_output_delay {args} {
  port_delay set_output_delay -1 $args
}

# The sign-off tool's own SDC procs give way to those above
rename source tcl_source
proc source {path} {
  if {[string match /opt/signoff/* $path]} {
    return
  }
  uplevel 1 [list tcl_source $path]
}

puts $out "# frc, $mode mode, standalone constraints for the routed block"
puts $out "# Generated by scripts/handoff_sdc.tcl from constraints/$mode.sdc and the clock arrivals of the final layout."
puts $out "# Port delays count from the mean clock arrival at the port registers, resolved to plain figures:"
foreach clock {clk_core clk_sc} {
  foreach corner {slow fast} {
    set arrival [set $corner]
    puts $out [format "#   %-8s %-4s late %.3f early %.3f ns at %s" $clock $corner \
      [dict get $arrival $clock late] [dict get $arrival $clock early] [dict get $arrival $clock pin]]
  }
}
puts $out "# The -max figures are exact at the slow corner and the -min figures at the fast corner."
set ::clock_tree_built 1

tcl_source $mode_file
close $out
