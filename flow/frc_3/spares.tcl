# Spare cells, then the scan chains, after the first global placement

source [file join [file dirname [info script]] .. names.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group [lindex [[$block findRegion u_dp] getGroups] 0]

# Clock nets: the ports, and the datapath's gated clock
set clock_nets [dict create]
foreach port {clk_core clk_sc} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set dp_gate [$block findInst u_cg_dp.u_cell]
if {$dp_gate eq "NULL"} {
  utl::error FLW 920 "Spares: no clock gate u_cg_dp.u_cell for the datapath's clock"
}
dict set clock_nets dp_clk [[$dp_gate findITerm GCLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Centers of a site's clusters: its anchor cells cut along their long side into equal slices
proc frc_cluster_centers {prefixes clusters} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [frc_plain_name [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] < $clusters} {
    utl::error FLW 921 "Spares: only [llength $points] cells start with $prefixes"
  }
  set x_values [lsort -integer [lmap point $points {lindex $point 0}]]
  set y_values [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis 1
  if {[lindex $x_values end] - [lindex $x_values 0] > [lindex $y_values end] - [lindex $y_values 0]} {
    set axis 0
  }
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set centers {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set slice [lrange $points [expr {($cluster * $count) / $clusters}] [expr {(($cluster + 1) * $count) / $clusters - 1}]]
    set x 0
    set y 0
    foreach point $slice {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    lappend centers [list [expr {$x / [llength $slice]}] [expr {$y / [llength $slice]}]]
  }
  return $centers
}

# Cells
set sites [dict create]
foreach site $::frc_spare_sites {
  dict set sites [lindex $site 0] $site
}
set centers [dict create]
set created [dict create gate 0 flop 0 tie_low 0 tie_high 0]
set cluster_cells [dict create]
foreach cell [frc_spare_cells] {
  lassign $cell name master_name domain site cluster role
  lassign [dict get $sites $site] - - anchors clock clusters
  if {![dict exists $centers $site]} {
    dict set centers $site [frc_cluster_centers $anchors $clusters]
  }
  lassign [lindex [dict get $centers $site] $cluster] x y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$domain eq "switched"} {
    $group addInst $inst
  }
  [$inst findITerm VSS] connect [$block findNet VSS]
  [$inst findITerm VDD] connect [$block findNet [expr {$domain eq "switched" ? "VDD_SW" : "VDD"}]]
  dict lappend cluster_cells "$site $cluster" [list $inst $role $clock]
  dict incr created $role
}

# Ties: gate inputs and flop data pins low, flop resets high, each tie cell up to its fanout
proc frc_tie_pins {ties pins} {
  set block [ord::get_db_block]
  set fanout $::frc_spare_tie_fanout
  set index 0
  foreach pin $pins {
    set tie [lindex $ties [expr {$index / $fanout}]]
    if {$tie eq ""} {
      utl::error FLW 922 "Spares: too few tie cells for [llength $pins] pins"
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[frc_plain_name [$tie getName]]_net"]
      $output connect $net
    }
    $pin connect [$output getNet]
    incr index
  }
}

dict for {key members} $cluster_cells {
  set low_pins {}
  set high_pins {}
  set low_ties {}
  set high_ties {}
  foreach member $members {
    lassign $member inst role clock
    switch $role {
      gate {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend low_pins $iterm
          }
        }
      }
      flop {
        lappend low_pins [$inst findITerm D]
        lappend high_pins [$inst findITerm RESET_B]
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SCE] connect $scan_enable
        set loop [odb::dbNet_create $block "[frc_plain_name [$inst getName]]_q"]
        [$inst findITerm Q] connect $loop
        [$inst findITerm SCD] connect $loop
      }
      tie_low {
        lappend low_ties $inst
      }
      tie_high {
        lappend high_ties $inst
      }
    }
  }
  frc_tie_pins $low_ties $low_pins
  frc_tie_pins $high_ties $high_pins
}
# Spare gates, tie cells and tie nets are dont-touch, so that repair neither removes nor sizes them. Spare
# flops stay free, because a dont-touch flop stops the clock tree builder.
dict for {key members} $cluster_cells {
  foreach member $members {
    lassign $member inst role
    if {$role eq "flop"} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "Spares: [dict get $created gate] gates, [dict get $created flop] flops,\
  [dict get $created tie_low] tie-low and [dict get $created tie_high] tie-high cells at [dict size $sites] sites"

# Clamp enable on the valid bit's B pin
# The stitch gates the switched chains' scan outputs with the net on B of the valid bit's clamp, which it
# takes for the clamp enable. Repair may swap the two inputs of that AND gate, and on one of 2.0's layouts
# it had put the datapath's valid on B, so every switched chain's output was held by that register and
# the walking-one shift saw no arrival on 10 of the 12 chains. The inputs are put back in place first.
set clamp_bits 0
foreach inst [$block getInsts] {
  if {[string match {u_clamp.g_bit\[*\].u_gate.u_cell} [frc_plain_name [$inst getName]]]} {
    incr clamp_bits
  }
}
set valid_gate [$block findInst "u_clamp.g_bit\[[expr {$clamp_bits - 3}]\].u_gate.u_cell"]
if {$valid_gate eq "NULL"} {
  utl::error FLW 923 "Spares: no clamp of the valid bit among $clamp_bits clamps"
}
proc frc_switched_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [frc_switched_name [[$iterm getInst] getName]]
    }
  }
  return 0
}
set enable_pin [$valid_gate findITerm B]
set data_pin [$valid_gate findITerm A]
set enable_net [$enable_pin getNet]
set data_net [$data_pin getNet]
if {[frc_switched_driver $enable_net] && ![frc_switched_driver $data_net]} {
  $enable_pin disconnect
  $data_pin disconnect
  $enable_pin connect $data_net
  $data_pin connect $enable_net
  puts "Spares: inputs of [frc_plain_name [$valid_gate getName]] swapped back, clamp enable on B"
} elseif {[frc_switched_driver $enable_net] || ![frc_switched_driver $data_net]} {
  utl::error FLW 924 "Spares: neither input of [frc_plain_name [$valid_gate getName]] is the clamp enable alone"
}

# The stitch takes the spare flops into their domain's chains
source [file join [file dirname [info script]] .. scan_stitch.tcl]
