# Ahead of the first repair: domains, and the port buffers kept
# Timing repair had taken out the buffers behind s_axis_tdata[56] and [58] and put an a22oi gate
# straight on each port, which sign-off's electrical check fails (run record "Detailed route"). The
# buffers that the flow put at each signal port are therefore held as they are.
source [file join [file dirname [info script]] domains.tcl]

set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr held
  }
}
puts "frc ports: $held port buffers held"
