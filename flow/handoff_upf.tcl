# Power intent of the hand-off read on the hand-off netlist with supplies, and its names looked up there

source [file join [file dirname [info script]] names.tcl]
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

read_upf -file $::env(FRC_UPF)

set block [ord::get_db_block]
set report [open $::env(FRC_UPF_REPORT) w]
set faults 0
proc note {text} {
  global report
  puts $report $text
  puts $text
}

# Supply ports
set handle [open $::env(FRC_UPF)]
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

# Primary supply of each domain, as the UPF gives it
set set_power [dict create]
foreach {- supply_set net} [regexp -all -inline -line {^\s*create_supply_set\s+(\S+)\s+-function\s+\{power\s+(\S+)\}} $upf] {
  dict set set_power $supply_set $net
}
set primary [dict create]
foreach {- supply_set domain_name} [regexp -all -inline -line {^\s*associate_supply_set\s+(\S+)\s+-handle\s+(\S+)\.primary} $upf] {
  dict set primary $domain_name [dict get $set_power $supply_set]
}

# Domain elements: module instances or cells of the netlist
set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
  note "no power domain was read"
  incr faults
}
# Cells by their plain names, since the router's own lookup by name is slow over a hundred thousand names
set cell_by_name [dict create]
foreach inst [$block getInsts] {
  dict set cell_by_name [frc_plain_name [$inst getName]] $inst
}
set scope_domain ""
set member [dict create]
foreach domain $domains {
  set domain_name [$domain getName]
  set elements [$domain getElements]
  set cells 0
  set modules 0
  set unresolved 0
  foreach element $elements {
    if {$element eq "."} {
      set scope_domain $domain_name
      continue
    }
    if {[dict exists $cell_by_name $element]} {
      set inst [dict get $cell_by_name $element]
      dict set member [$inst getId] $domain_name
      incr cells
    } elseif {[[$block getTopModule] findModInst $element] ne "NULL"} {
      incr modules
    } else {
      incr unresolved
      if {$unresolved <= 5} {
        note "  $element: no cell or module instance of the netlist"
      }
    }
  }
  set shown [expr {[llength $elements] > 3 ? "[lrange $elements 0 2] ..." : $elements}]
  note "domain $domain_name: [llength $elements] elements ($shown), $cells cells, $modules module instances,\
    $unresolved unresolved"
  incr faults $unresolved
  if {$modules > 0} {
    note "  module instances in a flat netlist cannot hold cells"
    incr faults
  }
}

# Supply of every cell against its domain's primary supply
proc power_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

set named_elsewhere 0
set unnamed_switched 0
set mismatched 0
set supplies {}
foreach inst [$block getInsts] {
  set in_dp [string match "u_dp.*" [$inst getName]]
  set own [power_nets $inst]
  foreach supply $own {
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
  set domain_name [expr {[dict exists $member [$inst getId]] ? [dict get $member [$inst getId]] : $scope_domain}]
  set expected [expr {[dict exists $primary $domain_name] ? [dict get $primary $domain_name] : "none"}]
  if {$own ne [list $expected]} {
    incr mismatched
    if {$mismatched <= 5} {
      note "  [$inst getName] in [expr {$domain_name eq "" ? "no domain" : $domain_name}] (primary $expected) on $own"
    }
  }
}
dict for {supply count} $supplies {
  note "cells on $supply: $count"
}
note "cells on VDD_SW without the name u_dp.* (no RTL path, joined by connection in the layout flow): $unnamed_switched"
note "cells named u_dp.* not on VDD_SW: $named_elsewhere"
note "cells whose supply is not their domain's primary supply: $mismatched"
if {$named_elsewhere > 0} {
  incr faults
}
if {$mismatched > 0} {
  incr faults
}

# Isolation signal: an always-on net at an input of the valid bit's clamp, the third gate from the top
set clamp_bits 0
foreach inst [$block getInsts] {
  if {[string match {u_clamp.g_bit\[*\].u_gate.u_cell} [frc_plain_name [$inst getName]]]} {
    incr clamp_bits
  }
}
set valid_gate [$block findInst "u_clamp.g_bit\[[expr {$clamp_bits - 3}]\].u_gate.u_cell"]
if {$clamp_bits < 4 || $valid_gate eq "NULL"} {
  note "no clamp of the valid bit among $clamp_bits clamps"
  incr faults
}
set isolations [$block getIsolations]
if {[llength $isolations] == 0} {
  note "no isolation strategy was read"
  incr faults
}
foreach isolation $isolations {
  set signal [$isolation getIsolationSignal]
  set domain_name [[$isolation getPowerDomain] getName]
  note "isolation [$isolation getName] of $domain_name: signal $signal, sense [$isolation getIsolationSense],\
    clamp [$isolation getClampValue], location [$isolation getLocation]"
  set net [$block findNet $signal]
  if {$net eq "NULL"} {
    note "  $signal: no net of the netlist"
    incr faults
    continue
  }
  set drivers {}
  set at_valid_gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {$valid_gate ne "NULL" && [$iterm getInst] eq $valid_gate} {
      lappend at_valid_gate [[$iterm getMTerm] getName]
    }
  }
  set isolation_set ""
  regexp [format {set_isolation\s+%s\s(?:[^\n\\]|\\.)*?-isolation_supply_set\s+(\S+)} [$isolation getName]] $upf - isolation_set
  set isolation_supply [expr {[dict exists $set_power $isolation_set] ? [dict get $set_power $isolation_set] : "none"}]
  if {[llength $drivers] != 1} {
    note "  $signal: net of the netlist with [llength $drivers] driving cells"
    incr faults
    continue
  }
  set driver [lindex $drivers 0]
  set driver_domain [expr {[dict exists $member [$driver getId]] ? [dict get $member [$driver getId]] : $scope_domain}]
  set driver_supply [power_nets $driver]
  note "  $signal: net of the netlist, driven by [$driver getName] in $driver_domain on $driver_supply,\
    at pin [expr {$at_valid_gate eq "" ? "none" : $at_valid_gate}] of the valid bit's clamp\
    [expr {$valid_gate eq "NULL" ? "(not found)" : [$valid_gate getName]}]"
  if {$driver_domain eq $domain_name || $driver_supply ne $isolation_supply} {
    note "  $signal: driven from the isolated domain or off the isolation supply $isolation_supply"
    incr faults
  }
  if {[llength $at_valid_gate] != 1} {
    note "  $signal: not an input of the valid bit's clamp"
    incr faults
  }
}

note [expr {$faults == 0 ? "handoff_upf: PASS" : "handoff_upf: FAIL, $faults names or supplies unresolved"}]
close $report
if {$faults > 0} {
  exit 1
}
