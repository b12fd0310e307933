# frc in IHP SG13G2
export DESIGN_NAME = frc
export DESIGN_NICKNAME = frc
export PLATFORM = ihp-sg13g2

FRC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FRC_ROOT
export NUM_CORES = 6

# Constraints
# The flow reads the shared constraints with scan_en and test_mode free, so shift paths get hold repair.
export FRC_FLOW_SDC = $(FRC_ROOT)/constraints/frc.sdc
export SDC_FILE = $(FRC_FLOW_SDC)

# Libraries and corners
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist \
        RM_IHPSG13_2P_512x16_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

# No pad ring: keep the platform from loading its pad views for a floorplan script
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 2
export FOOTPRINT_TCL = $(FRC_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(FRC_ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(FRC_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FRC_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(FRC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FRC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FRC_ROOT)/flow/supply_pins.tcl

# Scan chains by placement, after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FRC_ROOT)/flow/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3
export FASTROUTE_TCL = $(FRC_ROOT)/flow/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Cells added by repair join the power domain of what they drive, ahead of each legalization
export PRE_RESIZE_TCL = $(FRC_ROOT)/flow/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FRC_ROOT)/flow/domains.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FRC_ROOT)/flow/domains.tcl
export PRE_CTS_TCL = $(FRC_ROOT)/flow/domains.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FRC_ROOT)/flow/global_route_layers.tcl

# Timing repair at both corners
# Repair leaves 0.15 ns of setup slack: the sign-off run keeps a margin of 0.1 ns, and on the binding SRAM
# read paths sign-off's extraction read 0.05 ns less than the flow's own (run record "Sign-off of the
# gated block", trial with the rail status fixes)
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.1
# Repair leaves a fifth of each slew and capacitance limit free: on one clean-checkout layout the extracted
# wires put an SRAM data input 7.7% over its slew limit and an SRAM output 3.6% over its load limit,
# where repair at global route had passed both
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most 8 sinks. The distance
# between tree buffers is left to the tree builder, because a set distance of 100 to 200 um made the
# tree three times deeper here (run record "Clock tree").
export CTS_CLUSTER_SIZE = 8
# Timing repair waits for the constraints to be read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FRC_ROOT)/flow/post_cts.tcl

# Detailed routing and fill, kept apart so that a change there redoes only those stages
include $(FRC_ROOT)/flow/route.mk
