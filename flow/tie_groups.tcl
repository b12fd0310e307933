# Shared tie cells for neighboring SRAM pins
# Tie repair gives every constant SRAM pin a tie cell of its own. The turned output buffers have their
# pins 0.51 um apart on an upright edge, where the horizontal tracks are 0.42 um apart, and the router
# left spacing faults and shorts between the separate tie nets of neighboring pins (run record
# "Detailed route"). Neighboring pins that hold the same constant now share one tie cell, up to the
# kit's fanout limit of 8 and within 8 um of each other along the edge.
set block [ord::get_db_block]
set group_size 8
set group_span [expr {8.0 * [$block getDbUnitsPerMicron]}]

proc frc_tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return $other
    }
  }
  return NULL
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set removed 0
foreach inst $macros {
  # Constant pins by kind of tie, in order along the pin edge of the master
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set driver [frc_tie_driver $iterm]
    if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
      continue
    }
    set kind [[[$driver getInst] getMaster] getName]
    set box [[$iterm getMTerm] getBBox]
    dict lappend pins $kind [list [$box xMin] $iterm $driver]
  }
  dict for {kind entries} $pins {
    set keeper NULL
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry position iterm driver
      if {$keeper ne "NULL" && $count < $group_size && $position - $start <= $group_span} {
        set old_net [$iterm getNet]
        set old_tie [$driver getInst]
        $iterm disconnect
        $iterm connect [$keeper getNet]
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $old_net
        incr count
        incr removed
        continue
      }
      set keeper $driver
      set start $position
      set count 1
    }
  }
}
puts "frc ties: $removed tie cells removed, their SRAM pins share a neighbor's tie cell"
