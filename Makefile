# Build of frc from the committed sources
# Each stage is redone when the content of its inputs changes. A key file holds a hash of the stage's
# inputs and is rewritten only when that hash changes, so dates alone never start a stage.
SHELL := /bin/bash
BUILD := build/frc
FLOW_WORK := $(BUILD)/flow

include tools/tools.mk

RTL_FILES := rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS := $(RTL_FILES) constraints/frc.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/tie_groups.tcl constraints/frc.sdc \
  flow/floorplan.tcl flow/names.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/domains.tcl \
  flow/pdn.tcl flow/supply_pins.tcl $(wildcard flow/frc.upf)
PLACE_INPUTS := flow/config.mk flow/port_buffers.tcl flow/names.tcl flow/scan_stitch.tcl flow/domains.tcl flow/timing_report.tcl
CTS_INPUTS := flow/config.mk flow/domains.tcl flow/post_cts.tcl flow/timing_report.tcl flow/clock_report.tcl
GRT_INPUTS := flow/config.mk flow/domains.tcl flow/global_route_layers.tcl flow/timing_report.tcl
ROUTE_INPUTS := flow/config.mk flow/route.mk flow/route_rounds.tcl flow/fill_supplies.tcl flow/domains.tcl flow/names.tcl
FINAL_INPUTS := flow/config.mk flow/route.mk flow/timing_report.tcl flow/clock_report.tcl
ROUTE_THREADS := 8

RESULTS := $(call FLOW_RESULTS,$(FLOW_WORK))

.PHONY: all synth floorplan place cts grt route final FORCE
all: final
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done $(BUILD)/placed.def
cts: $(BUILD)/cts.done
grt: $(BUILD)/grt.done
route: $(BUILD)/route.done
final: $(BUILD)/synth.v $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/final.v

# Hash of files $(1) and text $(2), kept only if it changed
define write_key
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Synthesis
$(BUILD)/keys/synth: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/synth/frc.v: $(BUILD)/keys/synth
	rm -rf $(BUILD)/synth.new
	mkdir -p $(BUILD)/synth.new
	$(call SYNTH_CMD,$(BUILD)/synth.new,constraints/frc.sdc,$(RTL_FILES)) > $(BUILD)/synth.new/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.new/synth.log; exit 1; }
	rm -rf $(BUILD)/synth
	mv $(BUILD)/synth.new $(BUILD)/synth
	scripts/cell_count.sh $(BUILD)/synth/frc.v > $(BUILD)/synth/cell_count.txt
	cat $(BUILD)/synth/cell_count.txt

# The netlist where sign-off reads it
$(BUILD)/synth.v: $(BUILD)/synth/frc.v
	cp $< $@

# Floorplan, scan flops and power grid
$(BUILD)/keys/floorplan: $(BUILD)/synth/frc.v FORCE
	$(call write_key,$(BUILD)/synth/frc.v $(FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/floorplan.done: $(BUILD)/keys/floorplan
	rm -f $@ $(BUILD)/place.done
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/frc.v $(RESULTS)/1_2_yosys.v
	cp constraints/frc.sdc $(RESULTS)/1_2_yosys.sdc
	$(call FLOW_CMD,$(FLOW_WORK)) do-1_synth do-floorplan
	touch $@

# Placement and its timing, before and after a round of timing repair
$(BUILD)/keys/place: $(BUILD)/floorplan.done FORCE
	$(call write_key,$(BUILD)/keys/floorplan $(PLACE_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/place.done: $(BUILD)/keys/place
	rm -f $@
	$(call FLOW_CMD,$(FLOW_WORK)) do-place
	cp $(call FLOW_REPORTS,$(FLOW_WORK))/scan_chains.txt $(BUILD)/scan_chains.txt
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  FRC_STAGE=3_place
	$(call FLOW_CMD,$(FLOW_WORK)) do-3_6_place_repair_timing
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing \
	  FRC_STAGE=3_6_place_repair_timing FRC_STAGE_SDC=3_place.sdc
	touch $@

$(BUILD)/placed.def: $(BUILD)/place.done flow/write_def.tcl
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  FRC_STAGE=3_place FRC_DEF=$(abspath $@)

# Clock tree, then timing repair on the built tree, with slack and tree figures
$(BUILD)/keys/cts: $(BUILD)/place.done FORCE
	$(call write_key,$(BUILD)/keys/place $(CTS_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/cts.done: $(BUILD)/keys/cts
	rm -f $@
	$(call FLOW_CMD,$(FLOW_WORK)) do-cts
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=4_timing \
	  FRC_STAGE=4_cts FRC_TREE=1
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock \
	  FRC_STAGE=4_cts
	touch $@

# Global route with its repair, and slack on its wires
$(BUILD)/keys/grt: $(BUILD)/cts.done FORCE
	$(call write_key,$(BUILD)/keys/cts $(GRT_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/grt.done: $(BUILD)/keys/grt
	rm -f $@
	$(call FLOW_CMD,$(FLOW_WORK)) do-grt
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=5_1_timing \
	  FRC_STAGE=5_1_grt FRC_TREE=1 FRC_ROUTED=1
	touch $@

# Detailed route, further calls while violations remain, and fill cells
$(BUILD)/keys/route: $(BUILD)/grt.done FORCE
	$(call write_key,$(BUILD)/keys/grt $(ROUTE_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/route.done: $(BUILD)/keys/route
	rm -f $@ $(BUILD)/final.done
	$(call FLOW_CMD,$(FLOW_WORK)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_THREADS)
	touch $@

# Final report with extracted parasitics, the final DEF and netlist, and the GDS with the SRAMs merged
$(BUILD)/keys/final: $(BUILD)/route.done FORCE
	$(call write_key,$(BUILD)/keys/route $(FINAL_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/final.done: $(BUILD)/keys/final
	rm -f $@
	$(call FLOW_CMD,$(FLOW_WORK)) do-finish do-gds
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  FRC_STAGE=6_1_fill FRC_TREE=1 FRC_EXTRACT=1
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock \
	  FRC_STAGE=6_1_fill FRC_EXTRACT=1
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	touch $@

$(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.done

# Checks of every landing: unit tests, bench, coverage and mutants, the flow through routing and GDS,
# the early sign-off run, sign-off's layout and timing checks on the routed layout, the floorplan check,
# the equivalence of the final netlist and the scan shift
.PHONY: ci
ci:
	scripts/ci.sh
include tools/equivalence.mk

# Walking-one shift through every scan chain of the final netlist
.PHONY: scan-walk
scan-walk: $(BUILD)/final.def
	scripts/scan_walk.sh

# Power-down and power-up of the final netlist in four states, with the switched region unknown while
# its rail is off; POWER_NETLIST takes another netlist, such as a copy with a clamp broken
POWER_NETLIST ?= $(BUILD)/final.v
POWER_DEF ?= $(BUILD)/final.def
.PHONY: power-sim
power-sim: $(POWER_NETLIST) $(POWER_DEF)
	NETLIST=$(POWER_NETLIST) DEF=$(POWER_DEF) scripts/power_sim.sh

# Static IR drop of each rail from its own feed points at 1.25 times the workload's power, from the
# instance powers of the last sign-off run
SIGNOFF_OUT := build/signoff/frc
.PHONY: ir
ir: $(BUILD)/final.done
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=6_ir \
	  FRC_POWER=$(abspath $(SIGNOFF_OUT))/power/instances.tsv FRC_IR_REPORT=$(abspath $(BUILD))/ir_drop.txt
	cat $(BUILD)/ir_drop.txt

# Everything from a clean checkout to GDS, the whole sign-off run, and the project's own checks:
# the scan shift on the final netlist and the IR drop at 1.25 times the workload. Outside CI.
.PHONY: signoff
signoff: final
	rm -rf $(SIGNOFF_OUT)
	mkdir -p $(dir $(SIGNOFF_OUT))
	set -o pipefail; status=0; \
	signoff run signoff/frc.toml --out $(SIGNOFF_OUT) -j 8 | tee $(SIGNOFF_OUT).log || status=1; \
	$(MAKE) --no-print-directory scan-walk || status=1; \
	$(MAKE) --no-print-directory ir || status=1; \
	tail -1 $(SIGNOFF_OUT).log; \
	exit $$status
