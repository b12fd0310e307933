# Clock tree figures of one stage's database
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FRC_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(FRC_FLOW_SDC)
if {[info exists ::env(FRC_EXTRACT)] && $::env(FRC_EXTRACT)} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set summary_path $::env(REPORTS_DIR)/${stage}_clock.txt

# Arrival at the register clock pins, and skew between registers joined by a path
sta::redirect_file_begin $summary_path
foreach corner {slow fast} {
  puts "Latency at the $corner corner"
  report_clock_latency -scenes $corner -digits 3 -include_internal_latency
  puts "Setup skew at the $corner corner"
  report_clock_skew -setup -scenes $corner -digits 3 -include_internal_latency
  puts "Hold skew at the $corner corner"
  report_clock_skew -hold -scenes $corner -digits 3 -include_internal_latency
}
sta::redirect_file_end

# Tree cells and sinks behind a clock net, through buffers, inverters and clock gates
proc frc_clock_tree {net} {
  set pending [list $net]
  set cells {}
  set sinks 0
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set through [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {!$through && ([$master isBlock] || [$master isSequential])} {
        incr sinks
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $sinks $cells]
}

proc frc_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set lines {}
foreach clock {clk_core clk_sc} {
  lassign [frc_clock_tree [[$block findBTerm $clock] getNet]] sinks cells
  lappend lines [format "%-9s %6d sinks, %4d tree cells, mean arrival at its registers %.3f ns slow, %.3f ns fast" \
    $clock $sinks [llength $cells] [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Cells behind the switched region's clock gate must stand in u_dp and take VDD_SW
set gate [$block findInst u_cg_dp.u_cell]
lassign [frc_clock_tree [[$gate findITerm GCLK] getNet]] sinks cells
set switched_supply [$block findNet VDD_SW]
set outside {}
foreach inst $cells {
  if {[$inst getGroup] eq "NULL" || [[$inst findITerm VDD] getNet] ne $switched_supply} {
    lappend outside [$inst getName]
  }
}
lappend lines "u_cg_dp gated clock: $sinks sinks, [llength $cells] tree cells, [llength $outside] of them outside u_dp"
foreach name [lrange $outside 0 19] {
  lappend lines "  outside u_dp: $name"
}

# Every bank gate's subtree: its size, its widest net, and tree cells on the other domain's supply
set always_on_supply [$block findNet VDD]
set gate_count 0
set gate_sinks 0
set widest 0
set misplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getName] eq "u_cg_dp.u_cell"} {
    continue
  }
  incr gate_count
  set switched [string match u_dp.* [$inst getName]]
  set gclk [[$inst findITerm GCLK] getNet]
  lassign [frc_clock_tree $gclk] sinks cells
  incr gate_sinks $sinks
  foreach net [concat [list $gclk] [lmap cell $cells {frc_tree_output $cell}]] {
    if {$net ne "NULL"} {
      set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    }
  }
  foreach cell $cells {
    set supply [[$cell findITerm VDD] getNet]
    if {($switched && $supply ne $switched_supply) || (!$switched && $supply ne $always_on_supply)} {
      incr misplaced
      lappend lines "  tree cell on the wrong supply: [$cell getName] below [$inst getName]"
    }
  }
}
lappend lines "bank gates: $gate_count, $gate_sinks sinks behind them, widest gated net fanout $widest, $misplaced tree cells on the wrong supply"

# Clock arrival at a pin, midway between early and late, at one corner
proc frc_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "frc clock report: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Spread of arrivals over a list of clock pins: count, earliest, latest
proc frc_spread {pins clock corner} {
  if {[llength $pins] == 0} {
    error "frc clock report: no register clock pins for $clock"
  }
  set times [lmap pin $pins {frc_arrival $pin $clock $corner}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc frc_clock_pins {cells} {
  set pins {}
  set seen [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Port registers: the first registers behind each input port and the last ahead of each output port
set port_groups {
  clk_core {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*} {dp_power_en}
  clk_sc {m_axis_tready} {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}
}
foreach {clock inputs outputs} $port_groups {
  set capture [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells]
  set launch [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]
  set pins [frc_clock_pins [concat $capture $launch]]
  foreach corner {slow fast} {
    lassign [frc_spread $pins $clock $corner] count earliest latest
    lappend lines [format "%-9s port registers, %s: %4d registers, arrival %.3f to %.3f ns, skew %.3f ns" \
      $clock $corner $count $earliest $latest [expr {$latest - $earliest}]]
  }
}

# Each SRAM's clock against the registers that capture its read data
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock [expr {[string match u_egress.* $name] ? "clk_sc" : "clk_core"}]
  # The read port is the one whose data output drives a register
  set port ""
  foreach side {A B} {
    set iterm [$inst findITerm ${side}_DOUT\[0\]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set port $side
    }
  }
  if {$port eq ""} {
    error "frc clock report: $name has no read port that drives a register"
  }
  set sram_clock [get_pins "[string map {[ \\[ ] \\]} $name]/${port}_CLK"]
  set capture [get_fanout -from [get_pins "[string map {[ \\[ ] \\]} $name]/${port}_DOUT*"] -endpoints_only -flat -only_cells]
  set pins [frc_clock_pins $capture]
  foreach corner {slow fast} {
    set own [frc_arrival $sram_clock $clock $corner]
    lassign [frc_spread $pins $clock $corner] count earliest latest
    lappend lines [format "%-52s %s %s: clock %.3f ns, %3d capture registers %.3f to %.3f ns (%+.3f to %+.3f)" \
      $name ${port}_CLK $corner $own $count $earliest $latest [expr {$earliest - $own}] [expr {$latest - $own}]]
  }
}

set summary [open $summary_path a]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
