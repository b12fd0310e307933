# Tool commands for the top-level Makefile
# Synthesis is gatesyn, the layout stages are the stock ORFS flow run by laypnr.
THREADS := 6

TOOL_VERSIONS = $(shell gatesyn --version; laypnr -version)

# Synthesis: OUT_DIR SDC RTL_FILES..
SYNTH_CMD = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3)

# Clock tree: laypnr's tree builder spends skew on slack unless -max_skew bounds it, and CTS_ARGS
# replaces the flow's arguments, so the leaf cluster size of 8 is given again.
TREE_ARGS := -sink_clustering_size 8 -max_skew 0.3

# Stock flow
FLOW_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FRC_ROOT=$(CURDIR) \
  WORK_HOME=$(abspath $(1)) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(THREADS) \
  CTS_ARGS='$(TREE_ARGS)'

FLOW_RESULTS = $(1)/results/ihp-sg13g2/frc/base
FLOW_REPORTS = $(1)/reports/ihp-sg13g2/frc/base
FLOW_LOGS = $(1)/logs/ihp-sg13g2/frc/base

# Testbench runs of the design.json beside the script's folder: [SEED] [PLUSARGS FILTER]
BENCH_SIM := tools/sim_poppy.sh
