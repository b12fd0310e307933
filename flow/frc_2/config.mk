# frc release 2.0: release 1.0's settings, with its own outline and spare cells
include $(FRC_ROOT)/flow/config.mk

# Floorplan at the target utilization, spares included
export FOOTPRINT_TCL = $(FRC_ROOT)/flow/frc_2/floorplan.tcl

# Spare cells by placement, then the scan chains, after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FRC_ROOT)/flow/frc_2/spares.tcl

# Repair margins
# With 1.0's margins of 0.15 and 0.1 ns, 2.0's first layout signed off at +0.102 ns of setup on a line
# buffer SRAM read, whose data crossed about 500 um through one small buffer, and +0.089 ns of hold on a
# scan hop, both under release 1.1's +0.141 and +0.091 ns. The flow read that setup path 0.033 ns better
# than sign-off, so repair keeps 0.2 ns of setup. With a hold margin of 0.12 ns the flow left every hold
# endpoint at 0.12 ns or more by the global route's estimate, and sign-off's extraction took up to 0.031 ns
# off that (the same scan hop, +0.089 ns), so hold repair keeps 0.15 ns (run record "Release 2.0", run G).
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.15

# Constraints with the rail status bound past the rail flag
export FRC_FLOW_SDC = $(FRC_ROOT)/flow/frc_2/flow.sdc
export SDC_FILE = $(FRC_FLOW_SDC)

# Feed points and the vias onto SRAM supply bars that the grid leaves unreached
export POST_PDN_TCL = $(FRC_ROOT)/flow/frc_2/post_pdn.tcl

# Diodes at the SRAMs' signal inputs ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(FRC_ROOT)/flow/frc_2/pre_global_route.tcl
