# After the grid: the feed points, then vias onto SRAM supply bars that the grid leaves without one
# On 2.0's first outline two VSS bars of the northmost output buffer had no via, as four VDD bars of the
# same buffer had on release 1.0's.
source $::env(FRC_ROOT)/flow/supply_pins.tcl
source $::env(FRC_ROOT)/flow/macro_supply_vias.tcl
