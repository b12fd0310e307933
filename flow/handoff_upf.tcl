# Power intent of the hand-off read on the hand-off netlist with supplies, and its names looked up there
set handoff $::env(FRC_HANDOFF)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $handoff/frc_pg.v
link_design frc

read_upf -file $handoff/frc.upf

set block [ord::get_db_block]
set report [open $::env(FRC_UPF_REPORT) w]
set faults 0
proc note {text} {
  global report
  puts $report $text
  puts $text
}

# Supply ports
set handle [open $handoff/frc.upf]
set upf [read $handle]
close $handle
foreach {- port} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} $upf] {
  if {[$block findBTerm $port] eq "NULL"} {
    note "supply port $port: no port of the netlist"
    incr faults
  } else {
    note "supply port $port: port of the netlist"
  }
}

# Domains and the supply of their cells
set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
  note "no power domain was read"
  incr faults
}
set named_elsewhere 0
set unnamed_switched 0
set supplies {}
foreach inst [$block getInsts] {
  set in_dp [string match "u_dp.*" [$inst getName]]
  set own {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  foreach supply [lsort -unique $own] {
    dict incr supplies $supply
    if {$in_dp && $supply ne "VDD_SW"} {
      incr named_elsewhere
      if {$named_elsewhere <= 5} {
        note "  [$inst getName] on $supply"
      }
    }
    if {!$in_dp && $supply eq "VDD_SW"} {
      incr unnamed_switched
    }
  }
}
foreach domain $domains {
  set elements [$domain getElements]
  note "domain [$domain getName]: elements $elements"
  foreach element $elements {
    if {$element eq "."} {
      continue
    }
    set module_inst [[$block getTopModule] findModInst $element]
    if {$module_inst ne "NULL"} {
      note "  $element: module instance of the netlist"
    } else {
      note "  $element: no module instance of the netlist, which is flat"
      incr faults
    }
  }
}
dict for {supply count} $supplies {
  note "cells on $supply: $count"
}
note "cells on VDD_SW without the name u_dp.* (no RTL path, joined by connection in the layout flow): $unnamed_switched"
note "cells named u_dp.* not on VDD_SW: $named_elsewhere"
if {$named_elsewhere > 0} {
  incr faults
}

# Isolation
set isolations [$block getIsolations]
if {[llength $isolations] == 0} {
  note "no isolation strategy was read"
  incr faults
}
foreach isolation $isolations {
  set signal [$isolation getIsolationSignal]
  note "isolation [$isolation getName]: signal $signal, sense [$isolation getIsolationSense],\
    clamp [$isolation getClampValue], location [$isolation getLocation]"
  if {[$block findNet $signal] eq "NULL"} {
    note "  $signal: no net of the netlist"
    incr faults
  } else {
    note "  $signal: net of the netlist"
  }
}

note [expr {$faults == 0 ? "handoff_upf: PASS" : "handoff_upf: FAIL, $faults names or supplies unresolved"}]
close $report
if {$faults > 0} {
  exit 1
}
