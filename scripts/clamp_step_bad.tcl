# Bad input for release 2.0's clamp input step (flow/frc_2/spares.tcl): the placement stage's input
# database with pin A of the valid bit's clamp moved onto the clamp enable's net, so that both inputs
# carry the enable and neither is the enable alone. The step must stop on it with FLW-0924.
source [file join [file dirname [info script]] .. flow names.tcl]
read_db $::env(FRC_DB_IN)
set block [ord::get_db_block]
set clamp_bits 0
foreach inst [$block getInsts] {
  if {[string match {u_clamp.g_bit\[*\].u_gate.u_cell} [frc_plain_name [$inst getName]]]} {
    incr clamp_bits
  }
}
set gate [$block findInst "u_clamp.g_bit\[[expr {$clamp_bits - 3}]\].u_gate.u_cell"]
if {$gate eq "NULL"} {
  puts "clamp_step_bad: no clamp of the valid bit among $clamp_bits clamps"
  exit 1
}
set b_net [[$gate findITerm B] getNet]
set a_pin [$gate findITerm A]
set a_net [$a_pin getNet]
foreach {pin net} [list B $b_net A $a_net] {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
  }
  puts "clamp_step_bad: [frc_plain_name [$gate getName]]/$pin on [$net getName], driven by $drivers"
}
$a_pin disconnect
$a_pin connect $b_net
puts "clamp_step_bad: A moved onto [$b_net getName]"
write_db $::env(FRC_DB_OUT)
