# Supplies of the fill cells, by the region they stand in
# The stock connection rules give every fill cell VDD, which cut 31,698 pieces of VDD off in the
# switched region (run record "Detailed route"). The fill cells there take the prefix u_dp., so that
# the rules themselves give them VDD_SW whenever the flow connects supplies again.
# Routed cells keep their places: the domain procs are read without the assignment that moves cells
set ::frc_routed 1
source [file join [file dirname [info script]] domains.tcl]

set block [ord::get_db_block]
set region_box [lindex [[$block findRegion u_dp] getBoundaries] 0]
set switched 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [$region_box xMin] && ![string match u_dp.* [$inst getName]]} {
    $inst rename "u_dp.[$inst getName]"
    incr switched
  }
}
global_connect
frc_connect_supplies

set on_switched 0
set supply [$block findNet VDD_SW]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] && [[$inst findITerm VDD] getNet] eq $supply} {
    incr on_switched
  }
}
puts "frc fill: $switched fill cells renamed into u_dp, $on_switched fill cells on VDD_SW"
if {$on_switched != $switched} {
  error "frc fill: $switched fill cells stand in the switched region but $on_switched take VDD_SW"
}

# The stock fill step writes its database before this hook runs
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
