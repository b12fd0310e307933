# Slack by clock on one stage's database
# Setup at the slow corner, hold at both, with the derates and uncertainties of the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FRC_STAGE)
set stage_sdc $stage.sdc
if {[info exists ::env(FRC_STAGE_SDC)]} {
  set stage_sdc $::env(FRC_STAGE_SDC)
}
load_design $stage.odb $stage_sdc

# Once the tree is built, port budgets count from its mean arrival
if {[info exists ::env(FRC_TREE)] && $::env(FRC_TREE)} {
  set ::clock_tree_built 1
  read_sdc $::env(FRC_FLOW_SDC)
}

# Extracted wires once detailed routing is done, as the final report wrote them, else those of the
# global route once there is one
if {[info exists ::env(FRC_EXTRACT)] && $::env(FRC_EXTRACT)} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[info exists ::env(FRC_ROUTED)] && $::env(FRC_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc slack_figures {clock delay corner} {
  set worst [find_timing_paths -path_delay $delay -path_group $clock -scenes $corner -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list none 0.0 0]
  }
  set failing [find_timing_paths -path_delay $delay -path_group $clock -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

set summary [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
puts $summary [format "%-9s %-6s %-5s %9s %11s %9s" clock check corner worst total failing]
foreach clock {clk_core clk_sc} {
  foreach {delay check corners} {max setup {slow} min hold {slow fast}} {
    foreach corner $corners {
      lassign [slack_figures $clock $delay $corner] worst total count
      if {$worst ne "none"} {
        set worst [format %.3f $worst]
      }
      set line [format "%-9s %-6s %-5s %9s %11.3f %9d" $clock $check $corner $worst $total $count]
      puts $line
      puts $summary $line
    }
  }
}
close $summary

# Clock-gate enables, checked against the clock edge at each gate
set gate_pins {}
foreach gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  lappend gate_pins [get_pins [get_full_name $gate]/GATE]
}
set gates [open $::env(REPORTS_DIR)/${stage}_gate_enables.txt w]
puts $gates "clock gates: [llength $gate_pins]"
foreach {delay check corners} {max setup {slow} min hold {slow fast}} {
  foreach corner $corners {
    set paths [find_timing_paths -to $gate_pins -path_delay $delay -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst none
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0.0} {
        incr failing
      }
    }
    if {$worst ne "none"} {
      set worst [format %.3f $worst]
    }
    set line [format "gate enables %-6s %-5s worst %8s failing %d of %d" $check $corner $worst $failing [llength $paths]]
    puts $line
    puts $gates $line
  }
}
close $gates
report_checks -to $gate_pins -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  > $::env(REPORTS_DIR)/${stage}_paths_gate_enables.rpt

# Worst paths of each clock, for the RTL
foreach clock {clk_core clk_sc} {
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $::env(REPORTS_DIR)/${stage}_paths_$clock.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_electrical.rpt
report_design_area
