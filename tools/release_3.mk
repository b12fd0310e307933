# Tool commands of release 3.0's layout
# The tree is built with inverters alone where it can, since a buffer here costs three to four times an
# inverter's internal power (run record "Release 3.0", analysis), and placement and repair take the
# workload's power from a port VCD of the bench's workload run.
R3_TREE_ARGS := -sink_clustering_size 8 -max_skew 0.3
R3_OPT_ARGS := -area_per_power 1
R3_POWER_HOOK := $(CURDIR)/tools/power_test.tcl
R3_POWER_STEPS := place resize repair cts route

$(R3)/power_test/workload_ports.vcd: $(R3)/src.done tools/power_test_vcd.sh flow/frc_3/workload_ports.sv
	tools/power_test_vcd.sh $(R3)/design.json $(R3)/power_test

FLOW_CMD_3 = $(call FLOW_CMD,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/frc_3/config.mk CTS_ARGS='$(R3_TREE_ARGS)' \
  FRC_POWER_HOOK=$(R3_POWER_HOOK) FRC_POWER_VCD=$(abspath $(R3))/power_test/workload_ports.vcd \
  FRC_OPT_ARGS='$(R3_OPT_ARGS)' FRC_POWER_STEPS='$(R3_POWER_STEPS)'
