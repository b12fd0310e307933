# Repair on the built tree, as in 1.0, in a session that knows the workload's power
set ::frc_power_step cts
source $::env(FRC_ROOT)/flow/frc_3/workload_power.tcl

# Sharp clock edges at the SRAMs
# The tree aims at slow edges to save power, and an SRAM's access time grows with the slew at its clock
# pin, so the cell that drives each SRAM clock pin is sized up to the eightfold drive of its kind.
set block [ord::get_db_block]
set sized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master -> kind drive] && $drive < 8} {
        replace_cell [$cell getName] ${kind}_8
        incr sized
      }
    }
  }
}
puts "frc post_cts: $sized clock drivers of SRAM clock pins sized up"

source $::env(FRC_ROOT)/flow/post_cts.tcl
