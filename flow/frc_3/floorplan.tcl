# Die, rows, pins and the switched region of frc, release 3.0

source [file join [file dirname [info script]] .. names.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area from the netlist, each flop at its scan twin's size
# because scan flops are swapped in right after the floorplan
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set switched_area 0.0
set macro_area 0.0
set switched_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set switched [frc_switched_name [$inst getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$switched} {
      set keepout [expr {([$master getWidth] / $dbu + 80.0) * ([$master getHeight] / $dbu + 80.0)}]
      set switched_macro_area [expr {$switched_macro_area + $keepout}]
    }
    continue
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    set area [expr {max($area, $scan_area)}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {$switched} {
    set switched_area [expr {$switched_area + $area}]
  }
}

# Spares count as cells of their domain
set spare_area [frc_spare_area]
set cell_area [expr {$cell_area + [dict get $spare_area always_on] + [dict get $spare_area switched]}]
set switched_area [expr {$switched_area + [dict get $spare_area switched]}]

# Smallest 2:1 die on a 4.8 um step that starts at the target utilization or below, measured on the
# core that the margins and the row and site grid leave
set utilization 62.0
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
  set utilization $::env(CORE_UTILIZATION)
}
set margin 10.0
set die_step 4.8
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]

proc frc_start_utilization {die_width area} {
  upvar core_lx core_lx core_ly core_ly site_width site_width row_height row_height
  set core_width [expr {floor(($die_width - 2.0 * $core_lx) / $site_width) * $site_width}]
  set core_height [expr {floor((2.0 * $die_width - 2.0 * $core_ly) / $row_height) * $row_height}]
  return [expr {100.0 * $area / ($core_width * $core_height)}]
}

set core_target [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set die_width [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set die_width [expr {ceil($die_width / $die_step) * $die_step}]
while {[frc_start_utilization $die_width [expr {$cell_area + $macro_area}]] > $utilization} {
  set die_width [expr {$die_width + $die_step}]
}
while {[frc_start_utilization [expr {$die_width - $die_step}] [expr {$cell_area + $macro_area}]] <= $utilization} {
  set die_width [expr {$die_width - $die_step}]
}
set die_width [expr {round($die_width * 10.0) / 10.0}]
set die_height [expr {2.0 * $die_width}]
puts [format "frc floorplan: spares %.0f um2 always-on, %.0f um2 switched; a die %.1f um wide would start at %.2f%%" \
  [dict get $spare_area always_on] [dict get $spare_area switched] [expr {$die_width - $die_step}] \
  [frc_start_utilization [expr {$die_width - $die_step}] [expr {$cell_area + $macro_area}]]]

set core_ux [expr {$core_lx + floor(($die_width - 2.0 * $core_lx) / $site_width) * $site_width}]
set core_uy [expr {$core_ly + floor(($die_height - 2.0 * $core_ly) / $row_height) * $row_height}]

puts [format "frc floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2 at %.1f%%" \
  $cell_area $macro_area $core_target $utilization]
puts [format "frc floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f, %.2f%% of the core at the start" \
  $die_width $die_height $core_lx $core_ly $core_ux $core_uy \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site [$site getName]

if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
  source $::env(MAKE_TRACKS)
} else {
  source $::env(PLATFORM_DIR)/make_tracks.tcl
}

# Signal pins on the west edge
source [file join [file dirname [info script]] .. pins.tcl]

# Switched region east of the always-on strip
# The strip holds a logic column beside the pins, the turned output
# buffers (157 um with their keep-outs) and a column for the clamps and
# the buffers' write side. Its width gives both domains' rows the same
# fill: a / (s H - B) = d / ((W - s) H - M), with a and d the always-on
# and switched cell area, B and M their macros with keep-outs. M counts
# 40 um all round each switched SRAM, which also covers the channels
# that the keep-outs close.
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set always_on_area [expr {$cell_area - $switched_area}]
set buffer_area [expr {4 * 157.0 * 743.0}]
set strip_width [expr {($always_on_area * $core_width * $core_height - $always_on_area * $switched_macro_area
  + $switched_area * $buffer_area) / ($core_height * $cell_area)}]
set strip_width [expr {max($strip_width, 157.0 + 60.0)}]
set switched_lx [expr {$core_lx + round($strip_width / $site_width) * $site_width}]
puts [format "frc floorplan: always-on cells %.0f um2, switched cells %.0f um2, strip %.1f um wide" \
  $always_on_area $switched_area [expr {$switched_lx - $core_lx}]]

foreach name {u_dp always_on} {
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
# Rows split at the domain boundary, with a 4.8 um gap on the strip's
# side, so that each grid's Metal1 rails stop at its own region
set split_x [expr {round($switched_lx * $dbu)}]
set gap_sites 10
foreach row [$block getRows] {
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set count [$row getSiteCount]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set strip_count [expr {($split_x - $x) / $spacing - $gap_sites}]
  odb::dbRow_create $block ${name}_strip $row_site $x $y $orient $direction $strip_count $spacing
  odb::dbRow_create $block ${name}_switched $row_site $split_x $y $orient $direction \
    [expr {$count - ($split_x - $x) / $spacing}] $spacing
}

set region [odb::dbRegion_create $block u_dp]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($switched_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
set group [odb::dbGroup_create $region u_dp]

set switched_count 0
foreach inst [$block getInsts] {
  if {[frc_switched_name [$inst getName]]} {
    $group addInst $inst
    incr switched_count
  }
}
puts "frc floorplan: $switched_count instances in the switched region u_dp"

# The strip as a region without a group, for the always-on grid
set strip [odb::dbRegion_create $block always_on]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip \
  [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($switched_lx * $dbu)}] [expr {round($core_uy * $dbu)}]
