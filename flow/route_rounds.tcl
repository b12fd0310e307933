# Further detailed routing after the stock calls, while violations remain
# The router stops a call once its count no longer falls. On the full netlist further calls from the
# same wires left the same 3 violations at the turned buffers' pin edge and took 6 to 14 minutes each
# (run record "Detailed route"), so one last call first takes up the wires of the nets named in the
# report, with the global route of those nets done again.
proc frc_route_report {report} {
  set count 0
  set nets {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $channel
  return [list $count [lsort -unique $nets]]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [frc_route_report $report] violations nets
set block [ord::get_db_block]
if {$violations > 0} {
  global_route -start_incremental
  set taken 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  global_route -end_incremental
  puts "frc route: $violations violations left, wires of $taken nets taken up and routed again"
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  lassign [frc_route_report $report] violations nets
}
puts "frc route: $violations violations at the end"
