# Grid vias onto the turned buffers' supply bars that no via reaches
# The grid's first pass trims each TopMetal1 strap at its last via, and the buffers' vias come in the
# second pass. Over the northmost buffer, which covers the rows up to the core's edge, the VDD straps
# therefore end at the last TopMetal2 strap, and the bars north of it get no via. This script extends
# those straps over the bars and stacks vias from Metal4 to TopMetal1 where each strap crosses one. The
# router has run signal wires on Metal5 across the bars there, so each stack is fitted into the free
# Metal5 space between them and is smaller than the grid's own.

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {20 * $dbu}]
set grid [expr {2 * [$tech getManufacturingGrid]}]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]

# Via landings of each supply net on Metal4, by height
set landings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach shape [$box getViaBoxes] {
        if {[$shape getTechLayer] ne $metal4} {
          continue
        }
        for {set key [expr {[$shape yMin] / $bucket}]} {$key <= [$shape yMax] / $bucket} {incr key} {
          dict lappend landings [list [$net getName] $key] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}

# Metal4 supply bars of the macros without a via
set bars {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $metal4} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $rect
        set hit 0
        for {set key [expr {[$rect yMin] / $bucket}]} {!$hit && $key <= [$rect yMax] / $bucket} {incr key} {
          if {![dict exists $landings [list [$net getName] $key]]} {
            continue
          }
          foreach landing [dict get $landings [list [$net getName] $key]] {
            lassign $landing lx ly ux uy
            if {$lx < [$rect xMax] && $ux > [$rect xMin] && $ly < [$rect yMax] && $uy > [$rect yMin]} {
              set hit 1
              break
            }
          }
        }
        if {!$hit} {
          lappend bars [list $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
            "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
}
puts "frc macro supplies: [llength $bars] supply bars without a via"
if {[llength $bars] == 0} {
  return
}

# Metal5 and TopMetal1 shapes of every net near the bars
set area_lx [tcl::mathfunc::min {*}[lmap bar $bars {lindex $bar 1}]]
set area_ly [tcl::mathfunc::min {*}[lmap bar $bars {lindex $bar 2}]]
set area_ux [tcl::mathfunc::max {*}[lmap bar $bars {lindex $bar 3}]]
set area_uy [tcl::mathfunc::max {*}[lmap bar $bars {lindex $bar 4}]]
set margin [expr {50 * $dbu}]
set area_lx [expr {$area_lx - $margin}]
set area_ly [expr {$area_ly - $margin}]
set area_ux [expr {$area_ux + $margin}]
set area_uy [expr {$area_uy + $margin}]
set obstacles [dict create $metal5 {} $top_metal1 {}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape xMax] < $area_lx || [$shape xMin] > $area_ux || [$shape yMax] < $area_ly || [$shape yMin] > $area_uy} {
        continue
      }
      # A via counts with its whole outline on each of its metal layers
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[dict exists $obstacles $layer]} {
          dict lappend obstacles $layer [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $area_lx || [$box xMin] > $area_ux || [$box yMax] < $area_ly || [$box yMin] > $area_uy} {
        continue
      }
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {[dict exists $obstacles $layer]} {
          dict lappend obstacles $layer [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}

# Block via of a cut array, made once
proc frc_via_array {bottom cut top size spacing rows columns bottom_enclosure top_enclosure} {
  set block [ord::get_db_block]
  set name [format "frc_%s_%s_%dx%d_%d_%d_%d_%d" [$bottom getName] [$top getName] $rows $columns \
    {*}$bottom_enclosure {*}$top_enclosure]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $bottom
  $params setCutLayer $cut
  $params setTopLayer $top
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure [lindex $top_enclosure 0]
  $params setYTopEnclosure [lindex $top_enclosure 1]
  $via setViaParams $params
  return $via
}

# Cut arrays as the grid draws them: Via4 0.19 um at 0.48 um, TopVia1 0.42 um at 0.84 um
set via4_size [expr {round(0.19 * $dbu)}]
set via4_spacing [expr {round(0.29 * $dbu)}]
set via4_enclosure [expr {round(0.05 * $dbu)}]
set via4_enclosure_end [expr {round(0.005 * $dbu)}]
set top_via1_size [expr {round(0.42 * $dbu)}]
set top_via1_spacing [expr {round(0.42 * $dbu)}]
set top_via1_below [expr {round(0.1 * $dbu)}]
set top_via1_above [expr {round(0.42 * $dbu)}]

set extensions [dict create]
set stacks 0
foreach bar $bars {
  lassign $bar net bar_lx bar_ly bar_ux bar_uy pin
  if {$bar_ux - $bar_lx <= $bar_uy - $bar_ly} {
    error "frc macro supplies: $pin has an upright bar without a via, which only a Metal5 strap can reach"
  }

  # TopMetal1 straps of the net that lie within the bar's length
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1 && [$box getWireShapeType] eq "STRIPE" &&
          [$box xMin] >= $bar_lx && [$box xMax] <= $bar_ux && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] == 0} {
    error "frc macro supplies: no TopMetal1 strap of [$net getName] lies over $pin"
  }

  foreach strap $straps {
    set strap_lx [$strap xMin]
    set strap_ux [$strap xMax]

    # Free Metal5 heights across the strap's width within the bar
    set spans [list [list $bar_ly $bar_uy]]
    foreach obstacle [dict get $obstacles $metal5] {
      lassign $obstacle owner lx ly ux uy
      set width [expr {max(min($ux - $lx, $uy - $ly), $bar_uy - $bar_ly)}]
      set run [expr {max(0, min($ux, $strap_ux) - max($lx, $strap_lx))}]
      set spacing [$metal5 getSpacing $width $run]
      if {$lx >= $strap_ux + $spacing || $ux <= $strap_lx - $spacing} {
        continue
      }
      set blocked_ly [expr {$ly - $spacing}]
      set blocked_uy [expr {$uy + $spacing}]
      set remaining {}
      foreach span $spans {
        lassign $span low high
        if {$blocked_uy <= $low || $blocked_ly >= $high} {
          lappend remaining $span
          continue
        }
        if {$blocked_ly > $low} {
          lappend remaining [list $low $blocked_ly]
        }
        if {$blocked_uy < $high} {
          lappend remaining [list $blocked_uy $high]
        }
      }
      set spans $remaining
    }
    set best {}
    foreach span $spans {
      lassign $span low high
      set low [expr {$grid * int(ceil(double($low) / $grid))}]
      set high [expr {$grid * int(floor(double($high) / $grid))}]
      if {$best eq "" || $high - $low > [lindex $best 1] - [lindex $best 0]} {
        set best [list $low $high]
      }
    }
    lassign $best low high
    set height [expr {$high - $low}]

    # Cut arrays that fit that height and the strap's width
    set width [expr {$strap_ux - $strap_lx}]
    set via4_rows [expr {($height - 2 * $via4_enclosure_end + $via4_spacing) / ($via4_size + $via4_spacing)}]
    set via4_columns [expr {($width - 2 * $via4_enclosure + $via4_spacing) / ($via4_size + $via4_spacing)}]
    set top_via1_rows [expr {($height - 2 * $top_via1_below + $top_via1_spacing) / ($top_via1_size + $top_via1_spacing)}]
    set top_via1_columns [expr {($width - 2 * $top_via1_above + $top_via1_spacing) / ($top_via1_size + $top_via1_spacing)}]
    if {$via4_rows < 1 || $top_via1_rows < 1} {
      error [format "frc macro supplies: Metal5 over %s at x %.2f um leaves %.2f um, too little for a via" \
        $pin [expr {double($strap_lx) / $dbu}] [expr {double($height) / $dbu}]]
    }

    # Enclosures that center both arrays on the free height and the strap
    set via4_x [expr {$via4_columns * $via4_size + ($via4_columns - 1) * $via4_spacing}]
    set via4_y [expr {$via4_rows * $via4_size + ($via4_rows - 1) * $via4_spacing}]
    set top_via1_x [expr {$top_via1_columns * $top_via1_size + ($top_via1_columns - 1) * $top_via1_spacing}]
    set top_via1_y [expr {$top_via1_rows * $top_via1_size + ($top_via1_rows - 1) * $top_via1_spacing}]
    set via4 [frc_via_array $metal4 [$tech findLayer Via4] $metal5 $via4_size $via4_spacing $via4_rows $via4_columns \
      [list [expr {($width - $via4_x) / 2}] $via4_enclosure_end] [list $via4_enclosure $via4_enclosure_end]]
    set top_via1 [frc_via_array $metal5 [$tech findLayer TopVia1] $top_metal1 $top_via1_size $top_via1_spacing \
      $top_via1_rows $top_via1_columns [list $top_via1_below $top_via1_below] \
      [list [expr {($width - $top_via1_x) / 2}] $top_via1_above]]
    set x [expr {($strap_lx + $strap_ux) / 2}]
    set y [expr {($low + $high) / 2}]

    set patch [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $patch $via4 $x $y STRIPE
    odb::dbSBox_create $patch $top_via1 $x $y STRIPE
    incr stacks
    puts [format "frc macro supplies: %s, strap at x %.2f um, via stack at y %.3f um, %d Via4 and %d TopVia1 cuts" \
      $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$via4_rows * $via4_columns}] \
      [expr {$top_via1_rows * $top_via1_columns}]]

    # Strap end needed to enclose the top array
    set reach_ly [expr {$y - $top_via1_y / 2 - $top_via1_above}]
    set reach_uy [expr {$y + $top_via1_y / 2 + $top_via1_above}]
    set key [list $net $strap]
    if {[dict exists $extensions $key]} {
      lassign [dict get $extensions $key] other_ly other_uy
      set reach_ly [expr {min($reach_ly, $other_ly)}]
      set reach_uy [expr {max($reach_uy, $other_uy)}]
    }
    dict set extensions $key [list $reach_ly $reach_uy]
  }
}

# Straps lengthened over the new stacks, on TopMetal1 free of other nets
set top_spacing [$top_metal1 getSpacing]
dict for {key reach} $extensions {
  lassign $key net strap
  lassign $reach reach_ly reach_uy
  set pieces {}
  if {$reach_uy > [$strap yMax]} {
    lappend pieces [list [expr {[$strap yMax] - ([$strap xMax] - [$strap xMin])}] $reach_uy]
  }
  if {$reach_ly < [$strap yMin]} {
    lappend pieces [list $reach_ly [expr {[$strap yMin] + ([$strap xMax] - [$strap xMin])}]]
  }
  foreach piece $pieces {
    lassign $piece low high
    foreach obstacle [dict get $obstacles $top_metal1] {
      lassign $obstacle owner lx ly ux uy
      if {$owner ne [$net getName] && $lx < [$strap xMax] + $top_spacing && $ux > [$strap xMin] - $top_spacing &&
          $ly < $high + $top_spacing && $uy > $low - $top_spacing} {
        error "frc macro supplies: TopMetal1 of $owner is in the way of a [$net getName] strap"
      }
    }
    set patch [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $patch $top_metal1 [$strap xMin] $low [$strap xMax] $high STRIPE
    puts [format "frc macro supplies: %s strap at x %.2f um now reaches %.3f to %.3f um" [$net getName] \
      [expr {double([$strap xMin] + [$strap xMax]) / 2 / $dbu}] \
      [expr {double(min($low, [$strap yMin])) / $dbu}] [expr {double(max($high, [$strap yMax])) / $dbu}]]
  }
}
puts "frc macro supplies: $stacks via stacks added"
