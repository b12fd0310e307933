# Power grids of frc: VDD over the always-on strip, VDD_SW over u_dp, VSS shared
# Widths and pitches are derived in the flow's README, section Power grid.

source [file join [file dirname [info script]] domains.tcl]

# Supply connections, the first rule that matches a pin wins
# Patterns must match the whole name.
add_global_connection -net VDD_SW -inst_pattern {u_dp[./].*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {u_dp[./].*} -pin_pattern {^VDD(ARRAY)?!$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD(ARRAY)?!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
frc_connect_supplies

# The macro grids of a region's domain come out empty (PDN-0232), so the
# switched supply is the core domain and the strip is the region. The
# strip's region has no group and only shapes the grid.
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set_voltage_domain -name AO -region always_on -power VDD -ground VSS

# Always-on strip
# TopMetal1 runs every 40 um so that each Metal4 bar of a turned buffer,
# 47 um at the shortest, is crossed by a strap of its net.
define_pdn_grid -name always_on -voltage_domains AO
add_pdn_stripe -grid always_on -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid always_on -layer TopMetal1 -width 6.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid always_on -layer TopMetal2 -width 12.0 -pitch 75.0 -offset 20.0
add_pdn_connect -grid always_on -layers {Metal1 TopMetal1}
add_pdn_connect -grid always_on -layers {TopMetal1 TopMetal2}

# Switched region
# VDD_SW and VSS straps go in pairs, so that the 40 um channel between
# the region's west edge and its macros holds one of each.
define_pdn_grid -name switched -voltage_domains CORE
add_pdn_stripe -grid switched -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid switched -layer TopMetal1 -width 8.0 -spacing 4.0 -pitch 60.0 -offset 6.0
add_pdn_stripe -grid switched -layer TopMetal2 -width 12.0 -pitch 75.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid switched -layers {Metal1 TopMetal1}
add_pdn_connect -grid switched -layers {TopMetal1 TopMetal2}

# Switched SRAMs, upright bars, crossed by Metal5 straps
# The 16 um pitch crosses the shortest bar segment, 19 um on the tables.
define_pdn_grid -name srams -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 16.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Where a region strap runs across an SRAM's edge, a macro strap reaches it
# beside the via stack of a Metal1 rail, and the two TopVia1 arrays break
# cut spacing. The macro strap's via is dropped there, since the rail's
# stack already joins the strap at that place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_spacing [expr {round(0.42 * $dbu)}]
set bucket [expr {20 * $dbu}]
set drop {}
foreach net_name {VSS VDD_SW} {
  set straps {}
  set rails [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via5_6_* [[$box getBlockVia] getName]]} {
        continue
      }
      # A rail's stack is 1.26 um high with its TopMetal1 enclosure, a macro strap's via 2 um
      if {[$box yMax] - [$box yMin] < 1.5 * $dbu} {
        dict lappend rails [expr {[$box xMin] / $bucket}] $box
      } else {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set near {}
    for {set key [expr {([$box xMin] - $cut_spacing) / $bucket - 1}]} \
        {$key <= ([$box xMax] + $cut_spacing) / $bucket} {incr key} {
      if {[dict exists $rails $key]} {
        lappend near {*}[dict get $rails $key]
      }
    }
    foreach other $near {
      if {[$box xMin] - $cut_spacing < [$other xMax] && [$other xMin] < [$box xMax] + $cut_spacing &&
          [$box yMin] - $cut_spacing < [$other yMax] && [$other yMin] < [$box yMax] + $cut_spacing} {
        lappend drop $box
        break
      }
    }
  }
}
foreach box $drop {
  odb::dbSBox_destroy $box
}
puts "frc grid: [llength $drop] macro strap vias dropped beside rail via stacks"

# The rail stack's Metal5 pad can end just short of a macro strap of its
# net, closer than the spacing rule allows: join the two.
set metal5 [[$block getTech] findLayer Metal5]
set metal5_spacing [$metal5 getSpacing]
set joins 0
foreach net_name {VSS VDD_SW} {
  set net [$block findNet $net_name]
  set pads {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5} {
        if {[$box getWireShapeType] eq "DRCFILL"} {
          lappend pads $box
        } else {
          lappend straps $box
        }
      }
    }
  }
  set patch [odb::dbSWire_create $net ROUTED]
  foreach pad $pads {
    foreach strap $straps {
      if {[$pad xMin] < [$strap xMin] || [$pad xMax] > [$strap xMax]} {
        continue
      }
      foreach {low high} [list [$pad yMax] [$strap yMin] [$strap yMax] [$pad yMin]] {
        if {$high > $low && $high - $low < $metal5_spacing} {
          odb::dbSBox_create $patch $metal5 [$pad xMin] $low [$pad xMax] $high STRIPE
          incr joins
        }
      }
    }
  }
}
puts "frc grid: $joins Metal5 gaps closed between rail stacks and macro straps"

# Output buffers, turned, so their Metal4 bars lie east to west under the
# upright TopMetal1 straps and are reached by stacked vias. They are always
# on, so they are joined in a second pass with VDD as the core supply;
# the flow's own pdngen call runs it.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name buffers -macro -voltage_domains CORE \
  -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid buffers -layers {Metal4 TopMetal1}
