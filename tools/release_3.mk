# Tool commands of release 3.0's layout
# The tree's leaves aim at a slew of 0.25 ns in place of the libraries' 92.5 ps, and the cells that drive
# them are small inverters, which took the clock network from 23.8 to about 20 mW (run record
# "Release 3.0", trials t4, t8 and t15). Global placement and the first sizing take the workload's power
# from a port VCD of the bench's workload run, which registers line up by (trial t17); in the repair
# steps it cost setup without a saving that held (trials t12, t18).
R3_TREE_ARGS := -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.25 -sink_clustering_buffer {sg13g2_inv_2 sg13g2_inv_4}
R3_OPT_ARGS := -area_per_power 1
R3_POWER_HOOK := $(CURDIR)/tools/power_test.tcl
R3_POWER_STEPS := place resize

$(R3)/power_test/workload_ports.vcd: $(R3)/src.done tools/power_test_vcd.sh flow/frc_3/workload_ports.sv
	tools/power_test_vcd.sh $(R3)/design.json $(R3)/power_test

FLOW_CMD_3 = $(call FLOW_CMD,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/frc_3/config.mk CTS_ARGS='$(R3_TREE_ARGS)' \
  FRC_POWER_HOOK=$(R3_POWER_HOOK) FRC_POWER_VCD=$(abspath $(R3))/power_test/workload_ports.vcd \
  FRC_OPT_ARGS='$(R3_OPT_ARGS)' FRC_POWER_STEPS='$(R3_POWER_STEPS)'
