# Scan chains stitched by placement, after the first global placement

source [file join [file dirname [info script]] names.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 12
set stripe_um 20.0

# Clock port behind a clock pin, through buffers and clock gates
proc frc_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set next NULL
    foreach term {CLK A} {
      set input [$driver findITerm $term]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return NULL
}

proc frc_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc frc_synchronizer_first {inst} {
  return [regexp {(^|\.)meta_q} [frc_plain_name [$inst getName]]]
}

# Scan flops by power domain and clock
# A chain within one power domain and one clock needs no lockup latch.
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [frc_clock_source [$inst findITerm CLK]]
  if {$clock ni {clk_core clk_sc}} {
    utl::error FLW 910 "Scan stitch: [$inst getName] is clocked from $clock"
  }
  set power always_on
  if {[frc_switched_name [$inst getName]]} {
    set power switched
  }
  dict lappend domains "$power $clock" $inst
}

# Chains shared out by flop count, largest remainder, at least one a domain
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set remainders {}
set given 0
dict for {domain flops} $domains {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set share [expr {max(1, int(floor($exact)))}]
  dict set shares $domain $share
  incr given $share
  lappend remainders [list $domain [expr {$exact - floor($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
  incr given -1
}

# Scan pins sit together on the west edge, so chains turn round at their far end
set pin_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]

# Cut a domain along its long side into chains of equal length, as in section 4.1 of the Study on
# Design for Test in Open-Source VLSI Design Flows. Each chain then runs out along the long side of
# its own area in stripes over one half, and back over the other half.
proc frc_long_axis {members} {
  set x_values [lsort -integer [lmap member $members {lindex $member 1}]]
  set y_values [lsort -integer [lmap member $members {lindex $member 2}]]
  if {[lindex $y_values end] - [lindex $y_values 0] > [lindex $x_values end] - [lindex $x_values 0]} {
    return 2
  }
  return 1
}

set stripe [expr {round($stripe_um * $dbu)}]
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set placed {}
  foreach inst [dict get $domains $domain] {
    lassign [frc_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index [frc_long_axis $placed] $placed]
  set share [dict get $shares $domain]
  set count [llength $placed]
  for {set chain 0} {$chain < $share} {incr chain} {
    set first [expr {($chain * $count) / $share}]
    set last [expr {(($chain + 1) * $count) / $share - 1}]
    set members [lrange $placed $first $last]

    set long [frc_long_axis $members]
    set short [expr {3 - $long}]
    set members [lsort -integer -index $long $members]
    set long_min [lindex $members 0 $long]
    set long_max [lindex $members end $long]
    set pin_long [expr {$long == 1 ? $pin_x : $pin_y}]
    set start_low [expr {abs($pin_long - $long_min) <= abs($pin_long - $long_max)}]

    set sorted [lsort -integer -index $short $members]
    set half [expr {[llength $sorted] / 2}]
    set ordered {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] outward {1 0} {
      set keyed {}
      foreach member $part {
        set index [expr {([lindex $member $long] - $long_min) / $stripe}]
        if {$start_low != $outward} {
          set index [expr {-$index}]
        }
        set across [lindex $member $short]
        if {$index % 2} {
          set across [expr {-$across}]
        }
        lappend keyed [list [lindex $member 0] $index $across]
      }
      foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $member 0]
      }
    }

    # A synchronizer's first stage never drives the scan output
    set tail [expr {[llength $ordered] - 1}]
    while {$tail > 0 && [frc_synchronizer_first [lindex $ordered $tail]]} {
      incr tail -1
    }
    set moved [lindex $ordered $tail]
    set ordered [concat [lreplace $ordered $tail $tail] [list $moved]]

    lappend chains [list {*}$domain $ordered]
  }
}

# clk_core chains take the low scan ports and clk_sc chains the high ones, as the constraints expect
set chains [lsort -index 1 $chains]

# Added cells stand in the strip on the always-on supply
set buffer_master [$db findMaster sg13g2_buf_2]
set clamp_master [$db findMaster sg13g2_and2_1]
# The clamp enable is the one of the valid bit, the third gate from the top, since the other bits take
# the clamped valid
set clamp_bits 0
foreach inst [$block getInsts] {
  if {[string match {u_clamp.g_bit\[*\].u_gate.u_cell} [frc_plain_name [$inst getName]]]} {
    incr clamp_bits
  }
}
set valid_gate [$block findInst "u_clamp.g_bit\[[expr {$clamp_bits - 3}]\].u_gate.u_cell"]
if {$clamp_bits < 4 || $valid_gate eq "NULL"} {
  utl::error FLW 913 "Scan stitch: no clamp of the valid bit among $clamp_bits clamps"
}
set open_net [[$valid_gate findITerm B] getNet]
set shift_net [[$block findBTerm scan_en] getNet]

proc frc_add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VSS] connect [$block findNet VSS]
  [$inst findITerm VDD] connect [$block findNet VDD]
  return $inst
}

# Stitch
set report_path $::env(REPORTS_DIR)/scan_chains.txt
set report [open $report_path w]
puts $report "# Scan chains of frc, written by flow/scan_stitch.tcl after the first global placement"
puts $report "# Shift order from scan_in to scan_out, one register a line: chain, position, instance"
set index 0
foreach chain $chains {
  lassign $chain power clock ordered

  # Scan input through a buffer at the pin
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set input_net [$input_port getNet]
  set input_box [[lindex [$input_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set buffer [frc_add_cell $buffer_master scan_in_buffer_$index [$core xMin] [$input_box yMin]]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $previous

  foreach inst $ordered {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Scan output: the tie cell that held it low goes, a clamp follows a switched chain
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $driver
    }
  }
  # The clamp stands by the pin, so that the path from test_mode through the clamp enable stays short
  set output_box [[lindex [$output_port getBPins] 0] getBBox]
  # Outside shift the output reads 0, because the last register of a chain may have no reset and
  # would otherwise show an unknown value after power-up. A switched chain's clamp takes the clamp
  # enable ANDed with scan_en, so that its own output is never unknown either.
  if {$power eq "switched"} {
    if {![info exists scan_open_net]} {
      set scan_open [frc_add_cell $clamp_master scan_stitch.scan_open [$core xMin] [$output_box yMin]]
      [$scan_open findITerm A] connect $open_net
      [$scan_open findITerm B] connect $shift_net
      set scan_open_net [odb::dbNet_create $block scan_stitch_open]
      [$scan_open findITerm X] connect $scan_open_net
    }
    set clamp [frc_add_cell $clamp_master "scan_stitch.clamp_$index" [$core xMin] [$output_box yMin]]
    [$clamp findITerm A] connect $previous
    [$clamp findITerm B] connect $scan_open_net
    set previous [odb::dbNet_create $block scan_out_clamped_$index]
    [$clamp findITerm X] connect $previous
  } else {
    set gate [frc_add_cell $clamp_master "scan_stitch.shift_gate_$index" [$core xMin] [$output_box yMin]]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $shift_net
    set previous [odb::dbNet_create $block scan_out_shifted_$index]
    [$gate findITerm X] connect $previous
  }
  set buffer [frc_add_cell $buffer_master scan_out_buffer_$index [$core xMin] [$output_box yMin]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net

  # Length of the scan wiring by half perimeter of each hop
  set length 0
  set previous_point [list [$core xMin] [$input_box yMin]]
  foreach inst $ordered {
    set point [frc_center $inst]
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous_point 0]) \
      + abs([lindex $point 1] - [lindex $previous_point 1])}]
    set previous_point $point
  }
  set summary [format "chain %2d  %-9s %-8s %5d registers  %6.0f um hops  first %s  last %s" $index $power \
    $clock [llength $ordered] [expr {double($length) / $dbu}] [frc_plain_name [[lindex $ordered 0] getName]] \
    [frc_plain_name [[lindex $ordered end] getName]]]
  puts "Scan stitch: $summary"
  puts $report "# $summary"
  lappend chain_lines $index $ordered
  incr index
}
foreach {chain ordered} $chain_lines {
  set position 0
  foreach inst $ordered {
    puts $report "$chain $position [frc_plain_name [$inst getName]]"
    incr position
  }
}
close $report

# Clock of the first path that has one at the given end. Paths from dp_power_good through the clamp
# enable to a scan output are bounded by a maximum delay and carry no clock at their end.
proc frc_path_clock {paths key} {
  foreach path $paths {
    set clock [get_property $path $key]
    if {$clock ne "" && $clock ne "NULL"} {
      return [get_property $clock full_name]
    }
  }
  return ""
}

# Each chain's ports must be timed on its own clock
set index 0
foreach chain $chains {
  set clock [lindex $chain 1]
  set into [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max]
  set out_of [find_timing_paths -to [get_ports "scan_out\[$index\]"] -path_delay max \
    -group_path_count 20 -endpoint_path_count 20]
  if {[llength $into] == 0 || [llength $out_of] == 0} {
    utl::error FLW 911 "Scan stitch: chain $index has an untimed scan port"
  }
  set input_clock [frc_path_clock $into startpoint_clock]
  set output_clock [frc_path_clock $out_of endpoint_clock]
  if {$input_clock ne $clock || $output_clock ne $clock} {
    utl::error FLW 912 "Scan stitch: chain $index is on $clock, its ports are timed on $input_clock and $output_clock"
  }
  incr index
}
puts "Scan stitch: [llength $chains] chains, order in $report_path"
