# Power domain membership of cells added after synthesis

source [file join [file dirname [info script]] names.tcl]

# Cells that repair and the clock tree insert carry no path of the RTL
proc frc_is_inserted {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  return [expr {[string first . [frc_plain_name [$inst getName]]] < 0}]
}

proc frc_has_signals {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc frc_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# 1 when a driver behind the cell's inputs, through inserted cells, is switched
proc frc_driven_from_switched {inst} {
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$cell getId]] || [dict size $seen] > 256} {
      continue
    }
    dict set seen [$cell getId] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        if {[frc_is_inserted $driver]} {
          lappend pending $driver
        } elseif {[frc_switched_name [$driver getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# 1 when every sink behind the net, through inserted cells, is switched
proc frc_feeds_only_switched {net} {
  set pending [list $net]
  set seen [dict create]
  set sinks 0
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[frc_is_inserted $sink]} {
        set next [frc_output_net $sink]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[frc_switched_name [$sink getName]]} {
        incr sinks
      } else {
        return 0
      }
    }
  }
  return [expr {$sinks > 0}]
}

# An inserted cell is switched when a driver behind it is in u_dp or all
# its sinks are. Only the clamps take u_dp's outputs into the strip, and
# they are named. Cells of the always-on domain that sit inside the
# switched region are moved to its west edge, and switched ones in the
# strip to its east edge, so that legalization stays short.
proc frc_assign_domains {} {
  set block [ord::get_db_block]
  set region [$block findRegion u_dp]
  if {$region eq "NULL"} {
    return
  }
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  # The strip's rows stop short of the region, so its cells go to their end
  set strip_ux [$box xMin]
  foreach row [$block getRows] {
    if {[string match *_strip [$row getName]]} {
      set strip_ux [expr {min($strip_ux, [[$row getBBox] xMax])}]
    }
  }
  set joined 0
  set left 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![frc_is_inserted $inst]} {
      continue
    }
    if {![frc_has_signals $inst]} {
      continue
    }
    # Antenna diodes have no output: they stay where repair put them and take the supply there
    set output [frc_output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set switched 0
    if {[frc_driven_from_switched $inst]} {
      set switched 1
    } elseif {$output ne "NULL" && [frc_feeds_only_switched $output]} {
      set switched 1
    }
    set member [expr {[$inst getGroup] ne "NULL"}]
    if {$switched && !$member} {
      $group addInst $inst
      incr joined
    } elseif {!$switched && $member} {
      $group removeInst $inst
      incr left
    }
    if {![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$switched && $x < [$box xMin]} {
      $inst setLocation [$box xMin] $y
      incr moved
    } elseif {!$switched && $x + $width > $strip_ux} {
      $inst setLocation [expr {$strip_ux - $width}] $y
      incr moved
    }
  }
  frc_connect_supplies
  puts "frc domains: $joined cells joined u_dp, $left left it, $moved moved to their own side"
}

# Standard cell supply pins by group, after the global rules
# Fill and decap cells, which have no signals, go by location.
proc frc_connect_supplies {} {
  set block [ord::get_db_block]
  set always_on [$block findNet VDD]
  set switched [$block findNet VDD_SW]
  set region [$block findRegion u_dp]
  if {$always_on eq "NULL" || $switched eq "NULL" || $region eq "NULL"} {
    return
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} {
      continue
    }
    set net $always_on
    if {[$inst getGroup] ne "NULL" || [frc_switched_name [$inst getName]]} {
      set net $switched
    } elseif {(![frc_has_signals $inst] || [frc_output_net $inst] eq "NULL") && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin]} {
        set net $switched
      }
    }
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
}

# After detailed routing cells must not move, so a routed stage sets ::frc_routed first
if {[info exists ::frc_routed] && $::frc_routed} {
  return
}

# Run the assignment ahead of every detailed placement of this stage
if {[info commands frc_stock_detailed_placement] eq ""} {
  rename detailed_placement frc_stock_detailed_placement
  proc detailed_placement {args} {
    frc_assign_domains
    uplevel 1 [list frc_stock_detailed_placement {*}$args]
  }
}
frc_assign_domains
