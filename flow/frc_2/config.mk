# frc release 2.0: release 1.0's settings, with its own outline and spare cells
include $(FRC_ROOT)/flow/config.mk

# Floorplan at the target utilization, spares included
export FOOTPRINT_TCL = $(FRC_ROOT)/flow/frc_2/floorplan.tcl

# Spare cells by placement, then the scan chains, after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FRC_ROOT)/flow/frc_2/spares.tcl
