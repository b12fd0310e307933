# After the floorplan: scan flops, and shared tie cells at the SRAMs
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] tie_groups.tcl]
