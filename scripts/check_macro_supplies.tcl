# Supply pin shapes of every macro against the vias of the power grid
# A shape counts as reached when a via of its net lands on it and that via, alone or through the vias
# stacked on it, meets a wire of the grid. The grid lies above the macros, so only upward stacks count.
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {20 * $dbu}]

# Grid shapes by net, metal layer and height: wires, and each via on its lower metal with its upper one
set grid [dict create]
proc frc_add {net layer box entry} {
  global grid bucket
  for {set key [expr {[lindex $box 1] / $bucket}]} {$key <= [lindex $box 3] / $bucket} {incr key} {
    dict lappend grid [list $net $layer $key] [concat $box $entry]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        frc_add $net_name [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wire
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set metals [dict create]
      foreach shape [$box getViaBoxes] {
        dict set metals [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      frc_add $net_name $bottom [dict get $metals $bottom] [list via $top [dict get $metals $top]]
    }
  }
}

# Entries of a kind on a net's layer that overlap a box
proc frc_find {net layer box kind} {
  global grid bucket
  lassign $box lx ly ux uy
  set found {}
  for {set key [expr {$ly / $bucket}]} {$key <= $uy / $bucket} {incr key} {
    if {![dict exists $grid [list $net $layer $key]]} {
      continue
    }
    foreach entry [dict get $grid [list $net $layer $key]] {
      if {[lindex $entry 4] eq $kind && [lindex $entry 0] < $ux && [lindex $entry 2] > $lx &&
          [lindex $entry 1] < $uy && [lindex $entry 3] > $ly && $entry ni $found} {
        lappend found $entry
      }
    }
  }
  return $found
}

# A via on the pin shape whose stack meets a grid wire
proc frc_reached {net layer box} {
  set stack [frc_find $net $layer $box via]
  set seen {}
  while {[llength $stack] > 0} {
    set entry [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign $entry lx ly ux uy kind top top_box
    if {[list $top $top_box] in $seen} {
      continue
    }
    lappend seen [list $top $top_box]
    if {[llength [frc_find $net $top $top_box wire]] > 0} {
      return 1
    }
    lappend stack {*}[frc_find $net $top $top_box via]
  }
  return 0
}

proc frc_um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Each pin shape, placed on the die
set rows {}
set misses {}
set shapes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set count 0
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr count
        if {[frc_reached $net_name $layer $box]} {
          incr reached
        } else {
          lappend misses [format "%s/%s %s %s (%s %s) (%s %s) um" $name [$mterm getName] $net_name $layer \
            {*}[lmap value $box {frc_um $value}]]
        }
      }
    }
    incr shapes $count
    lappend rows [list $name [$mterm getName] $net_name $count $reached]
  }
}

puts [format "%-52s %-10s %-7s %6s %7s" Instance Pin Net Shapes Reached]
foreach row [lsort -dictionary -index 0 $rows] {
  puts [format "%-52s %-10s %-7s %6d %7d" {*}$row]
}
foreach miss $misses {
  puts "not reached: $miss"
}
puts "[llength $rows] supply pins of macros, $shapes shapes, [llength $misses] not reached by the grid"

if {$shapes == 0} {
  puts "frc macro supplies: no supply pin shape of a macro found"
  exit 1
}
if {[llength $misses] > 0} {
  exit 1
}
