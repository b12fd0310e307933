# Liberty view of the final layout at one corner, from that corner's own parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set handoff $::env(FRC_HANDOFF)
set corner $::env(FRC_CORNER)
read_spef $handoff/frc_$corner.spef

# A driving cell on the ports would be counted into every arc of the model, so these constraints
# have none.
set ::clock_tree_built 1
read_sdc $::env(FRC_VIEW_SDC)

# The model would take a source latency in as well
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name frc_$corner $handoff/frc_$corner.lib
