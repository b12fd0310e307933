# Worst setup and hold slack at every port of the flat block, at one corner under one set of constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(FRC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FRC_PORT_SDC)

source $::env(FRC_ROOT)/flow/port_slack.tcl
write_port_slacks $::env(FRC_PORT_SLACK)
