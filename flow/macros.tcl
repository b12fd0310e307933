# Macro placement and keep-outs of frc

source [file join [file dirname [info script]] names.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set region [$block findRegion u_dp]
if {$region eq "NULL"} {
  error "frc macros: the switched region u_dp is missing, run the floorplan hook first"
}
set region_box [lindex [$region getBoundaries] 0]
set switched_lx [expr {double([$region_box xMin]) / $dbu}]

set buffers [frc_find_macros RM_IHPSG13_2P_256x32_c2_bm_bist \
  {^u_egress\.g_lane\[(\d+)\]\.u_buffer\.u_mem$}]
set delays [frc_find_macros RM_IHPSG13_2P_256x16_c2_bm_bist \
  {^u_dp\.u_linebuf\.g_line\[(\d+)\]\.u_delay\.u_mem$}]
set banks [frc_find_macros RM_IHPSG13_2P_512x16_c2_bm_bist \
  {^u_dp\.u_linebuf\.g_bank\[(\d+)\]\.g_half\[(\d+)\]\.u_prev\.u_mem$}]
set tables [frc_find_macros RM_IHPSG13_1P_64x64_c2_bm_bist \
  {^u_dp\.g_pair\[(\d+)\]\.u_warp\.u_table\.u_mem$}]
set lanes [llength $buffers]
if {[llength $delays] != $lanes + 1 || [llength $banks] != 4 || [llength $tables] != $lanes} {
  error "frc macros: found [llength $buffers] buffers, [llength $delays] delay lines,\
    [llength $banks] ping-pong halves and [llength $tables] tables"
}

proc frc_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower left corner on the site and row grid, rounded down
proc frc_place {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ly [expr {double([$core yMin]) / $dbu}]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Switched SRAMs at the east end of the region
# Every north-south wire must pass the SRAMs' rows on Metal2 or Metal4
# beside them, so they keep the west end next to the strip free, where
# the wires between the pairs, ingress and egress run. A 40 um channel
# between them and the core's east edge lets the wires of their own
# pins pass their ends.
set east_channel 40.0

# Ping-pong halves south of the bands, rows facing a shared logic channel
lassign [frc_size [lindex $banks 0]] bank_width bank_height
set bank_channel 100.0
set bank_east_x [expr {$core_ux - $east_channel - $bank_width}]
set bank_column_x [list [expr {$bank_east_x - 80.0 - $bank_width}] $bank_east_x]
set bank_row_y [list $core_ly [expr {$core_ly + $bank_height + $bank_channel}]]
foreach inst $banks bank {0 0 1 1} half {0 1 0 1} {
  set orientation [lindex {MX R0} $bank]
  frc_place $inst [lindex $bank_column_x $half] [lindex $bank_row_y $bank] $orientation
}

# One band per pair above them, delay line L on the south boundary of
# band L and the last one on the north edge of the core
lassign [frc_size [lindex $delays 0]] delay_width delay_height
set bands_ly [expr {[lindex $bank_row_y 1] + $bank_height + 40.0 + $delay_height / 2.0}]
set band_height [expr {($core_uy - $bands_ly) / $lanes}]
set delay_x [expr {$core_ux - $east_channel - $delay_width}]
for {set line 0} {$line <= $lanes} {incr line} {
  set boundary [expr {$bands_ly + $line * $band_height}]
  set y [expr {min($boundary - $delay_height / 2.0, $core_uy - $delay_height)}]
  frc_place [lindex $delays $line] $delay_x $y R0
}

# Coefficient tables on top of the delay lines, pins facing into the band
# A table in the delay line's row would leave the north-south wires only
# the gap between the two. Stacked 40 um above the delay line, inside
# both keep-outs, it leaves no logic between them that the warp would
# have to reach around the table.
lassign [frc_size [lindex $tables 0]] table_width table_height
set table_x [expr {$core_ux - $east_channel - $table_width}]
set table_lift [expr {$delay_height / 2.0 + 40.0}]
for {set pair 0} {$pair < $lanes} {incr pair} {
  set y [expr {$bands_ly + $pair * $band_height + $table_lift}]
  frc_place [lindex $tables $pair] $table_x $y MX
}

# Output buffers turned to stand in the strip, pins east, 40 um apart
# Buffer K is centered on band K as far as the stack and the core allow,
# with the strip's two logic columns equally wide.
lassign [frc_size [lindex $buffers 0]] buffer_length buffer_depth
set buffer_x [expr {$core_lx + ($switched_lx - $core_lx - $buffer_depth) / 2.0}]
set buffer_pitch [expr {$buffer_length + 40.0}]
set buffer_y {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [expr {$bands_ly + ($lane + 0.5) * $band_height - $buffer_length / 2.0}]
  if {$lane > 0} {
    set y [expr {max($y, [lindex $buffer_y end] + $buffer_pitch)}]
  }
  lappend buffer_y $y
}
set excess [expr {[lindex $buffer_y end] + $buffer_length - $core_uy}]
if {$excess > 0} {
  set shifted {}
  foreach y $buffer_y {
    lappend shifted [expr {$y - $excess}]
  }
  set buffer_y $shifted
}
if {[lindex $buffer_y 0] < $core_ly} {
  error "frc macros: the output buffers do not fit the strip's height"
}
foreach inst $buffers y $buffer_y {
  frc_place $inst $buffer_x $y R90
}

# Turned buffers' pin column on a vertical Metal2 track
# The kit's abstract shows each pin as a 0.26 um square at the edge and leaves the next 0.26 um
# behind it empty, but the layout carries every pin on into the macro at the same width. The router
# ends a wire at a pin on the vertical track through the pin column, plus half the wire width. On
# the site grid that track lies 0.09 um inside the pins, so wire ends stood 0.01 um past their inner
# edge, a notch against the next pin's lead that only the layout shows. The buffers therefore leave
# the site grid by the small step that puts the track through the middle of the pins.
set pin_layer [[ord::get_db_tech] findLayer Metal2]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set wire_half [expr {[$pin_layer getWidth] / 2}]
foreach inst $buffers {
  set pins_lx {}
  set pins_ux {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend pins_lx [[$iterm getBBox] xMin]
    lappend pins_ux [[$iterm getBBox] xMax]
  }
  set column_lx [tcl::mathfunc::max {*}$pins_lx]
  set column_ux [tcl::mathfunc::min {*}$pins_ux]
  set center [expr {($column_lx + $column_ux) / 2}]
  set track [expr {$track_origin + round(double($center - $track_origin) / $track_step) * $track_step}]
  set shift [expr {$track - $center}]
  if {$column_ux - $column_lx < 2 * $wire_half} {
    error "frc macros: no Metal2 track fits the pin column of [frc_plain_name [$inst getName]]"
  }
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation R90 \
    -location [list [expr {double([lindex $location 0] + $shift) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  $inst setPlacementStatus FIRM
  puts [format "frc macros: %s moved %+.3f um, pins %.3f to %.3f um, track %.3f um" \
    [frc_plain_name [$inst getName]] [expr {double($shift) / $dbu}] \
    [expr {double($column_lx + $shift) / $dbu}] [expr {double($column_ux + $shift) / $dbu}] \
    [expr {double($track) / $dbu}]]
}

# Side of a placed macro that holds its signal pins
proc frc_pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {abs([$pin xMin] - [$box xMin])}] \
      south [expr {abs([$pin yMin] - [$box yMin])}] \
      east [expr {abs([$box xMax] - [$pin xMax])}] \
      north [expr {abs([$box yMax] - [$pin yMax])}]]
    set side west
    set best [lindex $distances 1]
    foreach {name distance} $distances {
      if {$distance < $best} {
        set side $name
        set best $distance
      }
    }
    return $side
  }
  return none
}

# Keep-outs: 10 um on the pin side for escapes and the read registers,
# 40 um elsewhere. A buffer keeps 20 um north and south, so that the
# 40 um channel between two buffers stays free for routing, and 10 um
# on its west side toward the pin column.
foreach inst [concat $banks $delays $tables $buffers] {
  set halo [dict create west 40.0 south 40.0 east 40.0 north 40.0]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set halo [dict create west 10.0 south 20.0 east 40.0 north 20.0]
  }
  dict set halo [frc_pin_side $inst] 10.0
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - round([dict get $halo west] * $dbu), [$core xMin])}]
  set ly [expr {max([$box yMin] - round([dict get $halo south] * $dbu), [$core yMin])}]
  set ux [expr {min([$box xMax] + round([dict get $halo east] * $dbu), [$core xMax])}]
  set uy [expr {min([$box yMax] + round([dict get $halo north] * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy $inst
}

foreach inst [concat $buffers $delays $banks $tables] {
  set box [$inst getBBox]
  puts [format "frc macros: %-50s %-4s %8.2f %8.2f pins %s" [frc_plain_name [$inst getName]] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [frc_pin_side $inst]]
}
