# frc's abstract and Liberty view read back in a small wrapper, placed and timed at one corner
# openroad -no_init -exit scripts/handoff_readback.tcl, with FRC_HANDOFF, FRC_VIEW, FRC_MODE, FRC_CELL_LIB,
# FRC_WORK and FRC_PORT_SLACK set
set handoff $::env(FRC_HANDOFF)
set work $::env(FRC_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $handoff/frc.lef
read_liberty $::env(FRC_CELL_LIB)
read_liberty $::env(FRC_VIEW)

# Wrapper with the block's ports, buses put together again from the abstract's pins
set master [[ord::get_db] findMaster frc]
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set name $bus
    set width [expr {$bit + 1}]
  } else {
    set width 1
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set ports [lsort [dict keys $widths]]
set wrapper [open $work/frc_wrapper.v w]
puts $wrapper "module frc_wrapper ([join $ports {, }]);"
foreach port $ports {
  set width [dict get $widths $port]
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $wrapper "  [dict get $directions $port] $range$port;"
}
set connections {}
foreach port $ports {
  lappend connections ".$port\($port\)"
}
puts $wrapper "  frc u_frc ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/frc_wrapper.v
link_design frc_wrapper

# Die with room on the west for the pins
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set west 40.0
set margin 10.0
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$block_width + $west + $margin}] [expr {$block_height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$block_width + $west + $margin}] [expr {$block_height + 2 * $margin}]]
source $platform/make_tracks.tcl
set block [ord::get_db_block]
set instance [$block findInst u_frc]
$instance setOrigin [ord::microns_to_dbu $west] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM

# Every pin on the west edge, each beside the block's own pin
set_io_pin_constraint -pin_names [dict keys $directions] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.5
set unplaced [llength [[ord::get_db_block] getBTerms]]
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr unplaced -1
  }
}
if {$unplaced > 0} {
  error "handoff_readback: $unplaced wrapper pins unplaced"
}

set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion -verbose
source $platform/setRC.tcl
estimate_parasitics -global_routing

# The block's own constraints, less those on its inner cells and pins, which the model does not have
set sdc [open $handoff/frc_$::env(FRC_MODE).sdc]
set kept [open $work/wrapper_$::env(FRC_MODE).sdc w]
set dropped 0
foreach line [split [read $sdc] "\n"] {
  if {[regexp {get_cells|get_pins} $line]} {
    incr dropped
    continue
  }
  puts $kept $line
}
close $sdc
close $kept
puts "handoff_readback: $dropped constraints on inner cells and pins left out"
read_sdc $work/wrapper_$::env(FRC_MODE).sdc

source [file join [file dirname [info script]] .. flow port_slack.tcl]
write_port_slacks $::env(FRC_PORT_SLACK)
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3
