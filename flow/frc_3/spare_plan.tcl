# Spare cells of release 2.0

# Sites: name, domain, name prefixes of the cells that anchor it, clock, clusters, flops
# Clusters of a site spread along the long side of its anchor cells. Each holds one gate group.
set ::frc_spare_sites {
  {power_ctrl   always_on {u_ingress.u_power_ctrl.}                   clk_core 3 4}
  {ingress      always_on {u_ingress.}                                clk_core 1 2}
  {bypass       always_on {u_bypass.}                                 clk_core 1 1}
  {egress_write always_on {u_egress.pending_ u_egress.u_markers.}     clk_core 1 1}
  {egress_read  always_on {u_egress.u_read.}                          clk_sc   1 1}
  {clamps       always_on {u_clamp.}                                  clk_core 1 0}
  {pair_0       switched  {u_dp.g_pair[0].}                            dp_clk   3 3}
  {pair_1       switched  {u_dp.g_pair[1].}                            dp_clk   3 3}
  {pair_2       switched  {u_dp.g_pair[2].}                            dp_clk   3 3}
  {pair_3       switched  {u_dp.g_pair[3].}                            dp_clk   3 3}
}

# One gate group
set ::frc_spare_group {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1
}
set ::frc_spare_flop sg13g2_sdfrbpq_1
set ::frc_spare_tie_fanout 8

# Instance name of a spare
# Switched spares carry u_dp's prefix, so that every script that sorts cells by domain finds them there.
proc frc_spare_name {site domain cell} {
  set name "spare.$site.$cell"
  if {$domain eq "switched"} {
    set name "u_dp.$name"
  }
  return $name
}

# Every spare cell of the plan: name, master, domain, site, cluster, role
# A site's flops are dealt out to its clusters in turn. Each cluster ties its gate inputs and flop data
# pins to tie-low cells and its flop resets to tie-high cells of its own, eight pins a tie cell.
proc frc_spare_cells {} {
  global frc_spare_sites frc_spare_group frc_spare_flop frc_spare_tie_fanout
  set cells {}
  set db [ord::get_db]
  foreach site $frc_spare_sites {
    lassign $site name domain anchors clock clusters flops
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      set prefix "$name.c$cluster"
      set low_pins 0
      set index 0
      foreach master $frc_spare_group {
        lappend cells [list [frc_spare_name $prefix $domain gate_$index] $master $domain $name $cluster gate]
        incr low_pins [llength [frc_input_pins $db $master]]
        incr index
      }
      set cluster_flops 0
      for {set flop $cluster} {$flop < $flops} {incr flop $clusters} {
        lappend cells [list [frc_spare_name $prefix $domain flop_$flop] $frc_spare_flop $domain $name $cluster flop]
        incr cluster_flops
      }
      incr low_pins $cluster_flops
      set low_ties [expr {($low_pins + $frc_spare_tie_fanout - 1) / $frc_spare_tie_fanout}]
      set high_ties [expr {($cluster_flops + $frc_spare_tie_fanout - 1) / $frc_spare_tie_fanout}]
      for {set tie 0} {$tie < $low_ties} {incr tie} {
        lappend cells [list [frc_spare_name $prefix $domain tie_low_$tie] sg13g2_tielo $domain $name $cluster tie_low]
      }
      for {set tie 0} {$tie < $high_ties} {incr tie} {
        lappend cells [list [frc_spare_name $prefix $domain tie_high_$tie] sg13g2_tiehi $domain $name $cluster tie_high]
      }
    }
  }
  return $cells
}

proc frc_input_pins {db master_name} {
  set pins {}
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Area of the plan's cells in um2, by domain
proc frc_spare_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [dict create always_on 0.0 switched 0.0]
  foreach cell [frc_spare_cells] {
    lassign $cell name master_name domain
    set master [$db findMaster $master_name]
    dict set area $domain [expr {[dict get $area $domain] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
