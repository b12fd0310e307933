# frc release 3.0: release 2.0's settings on 3.0's netlist, with the clock tree and repairs set for power
include $(FRC_ROOT)/flow/config.mk

# Floorplan by 2.0's rule on 3.0's netlist, spares included
export FOOTPRINT_TCL = $(FRC_ROOT)/flow/frc_3/floorplan.tcl

# Spare cells by 2.0's plan, then the scan chains, after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FRC_ROOT)/flow/frc_3/spares.tcl

# Repair margins, release 2.0's (run record "Release 2.0", run G)
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.15

# Constraints with the rail status bound past the rail flag
export FRC_FLOW_SDC = $(FRC_ROOT)/flow/frc_3/flow.sdc
export SDC_FILE = $(FRC_FLOW_SDC)

# Feed points and the vias onto SRAM supply bars that the grid leaves unreached
export POST_PDN_TCL = $(FRC_ROOT)/flow/frc_3/post_pdn.tcl

# Steps that place, size and repair take the workload's power into account where the flow gives it
export PRE_GLOBAL_PLACE_TCL = $(FRC_ROOT)/flow/frc_3/pre_global_place.tcl
export PRE_RESIZE_TCL = $(FRC_ROOT)/flow/frc_3/pre_resize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FRC_ROOT)/flow/frc_3/pre_repair.tcl
export PRE_CTS_TCL = $(FRC_ROOT)/flow/frc_3/pre_repair.tcl
export POST_CTS_TCL = $(FRC_ROOT)/flow/frc_3/post_cts.tcl

# Diodes at the SRAMs' signal inputs ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(FRC_ROOT)/flow/frc_3/pre_global_route.tcl
