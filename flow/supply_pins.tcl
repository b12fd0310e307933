# Supply feed points as TopMetal2 block pins, after the grid is built
# VDD: two taps on the north edge and two on the south edge over the strip.
# VDD_SW: four pads on the east edge. VSS: beside all eight.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_box [lindex [[$block findRegion u_dp] getBoundaries] 0]

# TopMetal2 straps of a net that cross an x position
proc frc_feed_straps {net_name x} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] <= $x && [$box xMax] >= $x} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

# Strap closest to a height
proc frc_nearest_strap {straps y} {
  set best {}
  foreach strap $straps {
    set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $strap
      set best_distance $distance
    }
  }
  return $best
}

proc frc_feed_pin {net_name strap x_center} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  set half [expr {10 * $dbu}]
  lassign $strap ly uy strap_lx strap_ux
  set lx [expr {max($x_center - $half, $strap_lx)}]
  set ux [expr {min($x_center + $half, $strap_ux)}]
  odb::dbBox_create $pin [[$block getTech] findLayer TopMetal2] $lx $ly $ux $uy
  $pin setPlacementStatus FIRM
}

# VSS bridges across the domain boundary on TopMetal2, where a strip
# strap and a switched strap of VSS lie at the same height
set vss [$block findNet VSS]
# The switched straps start at the region's first TopMetal1 strap, not at
# its edge, so they are found near the die's east edge, where all of them run.
set strip_straps [frc_feed_straps VSS [expr {[$core xMin] + 40 * $dbu}]]
set switched_straps [frc_feed_straps VSS [expr {[[$block getDieArea] xMax] - 10 * $dbu}]]
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach strap $strip_straps {
  foreach other $switched_straps {
    if {[lindex $strap 0] == [lindex $other 0] && [lindex $strap 1] == [lindex $other 1]} {
      odb::dbSBox_create $bridge [[$block getTech] findLayer TopMetal2] \
        [lindex $strap 3] [lindex $strap 0] [lindex $other 2] [lindex $strap 1] STRIPE
      incr bridges
    }
  }
}
puts "frc supply pins: $bridges VSS bridges between the strip and the switched region"
if {$bridges == 0} {
  error "frc supply pins: no VSS bridge joins the strip's grid to the switched region's"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VDD_SW VSS}} {
    odb::dbBTerm_destroy $bterm
  }
}

# North and south taps over the strip, at a quarter and three quarters of its width
set strip_lx [$core xMin]
set strip_ux [$region_box xMin]
foreach fraction {0.25 0.75} {
  set x [expr {round($strip_lx + $fraction * ($strip_ux - $strip_lx))}]
  foreach net_name {VDD VSS} {
    set straps [frc_feed_straps $net_name $x]
    frc_feed_pin $net_name [lindex $straps 0] $x
    frc_feed_pin $net_name [lindex $straps end] $x
  }
}

# East pads at one, three, five and seven eighths of the height
set x [expr {[[$block getDieArea] xMax] - 10 * $dbu}]
foreach fraction {0.125 0.375 0.625 0.875} {
  set y [expr {[$core yMin] + $fraction * ([$core yMax] - [$core yMin])}]
  foreach net_name {VDD_SW VSS} {
    set straps [frc_feed_straps $net_name $x]
    frc_feed_pin $net_name [frc_nearest_strap $straps $y] $x
  }
}

foreach net_name {VDD VDD_SW VSS} {
  puts "frc supply pins: $net_name has [llength [[$block findBTerm $net_name] getBPins]] feed points on TopMetal2"
}
