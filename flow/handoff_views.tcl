# Liberty view of the final layout at one corner in one mode, from that corner's own parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(FRC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FRC_VIEW_SDC)

# The model would take a source latency in as well
set_clock_latency -source 0 [all_clocks]
set view $::env(FRC_VIEW)
write_timing_model -library_name [file rootname [file tail $view]] $view
