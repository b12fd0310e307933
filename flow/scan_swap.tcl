# Scan flops in place of the plain ones
# Runs after the floorplan and before the power grid, and keeps each flop in its domain's group.
# Each scan input loops back to the flop's own output until the chains are stitched after the first
# global placement, so placed timing already sees the scan flop, its enable load and a short scan path.
set block [ord::get_db_block]
set db [ord::get_db]
# Each plain flop takes the scan flop of the same drive, since timing repair at the floorplan can
# have sized a plain flop up
set scan_masters [dict create]
foreach drive {1 2} {
  dict set scan_masters [$db findMaster sg13g2_dfrbpq_$drive] [$db findMaster sg13g2_sdfrbpq_$drive]
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_masters $master]} {
    if {[regexp {^sg13g2_(dfr|sdfbb|sdfrbp_|dlh|dll)} [$master getName]]} {
      lappend other_flops "[$inst getName] ([$master getName])"
    }
    continue
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach term {D CLK RESET_B Q} {
    dict set connections $term [[$inst findITerm $term] getNet]
  }

  # Unread flop: give its output a net so the scan input has one
  if {[dict get $connections Q] eq "NULL"} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $scan_masters $master] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {term net} $connections {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
if {[llength $other_flops]} {
  utl::error FLW 901 "Scan swap: flops of another kind remain: [lrange $other_flops 0 9]"
}

# Exceptions that named the old flops were dropped with them, so the constraints are read again
read_sdc $::env(FRC_FLOW_SDC)
