# Ahead of global routing: the workload power test, 1.0's layer settings, then a diode at every SRAM signal input
set ::frc_power_step route
source $::env(FRC_ROOT)/flow/frc_3/workload_power.tcl
source $::env(FRC_ROOT)/flow/global_route_layers.tcl

# The SRAMs' abstracts carry no antenna figures, so the router's antenna check and repair take their
# input pins for no gate at all. On 2.0's first layout to pass every other sign-off check, the kit's deck
# then found the Metal4 wire into A_ADDR[2] of the first delay line at an antenna ratio of 264.55, over
# the limit of 200, where the router had reported none. Every SRAM signal input now gets a diode just
# outside the macro's pin edge, in the SRAM's own domain, set dont-touch so that repair keeps it. Their
# names carry no brackets: diodes named after the SRAMs' bracketed instance names left 3,130 nets without
# parasitics in sign-off's extraction.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set region_group [lindex [[$block findRegion u_dp] getGroups] 0]
set offset [expr {12 * $dbu}]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set switched [frc_switched_name [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] - diode_x diode_y
    set name "[expr {$switched ? {u_dp.} : {}}]sram_diode_$diodes"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $diode_x $diode_y
    $diode setPlacementStatus PLACED
    if {$switched} {
      $region_group addInst $diode
    }
    [$diode findITerm A] connect $net
    [$diode findITerm VSS] connect [$block findNet VSS]
    [$diode findITerm VDD] connect [$block findNet [expr {$switched ? "VDD_SW" : "VDD"}]]
    $diode setDoNotTouch 1
    incr diodes
  }
}
puts "frc diodes: $diodes diodes at the SRAMs' signal inputs"
detailed_placement
