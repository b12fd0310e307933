# Functional ECO on release 1.0's routed database
# The cones come from scripts/eco_cones.py. Expected cost, set before the first run: at most 8 logic
# cells added (the scan flop and the 7 gates of its D, reset and clamp enable cones, fewer where an equal
# gate already exists), 1 to 3 removed (the old clamp enable gate and the buffers that only it or the
# synchronizer's D used), no cell moved, and at most 30 nets rerouted: about 8 new nets and 15 whose
# pins change. Fill cells make room for the new cells and close the gaps after routing.

source $::env(SCRIPTS_DIR)/load.tcl
set ::frc_routed 1
source $::env(FRC_ROOT)/flow/domains.tcl

# Release 1.0's routed and filled database
# 6_1_fill.odb is what 1.0's final report read. The flow has no metal fill, so it equals 5_route.odb
# with the fill cells, and the ECO starts from the same fill that 1.0's GDS holds.
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(FRC_BASE_RESULTS)
load_design 6_1_fill.odb 6_1_fill.sdc
set ::env(RESULTS_DIR) $eco_results
set_propagated_clock [all_clocks]

# Grid vias onto the supply bars of lane 3's output buffer that 1.0's grid leaves without one, as the
# SRAM supply check found (make macro-supplies fails on release 1.0)
source $::env(FRC_ROOT)/flow/macro_supply_vias.tcl

set db [ord::get_db]
set block [ord::get_db_block]
# The kit's Liberty fanout limit, which binds clock leaves too
set max_fanout 8
source $::env(FRC_ECO_CONES)

# Start figures: places and wires of every cell and net
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [eco_wire_key $net]
  }
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [frc_plain_name [$inst getName]] $inst
}

proc eco_instance {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no cell $name in the database"
  }
  return [dict get $::instances $name]
}

# Nets whose pins change are routed again
set touched [dict create]
proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Cone target: the endpoints that the database already holds
set xs {}
set ys {}
foreach endpoint $eco_endpoints {
  set name [lindex $endpoint 0]
  if {[dict exists $instances $name]} {
    lassign [[eco_instance $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# Nets of one function through buffers: up to the first other driver, then down every buffer
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc eco_equivalent_nets {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc eco_loads {net} {
  set count [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nearest net of the list with an always-on driver and room for one more load (or any load count for a
# gate that may already exist); a buffered port's own net is left to its buffer
proc eco_pick {nets {room 1}} {
  lassign $::target target_x target_y
  set always_on [$::block findNet VDD]
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ($room && [eco_loads $net] >= $::max_fanout)} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      if {[llength $nets] > 1 || [llength [$net getBTerms]] == 0} {
        continue
      }
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      set inst [$driver getInst]
      if {[[$inst findITerm VDD] getNet] ne $always_on} {
        continue
      }
      lassign [$inst getLocation] x y
    }
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL" && $room} {
    error "eco: no always-on net with a free load among [lmap net $nets {$net getName}]"
  }
  return $best
}

set new_nets [dict create]
proc eco_source {reference {room 1}} {
  lassign $reference kind name pin
  switch $kind {
    port {
      return [eco_pick [eco_equivalent_nets [[$::block findBTerm $name] getNet]] $room]
    }
    cell {
      return [eco_pick [eco_equivalent_nets [[[eco_instance $name] findITerm $pin] getNet]] $room]
    }
    new -
    gate {
      return [dict get $::new_nets $name]
    }
    same {
      set nets {}
      foreach anchor $name {
        lassign $anchor anchor_name anchor_pin
        if {[dict exists $::instances $anchor_name]} {
          set net [[[eco_instance $anchor_name] findITerm $anchor_pin] getNet]
          if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
          }
        }
      }
      set equivalent {}
      foreach net $nets {
        foreach other [eco_equivalent_nets $net] {
          if {$other ni $equivalent} {
            lappend equivalent $other
          }
        }
      }
      return [eco_pick $equivalent $room]
    }
  }
  error "eco: unknown source $reference"
}

# Pins of a gate keyed by their class of swappable inputs
proc eco_signature {pins} {
  set classes [dict create]
  dict for {pin net} $pins {
    if {[regexp {^[A-D]$} $pin]} {
      set class inputs
    } elseif {[regexp {^([AB])[0-9]$} $pin -> letter]} {
      set class $letter
    } else {
      set class $pin
    }
    dict lappend classes $class $net
  }
  set signature {}
  foreach class [lsort [dict keys $classes]] {
    lappend signature $class [lsort [dict get $classes $class]]
  }
  return $signature
}

# A gate of the same function on the same nets, with room on its output
proc eco_existing_gate {master pins output_pin} {
  set function [regsub {_[0-9]+$} $master {}]
  set wanted [eco_signature $pins]
  set always_on [$::block findNet VDD]
  set first [lindex [dict values $pins] 0]
  foreach iterm [[$::block findNet $first] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regsub {_[0-9]+$} [[$inst getMaster] getName] {}] ne $function} {
      continue
    }
    set found [dict create]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        dict set found [[$other getMTerm] getName] [[$other getNet] getName]
      }
    }
    set output [[$inst findITerm $output_pin] getNet]
    if {[eco_signature $found] eq $wanted && $output ne "NULL" && [eco_loads $output] < $::max_fanout
        && [[$inst findITerm VDD] getNet] eq $always_on} {
      return $output
    }
  }
  return NULL
}

proc eco_add_cell {master_name name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  dict set ::instances [frc_plain_name $name] $inst
  lappend ::added $inst
  return $inst
}

# Global routing settings of the flow, and the start of incremental routing ahead of the edits
source $::env(FASTROUTE_TCL)
source $::env(FRC_ROOT)/flow/global_route_layers.tcl
global_route -start_incremental

# Clock gates and the root between a clock net and its port
proc eco_clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] {*}$path]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend path [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $path
}

# The leaf of the register beside the new one, or, where that leaf has no room for another sink under
# the kit's fanout limit, the nearest leaf behind the same clock gates that has
proc eco_clock_leaf {leaf} {
  if {[eco_loads $leaf] < $::max_fanout} {
    return $leaf
  }
  set path [eco_clock_path $leaf]
  lassign $::target target_x target_y
  set best NULL
  set best_distance 0
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [eco_loads $net] >= $::max_fanout} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] findITerm VDD] getNet] ne [$::block findNet VDD]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {($best eq "NULL" || $distance < $best_distance) && [eco_clock_path $net] eq $path} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: [$leaf getName] is full and no other leaf behind [join $path { and }] has room"
  }
  puts "eco: [$leaf getName] has [eco_loads $leaf] sinks already, the new register takes [$best getName]"
  return $best
}

# New registers as scan flops on the clock leaf, scan enable and supply of a register beside them
set added {}
set beside [eco_driver [$block findNet $::env(FRC_ECO_CLOCK_BESIDE)]]
if {$beside eq "NULL"} {
  error "eco: no register $::env(FRC_ECO_CLOCK_BESIDE)"
}
set beside [$beside getInst]
foreach register $eco_registers {
  lassign $register name master q_name
  set scan_master [regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_]
  set inst [eco_add_cell $scan_master [string map {[ \\[ ] \\]} $name]]
  set q_net [odb::dbNet_create $block $q_name]
  eco_connect [$inst findITerm Q] $q_net
  eco_connect [$inst findITerm CLK] [eco_clock_leaf [[$beside findITerm CLK] getNet]]
  eco_connect [$inst findITerm SCE] [[$beside findITerm SCE] getNet]
  eco_connect [$inst findITerm SCD] $q_net
  dict set new_nets $name $q_net
}

# Cone gates, inputs first; an equal gate on the same nets is used instead
set reused {}
foreach gate $eco_gates {
  lassign $gate id master output_pin inputs
  set pins [dict create]
  set full {}
  foreach {pin reference} $inputs {
    if {[catch {eco_source $reference} net]} {
      set net [eco_source $reference 0]
      lappend full [$net getName]
    }
    dict set pins $pin [$net getName]
  }
  set existing [eco_existing_gate $master $pins $output_pin]
  if {$existing ne "NULL"} {
    dict set new_nets $id $existing
    lappend reused "$id as [[[eco_driver $existing] getInst] getName]"
    continue
  }
  if {[llength $full] > 0} {
    error "eco: $id ($master) needs a load on [join $full {, }], which have no room, and no equal gate exists"
  }
  set label [string trim $id _]
  set inst [eco_add_cell $master eco_$label]
  dict for {pin net_name} $pins {
    eco_connect [$inst findITerm $pin] [$block findNet $net_name]
  }
  set output [odb::dbNet_create $block eco_net_$label]
  eco_connect [$inst findITerm $output_pin] $output
  dict set new_nets $id $output
}

# Endpoints
# A kept gate can have had its inputs swapped since synthesis, so its pin is the one that still reads
# the old net. Where the old netlist gave that net no other load, every load left on it in the
# layout (buffers and scan gates added later) served the endpoint, and follows it to the new net.
set old_nets {}
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin old_name old_loads reference
  set inst [eco_instance $name]
  set net [eco_source $reference]
  set iterm [$inst findITerm $pin]
  if {![[$inst getMaster] isSequential] && [dict exists $start_places [$inst getName]]} {
    set iterm NULL
    set old_tree [eco_equivalent_nets [$block findNet $old_name]]
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] in $old_tree} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} {
      error "eco: no input of $name reads $old_name"
    }
  }
  set old [$iterm getNet]
  eco_connect $iterm $net
  lappend endpoint_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] now on [$net getName]"
  if {$old ne "NULL" && $old_loads == 0} {
    foreach load [$old getITerms] {
      if {[$load isInputSignal]} {
        puts "eco: [[$load getInst] getName]/[[$load getMTerm] getName] follows it from [$old getName]"
        eco_connect $load $net
      }
    }
  }
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# Sweep of gates that now drive nothing
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[eco_loads $net] > 0} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        dict set touched [$input getName] 1
        lappend pending $input
      }
    }
    # A dead gate of the same function takes the place of a new one, so that it is rewired in place
    # and no start cell is removed
    set function [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]
    set twin NULL
    foreach candidate $added {
      if {![[$candidate getMaster] isSequential] && [regsub {_[0-9]+$} [[$candidate getMaster] getName] {}] eq $function} {
        set twin $candidate
        break
      }
    }
    if {$twin ne "NULL"} {
      set connections {}
      foreach iterm [$twin getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set twin_name [$twin getName]
      set added [lsearch -all -inline -not -exact $added $twin]
      dict unset instances [frc_plain_name $twin_name]
      odb::dbInst_destroy $twin
      foreach {term twin_net} $connections {
        eco_connect [$inst findITerm $term] $twin_net
      }
      lappend reused "$twin_name as [$inst getName], rewired in place"
    } else {
      lappend removed [$inst getName]
      dict unset instances [frc_plain_name [$inst getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed ([join $removed {, }]), reused [join $reused {, }]"

# Placement
# Each new cell goes to the middle of the cells it connects, in the nearest gap of fill cells in a
# strip row, and only the fill cells that it covers are removed.
proc eco_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return $::target
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set region_box [lindex [[$block findRegion u_dp] getBoundaries] 0]
set gaps {}
set removed_fill {}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$region_box xMin]} {
    dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
}
set fills [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $rows $y] && $x < [lindex [dict get $rows $y] 2]} {
    dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
dict for {y cells} $fills {
  set start -1
  set end -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {$x0 != $end} {
      if {$start >= 0} {
        lappend gaps [list $y $start $end]
      }
      set start $x0
    }
    set end $x1
  }
  lappend gaps [list $y $start $end]
}

foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $added] {
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
foreach pass {1 2 3} {
  foreach inst $added {
    $inst setLocation {*}[eco_center $inst]
  }
}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $added] {
  lassign [eco_center $inst] want_x want_y
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_cost 0
  set index 0
  foreach gap $gaps {
    lassign $gap y x0 x1
    lassign [dict get $rows $y] orient row_x0 row_x1 site
    if {$x1 - $x0 >= $width} {
      set x [expr {$x0 + round(double($want_x - $width / 2 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set cost [expr {abs($x - $want_x) + abs($y - $want_y)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    incr index
  }
  if {$best < 0} {
    error "eco: no gap of fill cells for [$inst getName]"
  }
  lassign [lindex $gaps $best] y x0 x1
  set kept {}
  foreach cell [dict get $fills $y] {
    lassign $cell fill_x0 fill_x1 fill
    if {$fill_x0 < $best_x + $width && $fill_x1 > $best_x} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $cell
    }
  }
  dict set fills $y $kept
  set gaps [lreplace $gaps $best $best [list $y $x0 $best_x] [list $y [expr {$best_x + $width}] $x1]]
  $inst setOrient [lindex [dict get $rows $y] 0]
  $inst setLocation $best_x $y
  puts "eco: [$inst getName] at [expr {$best_x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Scan: each new flop joins the chain of the register beside it, ahead of the nearest member whose
# predecessor is no synchronizer's first stage
set channel [open $::env(FRC_BASE_CHAINS) r]
set comments {}
set chains [dict create]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    lappend comments $line
  } else {
    lassign $line chain position name
    dict lappend chains $chain $name
  }
}
close $channel
set beside_name $::env(FRC_ECO_CLOCK_BESIDE)
set beside_chain ""
dict for {chain members} $chains {
  foreach member $members {
    if {[regsub {\$.*} $member {}] eq $beside_name} {
      set beside_chain $chain
    }
  }
}
if {$beside_chain eq ""} {
  error "eco: $beside_name is in no scan chain"
}
foreach register $eco_registers {
  set name [lindex $register 0]
  set inst [eco_instance $name]
  lassign [$inst getLocation] x y
  set members [dict get $chains $beside_chain]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {$index > 0 && [regexp {(^|\.)meta_q} [lindex $members [expr {$index - 1}]]]} {
      continue
    }
    set member [dict get $instances [lindex $members $index]]
    lassign [$member getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set member [dict get $instances [lindex $members $best]]
  eco_connect [$inst findITerm SCD] [[$member findITerm SCD] getNet]
  eco_connect [$member findITerm SCD] [[$inst findITerm Q] getNet]
  dict set chains $beside_chain [linsert $members $best $name]
  puts "eco: $name in scan chain $beside_chain at position $best, ahead of [lindex $members $best]"
}
set channel [open $::env(FRC_ECO_CHAINS) w]
puts $channel "# Scan chains of frc release 1.1: release 1.0's order with the ECO's registers, written by flow/eco.tcl"
foreach line [lrange $comments 1 end] {
  if {[regexp "^# chain +$beside_chain " $line]} {
    regsub {[0-9]+ registers} $line "[llength [dict get $chains $beside_chain]] registers" line
  }
  puts $channel $line
}
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $channel "$chain $position $member"
    incr position
  }
}
close $channel

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Routing of the touched nets, with the flow's antenna repair and further rounds
set touched_nets [lsort [dict keys $touched]]
puts "eco: [llength $touched_nets] nets to route: [join $touched_nets {, }]"
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set_thread_count $::env(FRC_ROUTE_THREADS)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
source $::env(FRC_ROOT)/flow/route_rounds.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
set_thread_count $::env(NUM_CORES)

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
frc_connect_supplies

# Extracted timing, overall and through the ECO's cells
set ::clock_tree_built 1
read_sdc $::env(FRC_FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef

set eco_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend eco_pins [get_pins [string map {[ \\[ ] \\]} [frc_plain_name [$inst getName]]]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach pin $endpoint_pins {
  lassign $pin name term
  lappend eco_pins [get_pins [string map {[ \\[ ] \\]} [frc_plain_name $name]]/$term]
}

proc eco_worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
set timing_lines {}
foreach {delay check corner} {max setup slow min hold slow min hold fast} {
  set line [format "%-5s %-4s" $check $corner]
  foreach group {clk_core clk_sc asynchronous} {
    append line [format " %s %7s" $group [eco_worst $delay $corner -path_group $group]]
  }
  append line [format ", through the ECO's cells %7s" [eco_worst $delay $corner -through $eco_pins]]
  lappend timing_lines $line
}
foreach line $timing_lines {
  puts "eco: $line"
}
report_checks -path_delay max -scenes slow -through $eco_pins -digits 3 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -through $eco_pins -digits 3 -fields {fanout capacitance slew}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures against the start
set added_logic {}
set added_fill {}
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_places $name]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend added_fill $name
    } else {
      lappend added_logic "$name ([[$inst getMaster] getName])"
    }
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set moved [expr {[info exists moved] ? $moved : {}}]
set removed_all {}
dict for {name place} $start_places {
  if {![dict exists $current $name]} {
    lappend removed_all $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [eco_wire_key $net]} {
    lappend rerouted $name
  }
}
set gone_nets {}
dict for {name key} $start_wires {
  if {[$block findNet $name] eq "NULL"} {
    lappend gone_nets $name
  }
}
lassign [frc_route_report $::env(REPORTS_DIR)/5_route_drc.rpt] violations
set record [open $::env(FRC_ECO_FIGURES) w]
foreach line [list \
  "cells added: [llength $added_logic] logic ([join $added_logic {, }]), [llength $added_fill] fill" \
  "cells removed: [llength $removed] logic ([join $removed {, }]), [expr {[llength $removed_all] - [llength $removed]}] fill" \
  "cells moved: [llength $moved] [join $moved {, }]" \
  "gates reused: [llength $reused] [join $reused {, }]" \
  "nets rerouted: [llength $rerouted] ([join $rerouted {, }])" \
  "nets removed: [llength $gone_nets] ([join $gone_nets {, }])" \
  "router violations: $violations" \
  {*}$timing_lines] {
  puts "eco: $line"
  puts $record $line
}
close $record
