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

# Checks of every landing: unit tests, bench, coverage and mutants, the commit mutant proof, the flow through routing and GDS,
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

# The surviving mutant of the commit register's load enable, proved to change no table write
.PHONY: coef-commit-proof
coef-commit-proof:
	scripts/coef_commit_proof.sh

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
# BUILD FLOW_WORK SIGNOFF_OUT
define ir_solve
	rm -rf $(1)/ir
	mkdir -p $(1)/ir
	$(call FLOW_CMD,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=6_ir \
	  FRC_POWER=$(abspath $(3))/power/instances.tsv FRC_IR_REPORT=$(abspath $(1))/ir_drop.txt \
	  FRC_IR_MAPS=$(abspath $(1))/ir
endef

.PHONY: ir
ir: $(BUILD)/final.done
	$(call ir_solve,$(BUILD),$(FLOW_WORK),$(SIGNOFF_OUT))
	cat $(BUILD)/ir_drop.txt

# Every supply pin shape of the SRAMs reached by a via of the grid
.PHONY: macro-supplies
macro-supplies: $(BUILD)/final.done
	$(call FLOW_CMD,$(FLOW_WORK)) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_macro_supplies

# Antenna check of the final GDS with a stricter copy of the kit's antenna deck, written at run time, in
# which a driver or diode protects a gate only from the layer that joins it on (about 30 minutes on four
# threads). eco-antenna-strict checks release 1.1's GDS, and antenna-strict-bad passes only if the check
# fails on a small GDS whose gate the kit's own deck takes as protected by a driver joined on Metal2.
ANTENNA_THREADS := 4
.PHONY: antenna-strict eco-antenna-strict antenna-strict-bad
antenna-strict: $(BUILD)/final.done
	scripts/antenna_strict.sh $(BUILD)/final.gds frc $(BUILD)/antenna_strict $(ANTENNA_THREADS)

antenna-strict-bad:
	mkdir -p build/antenna_bad
	python3 scripts/antenna_bad_gds.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  build/antenna_bad/antenna_bad.gds
	if scripts/antenna_strict.sh build/antenna_bad/antenna_bad.gds antenna_bad build/antenna_bad 2 \
	  > build/antenna_bad/check.txt; then cat build/antenna_bad/check.txt; echo "antenna-strict-bad: the check passed a bad GDS"; exit 1; fi
	cat build/antenna_bad/check.txt
	grep -q "^antenna_report:   'Ant.b_Metal1': " build/antenna_bad/check.txt
	@echo "antenna-strict-bad: PASS, the check failed the bad GDS on Ant.b_Metal1"

# Pictures in doc/images: the routed layout, placement density, routing congestion and each rail's IR
# drop, from the final layout and the voltage maps of the IR solve
IMAGES := doc/images
IR_RAILS := VDD VDD_SW VSS
IR_MAPS := $(foreach rail,$(IR_RAILS),$(BUILD)/ir/$(rail).csv)

$(IR_MAPS) &: $(BUILD)/final.done flow/ir_drop.tcl $(SIGNOFF_OUT)/power/instances.tsv
	$(call ir_solve,$(BUILD),$(FLOW_WORK),$(SIGNOFF_OUT))

# The heat maps need OpenROAD's own GUI, so the run target gets openroad in place of the layout tool.
.PHONY: pictures
pictures: $(BUILD)/final.def $(BUILD)/final.gds $(IR_MAPS)
	klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/final.gds -rd out=$(IMAGES)/frc_routed.png -rd height=900
	$(call FLOW_CMD,$(FLOW_WORK)) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=6_pictures \
	  FRC_DEF=$(abspath $(BUILD))/final.def FRC_IMAGES=$(abspath $(IMAGES))
	for rail in $(IR_RAILS); do \
	  klayout -zz -r scripts/ir_map.py -rd voltages=$(BUILD)/ir/$$rail.csv -rd sources=$(BUILD)/ir/$$rail.sources \
	    -rd gds=$(BUILD)/final.gds -rd rail=$$rail -rd out=$(IMAGES)/frc_ir_$$rail.png || exit 1; \
	done
	ls -l $(IMAGES)

# Everything from a clean checkout to GDS for the six releases, the whole sign-off run of each, and the
# project's own checks on each layout: the scan shift, the IR drop at 1.25 times the workload and the
# power-down simulation, from release 1.1 on also the SRAM supply check and the rail bound, and from 2.0 on
# the spare map. Each release's checks run beside the next release's sign-off run. Outside CI.
# SIGNOFF_ARGS passes more options to every sign-off run, such as --record.
# The checks' make calls are told not to remake any layout, so that no two of them rewrite a stage key at
# once.
SIGNOFF_CHECKS := build/signoff/checks
LAYOUTS_MADE = -o $(BUILD)/final.done -o $(ECO)/layout.done -o $(ECO)/src.done -o $(R2)/final.done \
  -o $(R21)/layout.done -o $(R21)/src.done -o $(R3)/final.done -o $(R3)/src.done -o $(R31)/final.done \
  -o $(R31)/src.done

.PHONY: signoff release-checks eco-checks
signoff: final eco frc-2 frc-2-1 frc-3 frc-3-1
	rm -rf $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(R2_SIGNOFF_OUT) $(R21_SIGNOFF_OUT) $(R3_SIGNOFF_OUT) $(R31_SIGNOFF_OUT) \
	  $(SIGNOFF_CHECKS)
	mkdir -p $(SIGNOFF_CHECKS)
	set -o pipefail; status=0; \
	signoff run signoff/frc.toml --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT).log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) release-checks > $(SIGNOFF_CHECKS)/frc.log 2>&1 & release=$$!; \
	signoff run signoff/frc_eco.toml --out $(ECO_SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(ECO_SIGNOFF_OUT).log \
	  || status=1; \
	wait $$release || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) eco-checks > $(SIGNOFF_CHECKS)/frc_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/frc_2.toml --out $(R2_SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(R2_SIGNOFF_OUT).log \
	  || status=1; \
	wait $$eco || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-2-checks > $(SIGNOFF_CHECKS)/frc_2.log 2>&1 & r2=$$!; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-2-1-checks-layout > $(SIGNOFF_CHECKS)/frc_2_1.log 2>&1 & r21=$$!; \
	signoff run signoff/frc_2_1.toml --out $(R21_SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(R21_SIGNOFF_OUT).log \
	  || status=1; \
	wait $$r2 || status=1; \
	wait $$r21 || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-2-1-ir 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_2_1.log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-2-1-power-split 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_2_1.log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-checks-layout > $(SIGNOFF_CHECKS)/frc_3.log 2>&1 & r3=$$!; \
	signoff run signoff/frc_3.toml --out $(R3_SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(R3_SIGNOFF_OUT).log \
	  || status=1; \
	wait $$r3 || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-ir 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_3.log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-power-split 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_3.log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-checks-layout > $(SIGNOFF_CHECKS)/frc_3_1.log 2>&1 & r31=$$!; \
	signoff run signoff/frc_3_1.toml --out $(R31_SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(R31_SIGNOFF_OUT).log \
	  || status=1; \
	wait $$r31 || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-ir 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_3_1.log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-power-split 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_3_1.log || status=1; \
	echo "release 1.0 checks:"; grep -E '^(scan_walk|power_sim|VDD|VSS|make)' $(SIGNOFF_CHECKS)/frc.log; \
	echo "release 1.1 checks:"; grep -E '^(scan_walk|power_sim|VDD|VSS|macro_supplies|rail_clear_timing|make)' $(SIGNOFF_CHECKS)/frc_eco.log; \
	echo "release 2.0 checks:"; grep -E '^(scan_walk|power_sim|VDD|VSS|macro_supplies|rail_clear_timing|spare_map|make)' $(SIGNOFF_CHECKS)/frc_2.log; \
	echo "release 2.1 checks:"; grep -E '^(\[.*Verdict|scan_walk|power_sim|late fall|VDD|VSS|macro_supplies|rail_clear_timing|spare_map|frc-2-1-spares-bad|power-up-miss|make)' \
	  $(SIGNOFF_CHECKS)/frc_2_1.log; \
	echo "release 3.0 checks:"; grep -E '^(\[.*Verdict|bench_locked|gate_enables|feed_points|scan_walk|power_sim|late fall|VDD|VSS|macro_supplies|rail_clear_timing|spare_map|frc-3-.*-bad|units|make)' \
	  $(SIGNOFF_CHECKS)/frc_3.log; \
	echo "release 3.1 checks:"; grep -E $(R31_CHECK_LINES) $(SIGNOFF_CHECKS)/frc_3_1.log; \
	tail -1 $(SIGNOFF_OUT).log; \
	tail -1 $(ECO_SIGNOFF_OUT).log; \
	tail -1 $(R2_SIGNOFF_OUT).log; \
	tail -1 $(R21_SIGNOFF_OUT).log; \
	tail -1 $(R3_SIGNOFF_OUT).log; \
	tail -1 $(R31_SIGNOFF_OUT).log; \
	exit $$status

# Release 3.1 alone from a clean checkout: its layout, its whole sign-off run and its own checks, with the
# summary lines of the checks. SIGNOFF_ARGS passes more options to the sign-off run.
R31_CHECK_LINES = '^(\[.*Verdict|gate_enables|feed_points|scan_walk|power_sim|late fall|VDD|VSS|macro_supplies|rail_clear_timing|spare_map|frc-3-1-.*-bad|units|faults|reset_paths|make)'
.PHONY: signoff-3-1
signoff-3-1: frc-3-1
	rm -rf $(R31_SIGNOFF_OUT) $(SIGNOFF_CHECKS)/frc_3_1.log
	mkdir -p $(SIGNOFF_CHECKS)
	set -o pipefail; status=0; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-checks-layout > $(SIGNOFF_CHECKS)/frc_3_1.log 2>&1 & r31=$$!; \
	signoff run signoff/frc_3_1.toml --out $(R31_SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee $(R31_SIGNOFF_OUT).log \
	  || status=1; \
	wait $$r31 || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-ir 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_3_1.log || status=1; \
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-power-split 2>&1 | tee -a $(SIGNOFF_CHECKS)/frc_3_1.log || status=1; \
	echo "release 3.1 checks:"; grep -E $(R31_CHECK_LINES) $(SIGNOFF_CHECKS)/frc_3_1.log; \
	tail -1 $(R31_SIGNOFF_OUT).log; \
	exit $$status

# Each check runs even when one before it fails
release-checks:
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) -k scan-walk ir power-sim

eco-checks:
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) -k eco-scan-walk eco-ir eco-power-sim eco-macro-supplies eco-rail-timing

# Clock gates of the final netlist and the share of registers behind them; with the last sign-off run's
# instance powers, the power split into clock, sequential, combinational and macro
.PHONY: gating power-split
gating: $(BUILD)/final.v
	python3 scripts/clock_gates.py $(BUILD)/final.v | tee $(BUILD)/clock_gates.txt

power-split: $(BUILD)/final.v
	python3 scripts/clock_gates.py $(BUILD)/final.v --power $(SIGNOFF_OUT)/power/instances.tsv | tee $(BUILD)/power_split.txt

# Hand-off views of the final layout that HANDOFF_BUILD holds (build/frc unless given, such as an ECO's
# build), into its handoff folder: the merged GDS, the abstract, Liberty and parasitics of the slow, typical
# and fast corners, the netlist with and without supplies, standalone constraints of each mode and the
# power intent. They read the layout and do not rebuild it, so run make final (or the ECO) first. They
# depend only on the flow's results, never on a stage's key.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/handoff.work
HANDOFF_FLOW_WORK := $(HANDOFF_BUILD)/flow
HANDOFF_RESULTS := $(call FLOW_RESULTS,$(HANDOFF_FLOW_WORK))
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bypass shift
HANDOFF_THREADS := 2

# Timing views: func for the chip's own timing, shift as a separate test view
HANDOFF_VIEW_MODES := func shift
handoff_view = $(HANDOFF)/frc$(if $(filter func,$(1)),,_$(1))_$(2).lib
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(mode),$(corner))))

HANDOFF_FILES := $(HANDOFF)/frc.gds $(HANDOFF)/frc.lef $(HANDOFF)/frc.v $(HANDOFF)/frc_pg.v $(HANDOFF)/frc.upf \
  $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/frc_$(mode).sdc)

# Parasitics by corner as sign-off takes them: the flow's own extraction at the typical corner, and the
# same with every capacitance 12% higher at the slow corner and 12% lower at the fast
SPEF_CAP_UNIT_slow := 1.12
SPEF_CAP_UNIT_fast := 0.88

# One corner's libraries in a session, the typical ones named after the slow ones
HANDOFF_FLOW = $(call FLOW_CMD,$(HANDOFF_FLOW_WORK)) run NUM_CORES=$(HANDOFF_THREADS) FRC_HANDOFF=$(abspath $(HANDOFF)) \
  TYP_LIB_FILES='$$(subst slow_1p08V_125C,typ_1p20V_25C,$$(SLOW_LIB_FILES))'

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	ls -l $(HANDOFF)

$(HANDOFF_WORK)/abstract.done: $(HANDOFF_RESULTS)/6_final.odb flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  FRC_RAW_LEF=$(abspath $(HANDOFF_WORK))/raw.lef
	touch $@

$(HANDOFF)/frc_pg.v: $(HANDOFF_WORK)/abstract.done

$(HANDOFF)/frc_typ.spef: $(HANDOFF_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frc_slow.spef $(HANDOFF)/frc_fast.spef: $(HANDOFF)/frc_%.spef: $(HANDOFF)/frc_typ.spef
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAP_UNIT_$*) PF/' $< > $@.new
	head -30 $@.new | grep -qx '\*C_UNIT $(SPEF_CAP_UNIT_$*) PF'
	mv $@.new $@

$(HANDOFF)/frc.lef: $(HANDOFF_WORK)/abstract.done $(HANDOFF_RESULTS)/6_final.def scripts/handoff_lef.py scripts/feed_points.py
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/raw.lef $(HANDOFF_RESULTS)/6_final.def $@

# The views are written from the sign-off modes' own constraints, so that case analysis holds the test
# controls as the block's timing does. A driving cell on the ports would be counted into every arc of the
# model, so the copies that the views read have none.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/view_constraints
$(HANDOFF_VIEW_SDC)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@.new
	! grep -n 'set_driving_cell' $@.new
	mv $@.new $@

# One router session a view, with only that corner's libraries and parasitics
define view_rule
$(call handoff_view,$(1),$(2)): $(HANDOFF)/frc_$(2).spef $(HANDOFF_VIEW_SDC)/$(1).sdc $(HANDOFF_VIEW_SDC)/frc.sdc flow/handoff_views.tcl
	$$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_view_$(1)_$(2) \
	  CORNERS=$(2) FRC_SPEF=$$(abspath $(HANDOFF))/frc_$(2).spef FRC_VIEW_SDC=$$(abspath $(HANDOFF_VIEW_SDC))/$(1).sdc \
	  FRC_VIEW=$$(abspath $$@)
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

# Clock arrival at each mode's reference registers, at the slow and the fast corner
define arrival_rule
$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt: $(HANDOFF)/frc_$(2).spef flow/handoff_arrivals.tcl constraints/$(1).sdc constraints/frc.sdc
	$$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/handoff_arrivals.tcl RUN_LOG_NAME_STEM=handoff_arrivals_$(1)_$(2) \
	  CORNERS=$(2) FRC_SPEF=$(abspath $(HANDOFF))/frc_$(2).spef FRC_MODE_SDC=$(CURDIR)/constraints/$(1).sdc \
	  FRC_ARRIVALS=$$(abspath $$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call arrival_rule,$(mode),$(corner)))))

$(HANDOFF)/frc_%.sdc: $(HANDOFF_WORK)/arrivals_%_slow.txt $(HANDOFF_WORK)/arrivals_%_fast.txt scripts/handoff_sdc.tcl \
  constraints/%.sdc constraints/frc.sdc
	tclsh scripts/handoff_sdc.tcl constraints/$*.sdc $(word 1,$^) $(word 2,$^) $@

$(HANDOFF)/frc.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frc.v: $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# The floorplan's power intent names the RTL's hierarchy, which the flat netlist has lost, so the hand-off's
# copy names the cells on VDD_SW and the clamp enable's net of this netlist
$(HANDOFF)/frc.upf: flow/frc.upf $(HANDOFF)/frc_pg.v scripts/handoff_upf.py
	python3 scripts/handoff_upf.py flow/frc.upf $(HANDOFF)/frc_pg.v $@

# Read-back of the abstract and the Liberty views in a small wrapper that OpenROAD places and times, against
# the flat block's port slacks under the mode's own and the standalone constraints, in every mode at every
# corner. func and bypass read the func view, shift the shift view. A record for runs/handoff.rst, outside CI.
READBACK := $(HANDOFF_WORK)/readback
KIT_CELL_LIB_slow := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_LIB_typ := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_LIB_fast := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
readback_view = $(call handoff_view,$(if $(filter shift,$(1)),shift,func),$(2))
READBACK_COMPARES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/$(mode)_$(corner).txt))

define readback_rule
$(READBACK)/$(1)_$(2).txt: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF)/frc.lef $(call readback_view,$(1),$(2)) \
  $(HANDOFF)/frc_$(2).spef $(HANDOFF)/frc_$(1).sdc constraints/$(1).sdc constraints/frc.sdc flow/handoff_ports.tcl flow/port_slack.tcl scripts/handoff_readback.tcl scripts/handoff_compare.py
	rm -rf $(READBACK)/$(1)_$(2)
	mkdir -p $(READBACK)/$(1)_$(2)
	$$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/handoff_ports.tcl RUN_LOG_NAME_STEM=handoff_ports_$(1)_$(2) CORNERS=$(2) \
	  FRC_SPEF=$(abspath $(HANDOFF))/frc_$(2).spef FRC_PORT_SDC=$(CURDIR)/constraints/$(1).sdc \
	  FRC_PORT_SLACK=$(abspath $(READBACK))/$(1)_$(2)/flat.tsv > $(READBACK)/$(1)_$(2)/flat.log 2>&1
	$$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/handoff_ports.tcl RUN_LOG_NAME_STEM=handoff_ports_standalone_$(1)_$(2) CORNERS=$(2) \
	  FRC_SPEF=$(abspath $(HANDOFF))/frc_$(2).spef FRC_PORT_SDC=$(abspath $(HANDOFF))/frc_$(1).sdc \
	  FRC_PORT_SLACK=$(abspath $(READBACK))/$(1)_$(2)/standalone.tsv > $(READBACK)/$(1)_$(2)/standalone.log 2>&1
	FRC_HANDOFF=$(abspath $(HANDOFF)) FRC_VIEW=$$(abspath $(call readback_view,$(1),$(2))) FRC_MODE=$(1) \
	  FRC_WORK=$(abspath $(READBACK))/$(1)_$(2) FRC_CELL_LIB=$(KIT_CELL_LIB_$(2)) \
	  FRC_PORT_SLACK=$(abspath $(READBACK))/$(1)_$(2)/wrapper.tsv \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_readback.tcl \
	  > $(READBACK)/$(1)_$(2)/wrapper.log 2>&1 || { tail -20 $(READBACK)/$(1)_$(2)/wrapper.log; exit 1; }
	echo "$(2) corner, mode $(1)" > $$@.new
	python3 scripts/handoff_compare.py standalone=$(READBACK)/$(1)_$(2)/standalone.tsv \
	  wrapper=$(READBACK)/$(1)_$(2)/wrapper.tsv flat=$(READBACK)/$(1)_$(2)/flat.tsv >> $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_rule,$(mode),$(corner)))))

.PHONY: handoff-readback
handoff-readback: $(READBACK_COMPARES)
	cat $^ > $(READBACK)/compare.txt
	cat $(READBACK)/compare.txt

# The abstract's pins against the GDS's pin shapes and labels, both ways
.PHONY: handoff-pins
handoff-pins: $(HANDOFF)/frc.lef $(HANDOFF)/frc.gds scripts/handoff_pins.py
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_pins.py $(HANDOFF)/frc.lef $(HANDOFF)/frc.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  > $(HANDOFF_WORK)/pins.txt || { cat $(HANDOFF_WORK)/pins.txt; exit 1; }
	cat $(HANDOFF_WORK)/pins.txt

# The abstract's antenna figures as the router reads them
.PHONY: handoff-antenna
handoff-antenna: $(HANDOFF)/frc.lef scripts/handoff_antenna.py
	mkdir -p $(HANDOFF_WORK)
	openroad -python -no_splash scripts/handoff_antenna.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(HANDOFF)/frc.lef > $(HANDOFF_WORK)/antenna.txt || { cat $(HANDOFF_WORK)/antenna.txt; exit 1; }
	cat $(HANDOFF_WORK)/antenna.txt

# Clock arrival at every register at the slow corner in func, with the clock path of each clock's earliest
# and latest register and of those that CLOCK_SINKS_TRACE names, to read where sign-off's clock skew comes
# from
CLOCK_SINKS_TRACE ?=
.PHONY: clock-sinks
clock-sinks: $(HANDOFF_WORK)/clock_sinks_slow.txt
	grep '^#' $<

$(HANDOFF_WORK)/clock_sinks_slow.txt: $(HANDOFF)/frc_slow.spef flow/clock_sinks.tcl constraints/func.sdc constraints/frc.sdc FORCE
	mkdir -p $(@D)
	$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/clock_sinks.tcl RUN_LOG_NAME_STEM=clock_sinks CORNERS=slow \
	  FRC_SPEF=$(abspath $(HANDOFF))/frc_slow.spef FRC_MODE_SDC=$(CURDIR)/constraints/func.sdc FRC_SINKS=$(abspath $@) \
	  FRC_TRACE='$(CLOCK_SINKS_TRACE)'

# The power intent read by the router on the hand-off netlist, with its names resolved there. HANDOFF_UPF
# may name another file to read in its place.
HANDOFF_UPF ?= $(HANDOFF)/frc.upf
.PHONY: handoff-upf
handoff-upf: $(HANDOFF_UPF) $(HANDOFF)/frc.v $(HANDOFF)/frc_pg.v flow/handoff_upf.tcl flow/names.tcl
	$(HANDOFF_FLOW) RUN_SCRIPT=$(CURDIR)/flow/handoff_upf.tcl RUN_LOG_NAME_STEM=handoff_upf \
	  FRC_UPF=$(abspath $(HANDOFF_UPF)) FRC_UPF_REPORT=$(abspath $(HANDOFF_WORK))/upf.txt
	cat $(HANDOFF_WORK)/upf.txt

# Release 1.1, a functional ECO on release 1.0's routed database
# Release 1.0's sources stay as they are. The RTL and test changes are patches in eco/, applied in order
# to a copy of rtl/, tb/, tests/ and design.json in build/frc_eco/src, and sign-off of release 1.1 reads
# build/frc_eco/design.json, which names the patched files.
ECO := build/frc_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch eco/units.patch eco/power.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv) $(shell find tests -type f)) design.json

$(ECO)/keys/src: FORCE
	$(call write_key,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py,)

$(ECO)/src.done: $(ECO)/keys/src
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO)/design.json
	touch $@

.PHONY: eco-src eco-synth
eco-src: $(ECO)/src.done

# The tests of release 1.1 on release 1.0's RTL, where every new run must fail
.PHONY: eco-tests-1.0
eco-tests-1.0:
	scripts/eco_tests_release.sh $(BENCH_SIM)

# Synthesis of the patched RTL, with 1.0's script and constraints
ECO_RTL_FILES = $(ECO_SRC)/rtl/frc_pkg.sv $(filter-out $(ECO_SRC)/rtl/frc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO)/keys/synth: $(ECO)/src.done FORCE
	$(call write_key,$(ECO)/keys/src constraints/frc.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(ECO)/synth/frc.v: $(ECO)/keys/synth
	rm -rf $(ECO)/synth.new
	mkdir -p $(ECO)/synth.new
	$(call SYNTH_CMD,$(ECO)/synth.new,constraints/frc.sdc,$(ECO_RTL_FILES)) > $(ECO)/synth.new/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth.new/synth.log; exit 1; }
	rm -rf $(ECO)/synth
	mv $(ECO)/synth.new $(ECO)/synth
	scripts/cell_count.sh $(ECO)/synth/frc.v > $(ECO)/synth/cell_count.txt
	cat $(ECO)/synth/cell_count.txt

$(ECO)/synth.v: $(ECO)/synth/frc.v
	cp $< $@

eco-synth: $(ECO)/synth.v

# Layout of release 1.1: the changed registers' cones copied into release 1.0's routed database, placed and
# routed incrementally in a flow variant of its own, then the final report and GDS as in the final stage.
# Release 1.0's files are only read.
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(call FLOW_RESULTS,$(ECO_FLOW))
ECO_ENDPOINTS := u_ingress.u_rail_flag.good_q u_ingress.u_power_good_sync.meta_q/D 'u_clamp.g_bit[128].u_gate.u_cell/B'
ECO_CLOCK_BESIDE := u_ingress.u_power_good_sync.meta_q
ECO_LAYOUT_INPUTS := scripts/eco_cones.py flow/eco.tcl flow/macro_supply_vias.tcl flow/config.mk flow/route.mk flow/route_rounds.tcl \
  flow/fastroute.tcl flow/global_route_layers.tcl flow/domains.tcl flow/names.tcl flow/timing_report.tcl flow/clock_report.tcl

.PHONY: eco
eco: $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds $(ECO)/scan_chains.txt

$(ECO)/keys/layout: $(BUILD)/final.done $(ECO)/synth.v FORCE
	$(call write_key,$(BUILD)/keys/final $(BUILD)/scan_chains.txt $(ECO)/synth.v $(ECO_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(ECO_ENDPOINTS) $(ECO_CLOCK_BESIDE))

$(ECO)/layout.done: $(ECO)/keys/layout
	rm -f $@ $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	mkdir -p $(ECO_RESULTS)
	python3 scripts/eco_cones.py $(ECO)/synth.v $(BUILD)/synth.v $(ECO)/cones.tcl $(ECO_ENDPOINTS)
	$(call FLOW_CMD,$(ECO_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  FRC_BASE_RESULTS=$(abspath $(RESULTS)) FRC_BASE_CHAINS=$(abspath $(BUILD))/scan_chains.txt \
	  FRC_ECO_CONES=$(abspath $(ECO))/cones.tcl FRC_ECO_CLOCK_BESIDE=$(ECO_CLOCK_BESIDE) \
	  FRC_ECO_CHAINS=$(abspath $(ECO))/scan_chains.new FRC_ECO_FIGURES=$(abspath $(ECO))/eco_figures.txt \
	  FRC_ROUTE_THREADS=$(ROUTE_THREADS)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	mv $(ECO)/scan_chains.new $(ECO)/scan_chains.txt
	$(call FLOW_CMD,$(ECO_FLOW)) do-6_report do-gds
	$(call FLOW_CMD,$(ECO_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  FRC_STAGE=6_1_fill FRC_TREE=1 FRC_EXTRACT=1
	$(call FLOW_CMD,$(ECO_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock \
	  FRC_STAGE=6_1_fill FRC_EXTRACT=1
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds
	cat $(ECO)/eco_figures.txt
	touch $@

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds $(ECO)/scan_chains.txt: $(ECO)/layout.done

# Equivalence of the ECO's netlist with the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/synth/frc.v $(ECO)/final.v
	$(call eq_recipe,$(ECO),$(ECO_RTL_FILES))

# Power simulation of release 1.1 with the patched bench: 1.0's four runs and a fall of dp_power_good
# shorter than a cycle (short_loss). eco-power-sim-broken runs short_loss on a copy of the netlist whose
# rail flag is broken, and that run must fail. FLAG_BREAK=clear (the default) gives the flag the core
# reset alone as its clear, FLAG_BREAK=release sets it again at every edge with the pin high.
ECO_POWER_NETLIST ?= $(ECO)/final.v
ECO_POWER_DEF ?= $(ECO)/final.def
ECO_POWER_WORK ?= $(ECO)/power
ECO_POWER_RUNS := planned rail_loss quiet_loading partial_table short_loss
FLAG_BREAK ?= clear
FLAG_BREAK_RUNS ?= short_loss

.PHONY: eco-power-sim eco-power-sim-broken
eco-power-sim: $(ECO)/src.done $(ECO_POWER_NETLIST) $(ECO_POWER_DEF)
	NETLIST=$(ECO_POWER_NETLIST) DEF=$(ECO_POWER_DEF) WORK=$(ECO_POWER_WORK) SOURCES=$(ECO_SRC) \
	  TESTS="$(ECO_POWER_RUNS)" scripts/power_sim.sh

eco-power-sim-broken: $(ECO)/src.done $(ECO_POWER_NETLIST) $(ECO_POWER_DEF)
	mkdir -p $(ECO_POWER_WORK)_$(FLAG_BREAK)
	python3 scripts/power_break_flag.py $(ECO_POWER_NETLIST) $(ECO_POWER_WORK)_$(FLAG_BREAK)/frc_broken.v $(FLAG_BREAK)
	NETLIST=$(ECO_POWER_WORK)_$(FLAG_BREAK)/frc_broken.v DEF=$(ECO_POWER_DEF) WORK=$(ECO_POWER_WORK)_$(FLAG_BREAK) \
	  SOURCES=$(ECO_SRC) TESTS="$(FLAG_BREAK_RUNS)" scripts/power_sim.sh

# Checks of the ECO's layout with 1.0's scripts: the walking-one shift through every chain, the IR solve
# from the instance powers of release 1.1's sign-off run, and the SRAM supply shapes
ECO_SIGNOFF_OUT := build/signoff/frc_eco

.PHONY: eco-scan-walk eco-ir eco-macro-supplies
eco-scan-walk: $(ECO)/final.def $(ECO)/scan_chains.txt
	SOURCE=$(ECO) WORK=$(ECO)/scan_walk scripts/scan_walk.sh

# The final stage of 1.0 writes 6_final.sdc as a copy of 6_1_fill.sdc, which the ECO's final report does not
$(ECO_RESULTS)/6_final.sdc: $(ECO)/layout.done
	cp $(ECO_RESULTS)/6_1_fill.sdc $@

eco-ir: $(ECO)/final.def $(ECO_RESULTS)/6_final.sdc
	$(call ir_solve,$(ECO),$(ECO_FLOW),$(ECO_SIGNOFF_OUT))
	cat $(ECO)/ir_drop.txt

eco-macro-supplies: $(ECO)/final.def
	$(call FLOW_CMD,$(ECO_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_macro_supplies

eco-antenna-strict: $(ECO)/final.def
	scripts/antenna_strict.sh $(ECO)/final.gds frc $(ECO)/antenna_strict $(ANTENNA_THREADS)

# Pictures of the area that the ECO changed, in release 1.0's layout and in 1.1's, with the new cells and
# the rerouted nets highlighted
ECO_CELLS := eco_* u_ingress.u_rail_flag.*
ECO_PICTURE = $(call FLOW_CMD,$(ECO_FLOW)) run OPENROAD_EXE=$(shell command -v openroad) \
  RUN_SCRIPT=$(CURDIR)/scripts/eco_pictures.tcl FRC_CELLS='$(ECO_CELLS)' \
  FRC_AREA=$$(python3 scripts/eco_area.py $(ECO)/final.def $(SC_LEF_FILE) 25 $(ECO_CELLS) | sed -n 's/^box=//p') \
  FRC_NETS="$$(sed -n 's/^nets rerouted: [0-9]* (\(.*\))$$/\1/p' $(ECO)/eco_figures.txt | tr -d ',' | tr -d '\\')"
SC_LEF_FILE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: eco-pictures
eco-pictures: $(ECO)/final.def $(BUILD)/final.def
	$(ECO_PICTURE) RUN_LOG_NAME_STEM=eco_picture_1_0 FRC_DEF=$(abspath $(BUILD))/final.def \
	  FRC_IMAGE=$(abspath $(IMAGES))/eco_area_1_0.png
	$(ECO_PICTURE) RUN_LOG_NAME_STEM=eco_picture_1_1 FRC_DEF=$(abspath $(ECO))/final.def \
	  FRC_IMAGE=$(abspath $(IMAGES))/eco_area_1_1.png
	ls -l $(IMAGES)/eco_area_*.png

# The rail status bound from dp_power_good through the rail flag's clear arc into the egress input
# registers, which the timer leaves untimed unless clear arcs are enabled. FRC_RAIL_BOUND=NS sets
# another bound, to see the check fail.
.PHONY: eco-rail-timing
eco-rail-timing: $(ECO)/final.def
	$(call FLOW_CMD,$(ECO_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/rail_clear_timing.tcl RUN_LOG_NAME_STEM=6_rail_timing \
	  FRC_REPORT=$(abspath $(ECO))/rail_clear_timing.txt $(if $(FRC_RAIL_BOUND),FRC_RAIL_BOUND=$(FRC_RAIL_BOUND))
	cat $(ECO)/rail_clear_timing.txt

# Release 2.0: release 1.1's netlist laid out anew on an outline of its own at the target utilization,
# with spare cells for metal-only changes. Its layout settings in flow/frc_2 include 1.0's and change the
# floorplan and the step after the first global placement. Releases 1.0 and 1.1 are not touched.
R2 := build/frc_2
R2_FLOW := $(R2)/flow
R2_RESULTS := $(call FLOW_RESULTS,$(R2_FLOW))
R2_REPORTS := $(call FLOW_REPORTS,$(R2_FLOW))
FLOW_CMD_2 = $(call FLOW_CMD,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/frc_2/config.mk
R2_SETTINGS := flow/frc_2/config.mk flow/frc_2/spare_plan.tcl flow/frc_2/flow.sdc flow/frc_2/post_pdn.tcl flow/macro_supply_vias.tcl flow/frc_2/pre_global_route.tcl

.PHONY: frc-2 frc-2-synth frc-2-place frc-2-grt
frc-2: $(R2)/synth.v $(R2)/final.def $(R2)/final.v $(R2)/final.gds
frc-2-synth: $(R2)/synth.v
frc-2-place: $(R2)/place.done $(R2)/placed.def
frc-2-grt: $(R2)/grt.done

# Netlist: release 1.1's synthesis, with its inner stages for the equivalence check
$(R2)/synth/frc.v: $(ECO)/synth/frc.v
	rm -rf $(R2)/synth
	mkdir -p $(R2)
	cp -r $(ECO)/synth $(R2)/synth

$(R2)/synth.v: $(R2)/synth/frc.v
	cp $< $@

$(R2)/keys/floorplan: $(R2)/synth/frc.v FORCE
	$(call write_key,$(R2)/synth/frc.v $(FLOORPLAN_INPUTS) $(R2_SETTINGS) flow/frc_2/floorplan.tcl,$(TOOL_VERSIONS))

$(R2)/floorplan.done: $(R2)/keys/floorplan
	rm -f $@ $(R2)/place.done
	mkdir -p $(R2_RESULTS)
	cp $(R2)/synth/frc.v $(R2_RESULTS)/1_2_yosys.v
	cp flow/frc_2/flow.sdc $(R2_RESULTS)/1_2_yosys.sdc
	$(call FLOW_CMD_2,$(R2_FLOW)) do-1_synth do-floorplan
	touch $@

$(R2)/keys/place: $(R2)/floorplan.done FORCE
	$(call write_key,$(R2)/keys/floorplan $(PLACE_INPUTS) $(R2_SETTINGS) flow/frc_2/spares.tcl,$(TOOL_VERSIONS))

$(R2)/place.done: $(R2)/keys/place
	rm -f $@
	$(call FLOW_CMD_2,$(R2_FLOW)) do-place
	cp $(R2_REPORTS)/scan_chains.txt $(R2)/scan_chains.txt
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  FRC_STAGE=3_place
	$(call FLOW_CMD_2,$(R2_FLOW)) do-3_6_place_repair_timing
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing \
	  FRC_STAGE=3_6_place_repair_timing FRC_STAGE_SDC=3_place.sdc
	touch $@

$(R2)/placed.def: $(R2)/place.done flow/write_def.tcl
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  FRC_STAGE=3_place FRC_DEF=$(abspath $@)

$(R2)/keys/cts: $(R2)/place.done FORCE
	$(call write_key,$(R2)/keys/place $(CTS_INPUTS) $(R2_SETTINGS),$(TOOL_VERSIONS))

$(R2)/cts.done: $(R2)/keys/cts
	rm -f $@
	$(call FLOW_CMD_2,$(R2_FLOW)) do-cts
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=4_timing \
	  FRC_STAGE=4_cts FRC_TREE=1
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock \
	  FRC_STAGE=4_cts
	touch $@

$(R2)/keys/grt: $(R2)/cts.done FORCE
	$(call write_key,$(R2)/keys/cts $(GRT_INPUTS) $(R2_SETTINGS),$(TOOL_VERSIONS))

$(R2)/grt.done: $(R2)/keys/grt
	rm -f $@
	$(call FLOW_CMD_2,$(R2_FLOW)) do-grt
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=5_1_timing \
	  FRC_STAGE=5_1_grt FRC_TREE=1 FRC_ROUTED=1
	touch $@

$(R2)/keys/route: $(R2)/grt.done FORCE
	$(call write_key,$(R2)/keys/grt $(ROUTE_INPUTS) $(R2_SETTINGS),$(TOOL_VERSIONS))

$(R2)/route.done: $(R2)/keys/route
	rm -f $@ $(R2)/final.done
	$(call FLOW_CMD_2,$(R2_FLOW)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_THREADS)
	touch $@

$(R2)/keys/final: $(R2)/route.done FORCE
	$(call write_key,$(R2)/keys/route $(FINAL_INPUTS) $(R2_SETTINGS),$(TOOL_VERSIONS))

$(R2)/final.done: $(R2)/keys/final
	rm -f $@
	$(call FLOW_CMD_2,$(R2_FLOW)) do-finish do-gds
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  FRC_STAGE=6_1_fill FRC_TREE=1 FRC_EXTRACT=1
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock \
	  FRC_STAGE=6_1_fill FRC_EXTRACT=1
	cp $(R2_RESULTS)/6_final.def $(R2)/final.def
	cp $(R2_RESULTS)/6_final.v $(R2)/final.v
	cp $(R2_RESULTS)/6_final.gds $(R2)/final.gds
	touch $@

$(R2)/final.gds $(R2)/final.def $(R2)/final.v: $(R2)/final.done

# Checks of release 2.0's layout with the scripts of 1.0 and 1.1: equivalence with the patched RTL, the
# walking-one shift, the IR solve from 2.0's sign-off run, the power-down simulation with 1.1's bench and
# its five runs, every SRAM supply shape reached, the rail bound through the flag's clear, and the spare map
R2_SIGNOFF_OUT := build/signoff/frc_2

.PHONY: frc-2-equivalence frc-2-scan-walk frc-2-ir frc-2-power-sim frc-2-macro-supplies frc-2-rail-timing \
  frc-2-spares frc-2-checks
frc-2-equivalence: $(R2)/synth/frc.v $(R2)/final.v
	$(call eq_recipe,$(R2),$(ECO_RTL_FILES))

frc-2-scan-walk: $(R2)/final.def
	SOURCE=$(R2) WORK=$(R2)/scan_walk scripts/scan_walk.sh

$(R2_RESULTS)/6_final.sdc: $(R2)/final.done

frc-2-ir: $(R2)/final.def
	$(call ir_solve,$(R2),$(R2_FLOW),$(R2_SIGNOFF_OUT))
	cat $(R2)/ir_drop.txt

frc-2-power-sim: $(ECO)/src.done $(R2)/final.v $(R2)/final.def
	NETLIST=$(R2)/final.v DEF=$(R2)/final.def WORK=$(R2)/power SOURCES=$(ECO_SRC) \
	  TESTS="$(ECO_POWER_RUNS)" scripts/power_sim.sh

frc-2-macro-supplies: $(R2)/final.def
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_macro_supplies

frc-2-rail-timing: $(R2)/final.def
	$(call FLOW_CMD_2,$(R2_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/rail_clear_timing.tcl RUN_LOG_NAME_STEM=6_rail_timing \
	  FRC_REPORT=$(abspath $(R2))/rail_clear_timing.txt $(if $(FRC_RAIL_BOUND),FRC_RAIL_BOUND=$(FRC_RAIL_BOUND))
	cat $(R2)/rail_clear_timing.txt

frc-2-checks:
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) -k frc-2-scan-walk frc-2-ir frc-2-power-sim \
	  frc-2-macro-supplies frc-2-rail-timing frc-2-spares frc-2-power-split

# Clock gates of 2.0's final netlist, and its workload power split by the instance powers of its sign-off run
.PHONY: frc-2-power-split
frc-2-power-split: $(R2)/final.v
	python3 scripts/clock_gates.py $(R2)/final.v --power $(R2_SIGNOFF_OUT)/power/instances.tsv | tee $(R2)/power_split.txt

# Every spare of the plan in 2.0's final netlist and DEF, tied and placed in its domain, and the spare map
# in doc/spare_map.rst. SPARE_NETLIST takes another netlist, such as a copy with a spare rewired.
SPARE_NETLIST ?= $(R2)/final.v
SPARE_MAP ?= doc/spare_map.rst
frc-2-spares: $(SPARE_NETLIST) $(R2)/final.def flow/frc_2/spare_plan.tcl scripts/spare_map.py
	python3 scripts/spare_map.py flow/frc_2/spare_plan.tcl $(SPARE_NETLIST) $(R2)/final.def $(SPARE_MAP)

# The clamp input step of 2.0's spare stage on a bad input: the placement stage's input database with pin A
# of the valid bit's clamp moved onto the net of pin B, so that neither input is the clamp enable alone.
# Passes only if global placement then stops with the step's error FLW-0924. Reads build/frc_2, writes
# build/frc_2_clamp_bad.
R2_CLAMP_BAD := build/frc_2_clamp_bad
R2_CLAMP_BAD_RESULTS := $(call FLOW_RESULTS,$(R2_CLAMP_BAD)/flow)
.PHONY: frc-2-clamp-step-bad
frc-2-clamp-step-bad: $(R2)/place.done scripts/clamp_step_bad.tcl flow/frc_2/spares.tcl
	rm -rf $(R2_CLAMP_BAD)
	mkdir -p $(R2_CLAMP_BAD_RESULTS)
	cp $(R2_RESULTS)/2_floorplan.sdc $(R2_CLAMP_BAD_RESULTS)/
	$(call FLOW_CMD_2,$(R2_CLAMP_BAD)/flow) run RUN_SCRIPT=$(CURDIR)/scripts/clamp_step_bad.tcl \
	  RUN_LOG_NAME_STEM=clamp_step_bad FRC_DB_IN=$(abspath $(R2_RESULTS))/3_2_place_iop.odb \
	  FRC_DB_OUT=$(abspath $(R2_CLAMP_BAD_RESULTS))/3_2_place_iop.odb
	test -s $(R2_CLAMP_BAD_RESULTS)/3_2_place_iop.odb
	if $(call FLOW_CMD_2,$(R2_CLAMP_BAD)/flow) do-3_3_place_gp > $(R2_CLAMP_BAD)/place_gp.log 2>&1; then \
	  echo "clamp step: FAIL, global placement passed with a bad valid clamp"; exit 1; fi
	grep -q 'FLW-0924' $(R2_CLAMP_BAD)/place_gp.log || { tail -20 $(R2_CLAMP_BAD)/place_gp.log; \
	  echo "clamp step: FAIL, global placement stopped, but not on the clamp step's error"; exit 1; }
	grep 'FLW-0924' $(R2_CLAMP_BAD)/place_gp.log
	@echo "clamp step: PASS, the step stopped on the bad valid clamp"

# The RTL, patches, design description, bench and tests, constraints, layout scripts and settings and
# sign-off configurations of releases 1.0 and 1.1 against commit e1985ab, those of release 2.0 against
# commit 6910e8a and those of release 2.1, with the scripts of its recipes, against commit 746f97b, as
# their manifest lists them. FROZEN_ROOT=DIR checks another tree.
.PHONY: releases-frozen
releases-frozen:
	scripts/releases_frozen.sh

# Pictures of release 2.0 in doc/images beside release 1.1's routed layout: 2.0's routed layout, placement
# density, routing congestion and each rail's IR drop from the IR solve of its sign-off run
R2_IMAGES := $(R2)/images
R2_IR_MAPS := $(foreach rail,$(IR_RAILS),$(R2)/ir/$(rail).csv)

.PHONY: frc-2-pictures
frc-2-pictures: $(R2)/final.def $(R2)/final.gds $(ECO)/final.gds
	test -f $(R2)/ir/VDD.csv || { echo "frc-2-pictures: run make frc-2-ir first"; exit 1; }
	mkdir -p $(R2_IMAGES)
	klayout -zz -r scripts/layout_picture.py -rd gds=$(ECO)/final.gds -rd out=$(IMAGES)/frc_eco_routed.png -rd height=900
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R2)/final.gds -rd out=$(IMAGES)/frc_2_routed.png -rd height=900
	$(call FLOW_CMD_2,$(R2_FLOW)) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=6_pictures \
	  FRC_DEF=$(abspath $(R2))/final.def FRC_IMAGES=$(abspath $(R2_IMAGES))
	cp $(R2_IMAGES)/frc_density.png $(IMAGES)/frc_2_density.png
	cp $(R2_IMAGES)/frc_congestion.png $(IMAGES)/frc_2_congestion.png
	for rail in $(IR_RAILS); do \
	  klayout -zz -r scripts/ir_map.py -rd voltages=$(R2)/ir/$$rail.csv -rd sources=$(R2)/ir/$$rail.sources \
	    -rd gds=$(R2)/final.gds -rd rail=$$rail -rd out=$(IMAGES)/frc_2_ir_$$rail.png || exit 1; \
	done
	ls -l $(IMAGES)/frc_2_*.png $(IMAGES)/frc_eco_routed.png

# Pin table of release 2.0 in doc/pins_2_0.rst: every signal pin and supply feed point of its final DEF.
# It reads the DEF as the layout left it and never rebuilds it. PINS_DEF and PINS_TABLE take other files.
PINS_DEF ?= $(R2)/final.def
PINS_TABLE ?= doc/pins_2_0.rst

.PHONY: frc-2-pins-table
frc-2-pins-table: scripts/pin_table.py scripts/feed_points.py
	python3 scripts/pin_table.py $(PINS_DEF) $(PINS_TABLE) 2.0 frc-2-pins-table

# Release 2.1: the power-up restart as a metal-only ECO on release 2.0's routed layout. Its sources are
# release 1.1's patched copy with 2.1's own patches applied in order in build/frc_2_1/src: the RTL patch
# (the power controller's restart term), then the patches of the unit tests and of the bench. Releases
# 1.0, 1.1 and 2.0 are only read.
R21 := build/frc_2_1
R21_SRC := $(R21)/src
R21_PATCHES := $(wildcard eco/release_2_1.patch eco/release_2_1_units.patch eco/release_2_1_bench.patch)
R21_RTL_FILES = $(R21_SRC)/rtl/frc_pkg.sv $(filter-out $(R21_SRC)/rtl/frc_pkg.sv,$(sort $(wildcard $(R21_SRC)/rtl/*.sv)))

.PHONY: frc-2-1-src frc-2-1-synth
frc-2-1-src: $(R21)/src.done
frc-2-1-synth: $(R21)/synth.v

$(R21)/keys/src: $(ECO)/src.done FORCE
	$(call write_key,$(ECO)/keys/src $(R21_PATCHES) scripts/eco_design.py,)

$(R21)/src.done: $(R21)/keys/src
	rm -rf $(R21_SRC) $@
	mkdir -p $(R21_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/design.json $(R21_SRC)/
	for patch in $(R21_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(R21_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(R21_SRC)/design.json $(R21_SRC) > $(R21)/design.json
	touch $@

# Synthesis of 2.1's RTL with 1.0's script and constraints: the netlist that the ECO's final netlist is
# proved equal to
$(R21)/keys/synth: $(R21)/src.done FORCE
	$(call write_key,$(R21)/keys/src constraints/frc.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(R21)/synth/frc.v: $(R21)/keys/synth
	rm -rf $(R21)/synth.new
	mkdir -p $(R21)/synth.new
	$(call SYNTH_CMD,$(R21)/synth.new,constraints/frc.sdc,$(R21_RTL_FILES)) > $(R21)/synth.new/synth.log 2>&1 \
	  || { tail -20 $(R21)/synth.new/synth.log; exit 1; }
	rm -rf $(R21)/synth
	mv $(R21)/synth.new $(R21)/synth
	scripts/cell_count.sh $(R21)/synth/frc.v > $(R21)/synth/cell_count.txt
	cat $(R21)/synth/cell_count.txt

$(R21)/synth.v: $(R21)/synth/frc.v
	cp $< $@

# Layout of release 2.1: the plan's pins moved onto the restart term's nets on release 2.0's routed
# database, the touched nets routed again, then the final report and GDS as in 2.0's final stage. 2.0's
# build is only read.
R21_FLOW := $(R21)/flow
R21_RESULTS := $(call FLOW_RESULTS,$(R21_FLOW))
R21_LAYOUT_INPUTS := flow/frc_2_1/eco.tcl flow/frc_2_1/eco_plan.tcl flow/route_rounds.tcl flow/names.tcl \
  flow/timing_report.tcl flow/clock_report.tcl $(R2_SETTINGS) flow/config.mk flow/route.mk

.PHONY: frc-2-1
frc-2-1: $(R21)/synth.v $(R21)/final.def $(R21)/final.v $(R21)/final.gds

$(R21)/keys/layout: $(R2)/final.done FORCE
	$(call write_key,$(R2)/keys/final $(R2)/final.def $(R21_LAYOUT_INPUTS),$(TOOL_VERSIONS))

$(R21)/layout.done: $(R21)/keys/layout
	rm -rf $@ $(R21_FLOW)
	mkdir -p $(R21_RESULTS)
	$(call FLOW_CMD_2,$(R21_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/frc_2_1/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  FRC_BASE_RESULTS=$(abspath $(R2_RESULTS)) FRC_ECO_FIGURES=$(abspath $(R21))/eco_figures.txt \
	  FRC_ROUTE_THREADS=$(ROUTE_THREADS)
	test -s $(R21_RESULTS)/6_1_fill.odb
	$(call FLOW_CMD_2,$(R21_FLOW)) do-6_report do-gds
	cp $(R21_RESULTS)/6_1_fill.sdc $(R21_RESULTS)/6_final.sdc
	$(call FLOW_CMD_2,$(R21_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  FRC_STAGE=6_1_fill FRC_TREE=1 FRC_EXTRACT=1
	$(call FLOW_CMD_2,$(R21_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock \
	  FRC_STAGE=6_1_fill FRC_EXTRACT=1
	cp $(R21_RESULTS)/6_final.def $(R21)/final.def
	cp $(R21_RESULTS)/6_final.v $(R21)/final.v
	cp $(R21_RESULTS)/6_final.gds $(R21)/final.gds
	cp $(R2)/scan_chains.txt $(R21)/scan_chains.txt
	cat $(R21)/eco_figures.txt
	touch $@

$(R21)/final.def $(R21)/final.v $(R21)/final.gds $(R21)/scan_chains.txt: $(R21)/layout.done

# Listed miss power_up_restart, an erratum of releases 1.1 and 2.0 that signoff/pending and the README
# keep: release 2.1's power-up count test must fail on 1.1's RTL in exactly the listed cases and pass
# every case on 2.1's RTL
.PHONY: power-up-miss
power-up-miss: $(ECO)/src.done $(R21)/src.done
	scripts/power_up_miss.sh $(ECO_SRC)/rtl $(R21_SRC)/rtl

# Checks of release 2.1's layout with 2.0's scripts: equivalence of the final netlist with 2.1's RTL, the
# walking-one shift, the IR solve from 2.1's sign-off run, the SRAM supply shapes, the rail bound, and
# the spare map with the used spares marked
R21_SIGNOFF_OUT := build/signoff/frc_2_1

.PHONY: frc-2-1-equivalence frc-2-1-scan-walk frc-2-1-ir frc-2-1-macro-supplies frc-2-1-rail-timing frc-2-1-checks \
  frc-2-1-checks-layout
frc-2-1-equivalence: $(R21)/synth/frc.v $(R21)/final.v
	$(call eq_recipe,$(R21),$(R21_RTL_FILES))

frc-2-1-scan-walk: $(R21)/final.def $(R21)/scan_chains.txt
	SOURCE=$(R21) WORK=$(R21)/scan_walk scripts/scan_walk.sh

frc-2-1-ir: $(R21)/final.def
	$(call ir_solve,$(R21),$(R21_FLOW),$(R21_SIGNOFF_OUT))
	cat $(R21)/ir_drop.txt

frc-2-1-macro-supplies: $(R21)/final.def
	$(call FLOW_CMD_2,$(R21_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_macro_supplies

# Those that need no sign-off output run beside sign-off; the IR solve reads its instance powers
frc-2-1-checks-layout:
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) -k frc-2-1-equivalence frc-2-1-scan-walk frc-2-1-power-sim \
	  frc-2-1-power-sim-2-0 frc-2-1-macro-supplies frc-2-1-rail-timing frc-2-1-spares frc-2-1-spares-bad power-up-miss

frc-2-1-checks: frc-2-1-checks-layout
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-2-1-ir frc-2-1-power-split

# Clock gates of 2.1's final netlist, and its workload power split by the instance powers of its sign-off run
.PHONY: frc-2-1-power-split
frc-2-1-power-split: $(R21)/final.v
	python3 scripts/clock_gates.py $(R21)/final.v --power $(R21_SIGNOFF_OUT)/power/instances.tsv | tee $(R21)/power_split.txt

frc-2-1-rail-timing: $(R21)/final.def
	$(call FLOW_CMD_2,$(R21_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/rail_clear_timing.tcl RUN_LOG_NAME_STEM=6_rail_timing \
	  FRC_REPORT=$(abspath $(R21))/rail_clear_timing.txt $(if $(FRC_RAIL_BOUND),FRC_RAIL_BOUND=$(FRC_RAIL_BOUND))
	cat $(R21)/rail_clear_timing.txt

# Spare map of release 2.1 in doc/spare_map_2_1.rst: the spares that the ECO took, each with its new
# function and wired into the design, and every other spare still on its ties. frc-2-1-spares-bad runs the
# check on a copy of the final netlist in which one used spare has an input tied back, and passes only if
# the check fails there.
R21_SPARE_NETLIST ?= $(R21)/final.v
R21_SPARE_MAP ?= doc/spare_map_2_1.rst

.PHONY: frc-2-1-spares frc-2-1-spares-bad
frc-2-1-spares: $(R21_SPARE_NETLIST) $(R21)/final.def flow/frc_2/spare_plan.tcl flow/frc_2_1/eco_plan.tcl scripts/spare_map.py
	python3 scripts/spare_map.py flow/frc_2/spare_plan.tcl $(R21_SPARE_NETLIST) $(R21)/final.def $(R21_SPARE_MAP) \
	  flow/frc_2_1/eco_plan.tcl 2.1

frc-2-1-spares-bad: $(R21)/final.v $(R21)/final.def
	mkdir -p $(R21)/spares_bad
	perl -0pe 's/(sg13g2_inv_1 \\spare\.power_ctrl\.c0\.gate_5\s+\([^;]*?\.A\()_02159_/$${1}\\spare.power_ctrl.c0.tie_low_1_net /' \
	  $(R21)/final.v > $(R21)/spares_bad/final.v
	! cmp -s $(R21)/final.v $(R21)/spares_bad/final.v
	if $(MAKE) --no-print-directory frc-2-1-spares R21_SPARE_NETLIST=$(R21)/spares_bad/final.v \
	  R21_SPARE_MAP=$(R21)/spares_bad/spare_map.rst > $(R21)/spares_bad/check.txt 2>&1; then \
	  cat $(R21)/spares_bad/check.txt; echo "frc-2-1-spares-bad: FAIL, the check passed a used spare tied back"; exit 1; fi
	grep 'spare.power_ctrl.c0.gate_5: used as' $(R21)/spares_bad/check.txt
	@echo "frc-2-1-spares-bad: PASS, the check failed the copy with a used spare tied back"

# Power simulation of release 2.1 with 2.1's bench: the five runs of 1.1 and falls of dp_power_good late
# in the power-up count, inside (S14,S15), spanning S15, inside (S15,S16), spanning S16, lasting 200
# cycles from (S15,S16), and inside (S16,S17). The last is a rail fault in every release, and the others
# restart the count. frc-2-1-power-sim-2-0 runs them on release 2.0's netlist, which lacks the restart,
# and passes only if each restart run fails on its late fall checks and the fault run passes.
R21_POWER_NETLIST ?= $(R21)/final.v
R21_POWER_DEF ?= $(R21)/final.def
R21_LATE_FALL_RUNS := late_fall:fall_edge=14,low_ns=3 late_fall:fall_edge=14,low_ns=12 late_fall:fall_edge=15,low_ns=3 \
  late_fall:fall_edge=15,low_ns=12 late_fall:fall_edge=15,low_ns=1600
R21_LATE_FALL_FAULT := late_fall:fall_edge=16,low_ns=3

.PHONY: frc-2-1-power-sim frc-2-1-power-sim-2-0
frc-2-1-power-sim: $(R21)/src.done $(R21_POWER_NETLIST) $(R21_POWER_DEF)
	NETLIST=$(R21_POWER_NETLIST) DEF=$(R21_POWER_DEF) WORK=$(R21)/power SOURCES=$(R21_SRC) \
	  TESTS="$(ECO_POWER_RUNS) $(R21_LATE_FALL_RUNS) $(R21_LATE_FALL_FAULT)" scripts/power_sim.sh

frc-2-1-power-sim-2-0: $(R21)/src.done $(R2)/final.v $(R2)/final.def
	NETLIST=$(R2)/final.v DEF=$(R2)/final.def WORK=$(R21)/power_2_0 SOURCES=$(R21_SRC) \
	  RUNS="$(R21_LATE_FALL_RUNS)" CONTROL="$(R21_LATE_FALL_FAULT)" scripts/power_late_fall_2_0.sh

# Pictures of release 2.1 in doc/images: the ECO's area in 2.0's layout and in 2.1's, with the used spares,
# the rewired cells and the rerouted nets highlighted, and 2.1's routed layout
R21_ECO_CELLS := spare.power_ctrl.c0.gate_* _06817_ _06821_ _06860_ _07847_ _08002_ _05949_ u_ingress.u_power_ctrl.powered_up*
R21_PICTURE = $(call FLOW_CMD_2,$(R21_FLOW)) run OPENROAD_EXE=$(shell command -v openroad) \
  RUN_SCRIPT=$(CURDIR)/scripts/eco_pictures.tcl FRC_CELLS='$(R21_ECO_CELLS)' \
  FRC_AREA=$$(python3 scripts/eco_area.py $(R21)/final.def $(SC_LEF_FILE) 25 $(R21_ECO_CELLS) | sed -n 's/^box=//p') \
  FRC_NETS="$$(sed -n 's/^nets rerouted: [0-9]* (\(.*\))$$/\1/p' $(R21)/eco_figures.txt | tr -d ',' | tr -d '\\')"

.PHONY: frc-2-1-pictures
frc-2-1-pictures: $(R21)/final.def $(R21)/final.gds $(R2)/final.def
	$(R21_PICTURE) RUN_LOG_NAME_STEM=eco_picture_2_0 FRC_DEF=$(abspath $(R2))/final.def \
	  FRC_IMAGE=$(abspath $(IMAGES))/eco_area_2_0.png
	$(R21_PICTURE) RUN_LOG_NAME_STEM=eco_picture_2_1 FRC_DEF=$(abspath $(R21))/final.def \
	  FRC_IMAGE=$(abspath $(IMAGES))/eco_area_2_1.png
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R21)/final.gds -rd out=$(IMAGES)/frc_2_1_routed.png -rd height=900
	ls -l $(IMAGES)/eco_area_2_*.png $(IMAGES)/frc_2_1_routed.png

# Release 3.0: release 2.1's function at lower power, as a new netlist and a new layout. Its sources are
# release 2.1's patched copy with 3.0's own patches applied in order in build/frc_3/src: the RTL patch,
# which touches only rtl/ and the RTL list of design.json, then the patch of the unit tests. The bench is
# 2.1's, unchanged. Releases 1.0 to 2.1 are only read.
R3 := build/frc_3
R3_SRC := $(R3)/src
R3_PATCHES := $(wildcard eco/release_3_0.patch eco/release_3_0_units.patch)
R3_RTL_FILES = $(R3_SRC)/rtl/frc_pkg.sv $(filter-out $(R3_SRC)/rtl/frc_pkg.sv,$(sort $(wildcard $(R3_SRC)/rtl/*.sv)))

.PHONY: frc-3-src frc-3-synth
frc-3-src: $(R3)/src.done
frc-3-synth: $(R3)/synth.v

$(R3)/keys/src: $(R21)/src.done FORCE
	$(call write_key,$(R21)/keys/src $(R3_PATCHES) scripts/eco_design.py,)

$(R3)/src.done: $(R3)/keys/src
	rm -rf $(R3_SRC) $@
	mkdir -p $(R3_SRC)
	cp -r $(R21_SRC)/rtl $(R21_SRC)/tb $(R21_SRC)/tests $(R21_SRC)/design.json $(R3_SRC)/
	for patch in $(R3_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(R3_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(R3_SRC)/design.json $(R3_SRC) > $(R3)/design.json
	touch $@

# Synthesis of 3.0's RTL with 1.0's script and constraints
$(R3)/keys/synth: $(R3)/src.done FORCE
	$(call write_key,$(R3)/keys/src constraints/frc.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(R3)/synth/frc.v: $(R3)/keys/synth
	rm -rf $(R3)/synth.new
	mkdir -p $(R3)/synth.new
	$(call SYNTH_CMD,$(R3)/synth.new,constraints/frc.sdc,$(R3_RTL_FILES)) > $(R3)/synth.new/synth.log 2>&1 \
	  || { tail -20 $(R3)/synth.new/synth.log; exit 1; }
	rm -rf $(R3)/synth
	mv $(R3)/synth.new $(R3)/synth
	scripts/cell_count.sh $(R3)/synth/frc.v > $(R3)/synth/cell_count.txt
	cat $(R3)/synth/cell_count.txt

$(R3)/synth.v: $(R3)/synth/frc.v
	cp $< $@

# Layout of release 3.0 from its own netlist, with 2.0's steps and 3.0's settings in flow/frc_3. R3L takes
# another folder for a trial of the layout on the same netlist.
include tools/release_3.mk
R3L ?= $(R3)
R3_FLOW = $(R3L)/flow
R3_RESULTS = $(call FLOW_RESULTS,$(R3_FLOW))
R3_REPORTS = $(call FLOW_REPORTS,$(R3_FLOW))
R3_SETTINGS := $(wildcard flow/frc_3/*.tcl flow/frc_3/*.mk flow/frc_3/*.sdc) flow/macro_supply_vias.tcl \
  tools/release_3.mk tools/power_test.tcl

.PHONY: frc-3 frc-3-place frc-3-cts frc-3-grt
frc-3: $(R3)/synth.v $(R3L)/final.def $(R3L)/final.v $(R3L)/final.gds
frc-3-place: $(R3L)/place.done $(R3L)/placed.def
frc-3-cts: $(R3L)/cts.done
frc-3-grt: $(R3L)/grt.done

$(R3L)/keys/floorplan: $(R3)/synth/frc.v $(R3)/power_test/workload_ports.vcd FORCE
	$(call write_key,$(R3)/synth/frc.v $(R3)/power_test/workload_ports.vcd $(FLOORPLAN_INPUTS) $(R3_SETTINGS) flow/frc_3/floorplan.tcl,$(TOOL_VERSIONS) $(R3_TREE_ARGS) $(R3_OPT_ARGS) $(R3_POWER_HOOK) $(R3_POWER_STEPS))

$(R3L)/floorplan.done: $(R3L)/keys/floorplan
	rm -f $@ $(R3L)/place.done
	mkdir -p $(R3_RESULTS)
	cp $(R3)/synth/frc.v $(R3_RESULTS)/1_2_yosys.v
	cp flow/frc_3/flow.sdc $(R3_RESULTS)/1_2_yosys.sdc
	$(call FLOW_CMD_3,$(R3_FLOW)) do-1_synth do-floorplan
	touch $@

$(R3L)/keys/place: $(R3L)/floorplan.done FORCE
	$(call write_key,$(R3L)/keys/floorplan $(PLACE_INPUTS) $(R3_SETTINGS) flow/frc_3/spares.tcl,$(TOOL_VERSIONS))

$(R3L)/place.done: $(R3L)/keys/place
	rm -f $@
	$(call FLOW_CMD_3,$(R3_FLOW)) do-place
	cp $(R3_REPORTS)/scan_chains.txt $(R3L)/scan_chains.txt
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  FRC_STAGE=3_place
	$(call FLOW_CMD_3,$(R3_FLOW)) do-3_6_place_repair_timing
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing \
	  FRC_STAGE=3_6_place_repair_timing FRC_STAGE_SDC=3_place.sdc
	touch $@

$(R3L)/placed.def: $(R3L)/place.done flow/write_def.tcl
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  FRC_STAGE=3_place FRC_DEF=$(abspath $@)

$(R3L)/keys/cts: $(R3L)/place.done FORCE
	$(call write_key,$(R3L)/keys/place $(CTS_INPUTS) $(R3_SETTINGS),$(TOOL_VERSIONS))

$(R3L)/cts.done: $(R3L)/keys/cts
	rm -f $@
	$(call FLOW_CMD_3,$(R3_FLOW)) do-cts
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=4_timing \
	  FRC_STAGE=4_cts FRC_TREE=1
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock \
	  FRC_STAGE=4_cts
	touch $@

$(R3L)/keys/grt: $(R3L)/cts.done FORCE
	$(call write_key,$(R3L)/keys/cts $(GRT_INPUTS) $(R3_SETTINGS),$(TOOL_VERSIONS))

$(R3L)/grt.done: $(R3L)/keys/grt
	rm -f $@
	$(call FLOW_CMD_3,$(R3_FLOW)) do-grt
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=5_1_timing \
	  FRC_STAGE=5_1_grt FRC_TREE=1 FRC_ROUTED=1
	touch $@

$(R3L)/keys/route: $(R3L)/grt.done FORCE
	$(call write_key,$(R3L)/keys/grt $(ROUTE_INPUTS) $(R3_SETTINGS),$(TOOL_VERSIONS))

$(R3L)/route.done: $(R3L)/keys/route
	rm -f $@ $(R3L)/final.done
	$(call FLOW_CMD_3,$(R3_FLOW)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_THREADS)
	touch $@

$(R3L)/keys/final: $(R3L)/route.done FORCE
	$(call write_key,$(R3L)/keys/route $(FINAL_INPUTS) $(R3_SETTINGS),$(TOOL_VERSIONS))

$(R3L)/final.done: $(R3L)/keys/final
	rm -f $@
	$(call FLOW_CMD_3,$(R3_FLOW)) do-finish do-gds
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  FRC_STAGE=6_1_fill FRC_TREE=1 FRC_EXTRACT=1
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock \
	  FRC_STAGE=6_1_fill FRC_EXTRACT=1
	cp $(R3_RESULTS)/6_final.def $(R3L)/final.def
	cp $(R3_RESULTS)/6_final.v $(R3L)/final.v
	cp $(R3_RESULTS)/6_final.gds $(R3L)/final.gds
	touch $@

$(R3L)/final.gds $(R3L)/final.def $(R3L)/final.v: $(R3L)/final.done

# Release 3.0's bench held to the locked files: every bench file that 3.0's design description names,
# byte for byte the one built in a scratch folder from tb/*.sv, eco/tests.patch and
# eco/release_2_1_bench.patch, and its run list and settings those of 2.1. frc-3-bench-locked-bad builds
# 3.0's sources in a scratch folder from a copy of 3.0's RTL patch with one more hunk, which sets the
# bench's DATA_LATENCY to 70, and passes only if the check fails there on tb/frc_tb.sv.
# The check reads the checkout's tb/ and eco/ from its working folder. Release 3.1's bench patch changes
# the bench for 3.1 alone, so both targets run the check in a folder that holds tb/ and eco/ as they stood
# for 3.0, without 3.1's patches, and reaches build/ through a link.
R3_BENCH_BAD := $(R3)/bench_bad
R3_BENCH_VIEW := $(R3)/bench_view
R3_BENCH_CHECK = cd $(R3_BENCH_VIEW) && python3 $(CURDIR)/scripts/bench_locked.py

define r3_bench_view
	rm -rf $(R3_BENCH_VIEW)
	mkdir -p $(R3_BENCH_VIEW)/eco
	cp -r tb $(R3_BENCH_VIEW)/
	cp $(filter-out eco/release_3_1%,$(wildcard eco/*.patch)) $(R3_BENCH_VIEW)/eco/
	ln -s $(CURDIR)/build $(R3_BENCH_VIEW)/build
endef

.PHONY: frc-3-bench-locked frc-3-bench-locked-bad
frc-3-bench-locked: $(R3)/src.done scripts/bench_locked.py
	$(r3_bench_view)
	$(R3_BENCH_CHECK) $(R3)/design.json $(R3_SRC) $(R21)/design.json $(R21_SRC) $(R3)/bench_locked

frc-3-bench-locked-bad: $(R21)/src.done scripts/bench_locked.py scripts/eco_design.py
	rm -rf $(R3_BENCH_BAD)
	mkdir -p $(R3_BENCH_BAD)/src
	sed 's/^\(  localparam int DATA_LATENCY = \)72;$$/\170;/' $(R21_SRC)/tb/frc_tb.sv > $(R3_BENCH_BAD)/frc_tb.sv
	{ cat /dev/null $(filter eco/release_3_0.patch,$(R3_PATCHES)); \
	  diff -u --label a/tb/frc_tb.sv --label b/tb/frc_tb.sv $(R21_SRC)/tb/frc_tb.sv $(R3_BENCH_BAD)/frc_tb.sv; \
	  test $$? -eq 1; } > $(R3_BENCH_BAD)/release_3_0.patch
	cp -r $(R21_SRC)/rtl $(R21_SRC)/tb $(R21_SRC)/tests $(R21_SRC)/design.json $(R3_BENCH_BAD)/src/
	for patch in $(R3_BENCH_BAD)/release_3_0.patch $(filter-out eco/release_3_0.patch,$(R3_PATCHES)); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(R3_BENCH_BAD)/src < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(R3_BENCH_BAD)/src/design.json $(R3_BENCH_BAD)/src > $(R3_BENCH_BAD)/design.json
	$(r3_bench_view)
	if ($(R3_BENCH_CHECK) $(R3_BENCH_BAD)/design.json $(R3_BENCH_BAD)/src $(R21)/design.json $(R21_SRC) \
	  $(R3_BENCH_BAD)/locked) > $(R3_BENCH_BAD)/check.txt 2>&1; then \
	  cat $(R3_BENCH_BAD)/check.txt; echo "frc-3-bench-locked-bad: FAIL, the check passed a bench line changed by 3.0's patch"; exit 1; fi
	cat $(R3_BENCH_BAD)/check.txt
	grep -q '^bench_locked: bench file tb/frc_tb.sv differs from the locked bench' $(R3_BENCH_BAD)/check.txt
	@echo "frc-3-bench-locked-bad: PASS, the check failed the copy whose patch changes a line of tb/frc_tb.sv"

# Clock gate enables of 3.0's final netlist: every gate's enable traced back through logic cells to flops,
# latches and SRAMs, failing where a port reaches it, the test enable held to scan_en alone, and at least
# 95.2% of registers behind a bank gate. 2.1's share is 95.18%, so the floor is compared with the share as
# the gating report prints it, to one decimal. R3_GATE_NETLIST takes another netlist, such as 2.1's final
# one or 3.0's synthesized one. frc-3-gate-enables-bad passes only if the check fails on a copy of that
# netlist in which the marker read gate of egress is enabled by m_axis_tready.
R3_GATE_NETLIST ?= $(R3)/final.v
R3_GATE_BAD := $(R3)/gate_enables_bad

.PHONY: frc-3-gate-enables frc-3-gate-enables-bad
frc-3-gate-enables: $(R3_GATE_NETLIST) scripts/gate_enables.py scripts/clock_gates.py
	python3 scripts/gate_enables.py $(R3_GATE_NETLIST)

frc-3-gate-enables-bad: $(R3_GATE_NETLIST) scripts/gate_enables.py scripts/clock_gates.py
	rm -rf $(R3_GATE_BAD)
	mkdir -p $(R3_GATE_BAD)
	perl -0pe 's/(sg13g2_slgcp_1\s+\\u_egress\.u_markers\.u_cg_read\.u_cell\s*\([^;]*?\.GATE\()[^)]*\)/$${1}m_axis_tready)/' \
	  $(R3_GATE_NETLIST) > $(R3_GATE_BAD)/frc.v
	! cmp -s $(R3_GATE_NETLIST) $(R3_GATE_BAD)/frc.v
	if python3 scripts/gate_enables.py $(R3_GATE_BAD)/frc.v > $(R3_GATE_BAD)/check.txt 2>&1; then \
	  cat $(R3_GATE_BAD)/check.txt; echo "frc-3-gate-enables-bad: FAIL, the check passed a gate enabled from a port"; exit 1; fi
	cat $(R3_GATE_BAD)/check.txt
	grep -q '^gate_enables: u_egress.u_markers.u_cg_read.u_cell: port m_axis_tready reaches enable GATE' \
	  $(R3_GATE_BAD)/check.txt
	@echo "frc-3-gate-enables-bad: PASS, the check failed the copy whose marker read gate is enabled by m_axis_tready"

# Power of release 2.1 split by unit, class, clock gate, tree level, buffer kind and register, from its
# sign-off power runs over the whole workload (2.1-P) and over the transmit alone (2.1-T), into the run
# record's generated tables. The runs are made with signoff run signoff/frc_2_1.toml --only power --out
# build/signoff/frc_2_1_power and signoff run signoff/frc_2_1_transmit.toml --only power --out
# build/signoff/frc_2_1_transmit.
.PHONY: power-analysis-2-1
power-analysis-2-1: scripts/power_analysis.py
	mkdir -p build/power_analysis
	python3 scripts/power_analysis.py build/signoff/frc_2_1_power --name 2.1-P --output runs/power_2_1_whole.rst \
	  --summary build/power_analysis/power_2_1_P.json
	python3 scripts/power_analysis.py build/signoff/frc_2_1_transmit --name 2.1-T --output runs/power_2_1_transmit.rst \
	  --summary build/power_analysis/power_2_1_T.json --beside build/power_analysis/power_2_1_P.json

# Checks of release 3.0's layout with 2.1's scripts: equivalence of the final netlist with 3.0's RTL, the
# walking-one shift, the IR solve at 1.25 times the power of 3.0's sign-off run, the power-down and
# power-up simulation with 2.1's bench (1.1's five runs and the six late falls), the SRAM supply shapes,
# the rail bound, 2.0's spare check with no spare used, the clock gate enables and the feed points of
# signoff/frc_3.toml against the final DEF
R3_SIGNOFF_OUT := build/signoff/frc_3

.PHONY: frc-3-equivalence frc-3-scan-walk frc-3-ir frc-3-power-sim frc-3-macro-supplies frc-3-rail-timing \
  frc-3-spares frc-3-feed-points frc-3-power-split frc-3-checks frc-3-checks-layout
frc-3-equivalence: $(R3)/synth/frc.v $(R3)/final.v
	$(call eq_recipe,$(R3),$(R3_RTL_FILES))

frc-3-scan-walk: $(R3L)/final.def $(R3L)/scan_chains.txt
	SOURCE=$(R3L) WORK=$(R3L)/scan_walk scripts/scan_walk.sh

frc-3-ir: $(R3L)/final.def
	$(call ir_solve,$(R3L),$(R3_FLOW),$(R3_SIGNOFF_OUT))
	cat $(R3L)/ir_drop.txt

frc-3-power-sim: $(R3)/src.done $(R3L)/final.v $(R3L)/final.def
	NETLIST=$(R3L)/final.v DEF=$(R3L)/final.def WORK=$(R3L)/power SOURCES=$(R3_SRC) \
	  TESTS="$(ECO_POWER_RUNS) $(R21_LATE_FALL_RUNS) $(R21_LATE_FALL_FAULT)" scripts/power_sim.sh

frc-3-macro-supplies: $(R3L)/final.def
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_macro_supplies

frc-3-rail-timing: $(R3L)/final.def
	$(call FLOW_CMD_3,$(R3_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/rail_clear_timing.tcl RUN_LOG_NAME_STEM=6_rail_timing \
	  FRC_REPORT=$(abspath $(R3L))/rail_clear_timing.txt $(if $(FRC_RAIL_BOUND),FRC_RAIL_BOUND=$(FRC_RAIL_BOUND))
	cat $(R3L)/rail_clear_timing.txt

# Spare map of release 3.0 in doc/spare_map_3_0.rst: 2.0's plan, every spare on its ties
R3_SPARE_MAP ?= doc/spare_map_3_0.rst
frc-3-spares: $(R3L)/final.v $(R3L)/final.def flow/frc_3/spare_plan.tcl scripts/spare_map.py
	python3 scripts/spare_map.py flow/frc_3/spare_plan.tcl $(R3L)/final.v $(R3L)/final.def $(R3_SPARE_MAP)

# The [power] sources of signoff/frc_3.toml are the supply pins of 3.0's final DEF, as feed_points.py prints them
R3_FEED_CONFIG ?= signoff/frc_3.toml
frc-3-feed-points: $(R3L)/final.def scripts/feed_points.py
	mkdir -p $(R3L)/feed_points
	python3 scripts/feed_points.py $(R3L)/final.def > $(R3L)/feed_points/def.txt
	grep '^sources\.' $(R3_FEED_CONFIG) > $(R3L)/feed_points/config.txt
	diff $(R3L)/feed_points/def.txt $(R3L)/feed_points/config.txt \
	  && echo "feed_points: PASS, the sources of $(R3_FEED_CONFIG) are the supply pins of $(R3L)/final.def" \
	  || { echo "feed_points: FAIL, the sources of $(R3_FEED_CONFIG) differ from the supply pins of $(R3L)/final.def"; exit 1; }

frc-3-power-split: $(R3L)/final.v
	python3 scripts/clock_gates.py $(R3L)/final.v --power $(R3_SIGNOFF_OUT)/power/instances.tsv | tee $(R3L)/power_split.txt

# Those that need no sign-off output run beside sign-off; the IR solve and power split read its instance powers
frc-3-checks-layout:
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) -k frc-3-bench-locked frc-3-bench-locked-bad frc-3-gate-enables \
	  frc-3-gate-enables-bad frc-3-equivalence frc-3-scan-walk frc-3-power-sim frc-3-macro-supplies frc-3-rail-timing \
	  frc-3-spares frc-3-feed-points frc-3-units

frc-3-checks: frc-3-checks-layout
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-ir frc-3-power-split

# Unit tests of release 3.0 in its patched copy: 2.1's tests, and the clock enable tests of 3.0's units patch
R3_UNIT_RUNS := run_corr.sh run_dp.sh run_aon.sh run_gating.sh
.PHONY: frc-3-units
frc-3-units: $(R3)/src.done
	status=0; for run in $(R3_UNIT_RUNS); do \
	  test -f $(R3_SRC)/tests/units/$$run || { echo "units: FAIL, $$run is missing"; status=1; continue; }; \
	  sh $(R3_SRC)/tests/units/$$run && echo "units: pass $$run" || { echo "units: FAIL $$run"; status=1; }; \
	done; \
	sh $(R3_SRC)/tests/units/run_power_up.sh $(abspath $(R3_SRC))/rtl && echo "units: pass run_power_up.sh" \
	  || { echo "units: FAIL run_power_up.sh"; status=1; }; \
	exit $$status

# Pictures of release 3.0 in doc/images: its routed layout, placement density, routing congestion and
# each rail's IR drop from the IR solve of its sign-off run
R3_IMAGES = $(R3L)/images
.PHONY: frc-3-pictures
frc-3-pictures: $(R3L)/final.def $(R3L)/final.gds
	test -f $(R3L)/ir/VDD.csv || { echo "frc-3-pictures: run make frc-3-ir first"; exit 1; }
	mkdir -p $(R3_IMAGES)
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R3L)/final.gds -rd out=$(IMAGES)/frc_3_routed.png -rd height=900
	$(call FLOW_CMD_3,$(R3_FLOW)) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=6_pictures \
	  FRC_DEF=$(abspath $(R3L))/final.def FRC_IMAGES=$(abspath $(R3_IMAGES))
	cp $(R3_IMAGES)/frc_density.png $(IMAGES)/frc_3_density.png
	cp $(R3_IMAGES)/frc_congestion.png $(IMAGES)/frc_3_congestion.png
	for rail in $(IR_RAILS); do \
	  klayout -zz -r scripts/ir_map.py -rd voltages=$(R3L)/ir/$$rail.csv -rd sources=$(R3L)/ir/$$rail.sources \
	    -rd gds=$(R3L)/final.gds -rd rail=$$rail -rd out=$(IMAGES)/frc_3_ir_$$rail.png || exit 1; \
	done
	ls -l $(IMAGES)/frc_3_*.png

# Power of release 3.0 by unit, class, clock gate, tree level, buffer kind and register from its sign-off
# run, beside 2.1's whole-run figures, into the run record's generated tables
.PHONY: power-analysis-3-0
power-analysis-3-0: scripts/power_analysis.py
	test -f build/power_analysis/power_2_1_P.json || { echo "power-analysis-3-0: run make power-analysis-2-1 first"; exit 1; }
	python3 scripts/power_analysis.py $(R3_SIGNOFF_OUT) --name 3.0-F --output runs/power_3_0.rst \
	  --summary build/power_analysis/power_3_0_F.json --beside build/power_analysis/power_2_1_P.json

# Release 3.1: release 3.0 with the functional corrections of the specification's section "Release 3.1", as
# a new netlist and a new layout with 3.0's settings. Its sources are release 3.0's patched copy with 3.1's
# own patches applied in order in build/frc_3_1/src: the RTL patch, the bench patch and the unit test patch.
# Releases 1.0 to 3.0 are only read.
R31 := build/frc_3_1
R31_SRC := $(R31)/src
R31_PATCHES := $(wildcard eco/release_3_1.patch eco/release_3_1_bench.patch eco/release_3_1_units.patch)
R31_RTL_FILES = $(R31_SRC)/rtl/frc_pkg.sv $(filter-out $(R31_SRC)/rtl/frc_pkg.sv,$(sort $(wildcard $(R31_SRC)/rtl/*.sv)))

.PHONY: frc-3-1-src frc-3-1-synth
frc-3-1-src: $(R31)/src.done
frc-3-1-synth: $(R31)/synth.v

$(R31)/keys/src: $(R3)/src.done FORCE
	$(call write_key,$(R3)/keys/src $(R31_PATCHES) scripts/eco_design.py,)

$(R31)/src.done: $(R31)/keys/src
	rm -rf $(R31_SRC) $@
	mkdir -p $(R31_SRC)
	cp -r $(R3_SRC)/rtl $(R3_SRC)/tb $(R3_SRC)/tests $(R3_SRC)/design.json $(R31_SRC)/
	for patch in $(R31_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(R31_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(R31_SRC)/design.json $(R31_SRC) > $(R31)/design.json
	touch $@

# Synthesis of 3.1's RTL with 1.0's script and constraints
$(R31)/keys/synth: $(R31)/src.done FORCE
	$(call write_key,$(R31)/keys/src constraints/frc.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(R31)/synth/frc.v: $(R31)/keys/synth
	rm -rf $(R31)/synth.new
	mkdir -p $(R31)/synth.new
	$(call SYNTH_CMD,$(R31)/synth.new,constraints/frc.sdc,$(R31_RTL_FILES)) > $(R31)/synth.new/synth.log 2>&1 \
	  || { tail -20 $(R31)/synth.new/synth.log; exit 1; }
	rm -rf $(R31)/synth
	mv $(R31)/synth.new $(R31)/synth
	scripts/cell_count.sh $(R31)/synth/frc.v > $(R31)/synth/cell_count.txt
	cat $(R31)/synth/cell_count.txt

$(R31)/synth.v: $(R31)/synth/frc.v
	cp $< $@

# Layout of release 3.1 from its own netlist, with 3.0's steps and settings (flow/frc_3_1 includes
# flow/frc_3). R31L takes another folder for a trial of the layout on the same netlist.
include tools/release_3_1.mk
R31L ?= $(R31)
R31_FLOW = $(R31L)/flow
R31_RESULTS = $(call FLOW_RESULTS,$(R31_FLOW))
R31_REPORTS = $(call FLOW_REPORTS,$(R31_FLOW))
R31_SETTINGS := $(R3_SETTINGS) flow/frc_3_1/config.mk flow/frc_3_1/floorplan.tcl flow/frc_3_1/sram_diodes_routed.tcl \
  flow/frc_3_1/clock_leaf_sizes.tcl \
  tools/release_3_1.mk tools/route_timing_eco.tcl

.PHONY: frc-3-1 frc-3-1-place frc-3-1-cts frc-3-1-grt
frc-3-1: $(R31)/synth.v $(R31L)/final.def $(R31L)/final.v $(R31L)/final.gds
frc-3-1-place: $(R31L)/place.done $(R31L)/placed.def
frc-3-1-cts: $(R31L)/cts.done
frc-3-1-grt: $(R31L)/grt.done

$(R31L)/keys/floorplan: $(R31)/synth/frc.v $(R31)/power_test/workload_ports.vcd FORCE
	$(call write_key,$(R31)/synth/frc.v $(R31)/power_test/workload_ports.vcd $(FLOORPLAN_INPUTS) $(R31_SETTINGS) flow/frc_3/floorplan.tcl,$(TOOL_VERSIONS) $(R3_TREE_ARGS) $(R3_OPT_ARGS) $(R3_POWER_HOOK) $(R3_POWER_STEPS))

$(R31L)/floorplan.done: $(R31L)/keys/floorplan
	rm -f $@ $(R31L)/place.done
	mkdir -p $(R31_RESULTS)
	cp $(R31)/synth/frc.v $(R31_RESULTS)/1_2_yosys.v
	cp flow/frc_3/flow.sdc $(R31_RESULTS)/1_2_yosys.sdc
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-1_synth do-floorplan
	touch $@

$(R31L)/keys/place: $(R31L)/floorplan.done FORCE
	$(call write_key,$(R31L)/keys/floorplan $(PLACE_INPUTS) $(R31_SETTINGS) flow/frc_3/spares.tcl,$(TOOL_VERSIONS))

$(R31L)/place.done: $(R31L)/keys/place
	rm -f $@
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-place
	cp $(R31_REPORTS)/scan_chains.txt $(R31L)/scan_chains.txt
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  FRC_STAGE=3_place
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-3_6_place_repair_timing
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing \
	  FRC_STAGE=3_6_place_repair_timing FRC_STAGE_SDC=3_place.sdc
	touch $@

$(R31L)/placed.def: $(R31L)/place.done flow/write_def.tcl
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  FRC_STAGE=3_place FRC_DEF=$(abspath $@)

$(R31L)/keys/cts: $(R31L)/place.done FORCE
	$(call write_key,$(R31L)/keys/place $(CTS_INPUTS) $(R31_SETTINGS),$(TOOL_VERSIONS))

$(R31L)/cts.done: $(R31L)/keys/cts
	rm -f $@
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-cts
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=4_timing \
	  FRC_STAGE=4_cts FRC_TREE=1
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock \
	  FRC_STAGE=4_cts
	touch $@

$(R31L)/keys/grt: $(R31L)/cts.done FORCE
	$(call write_key,$(R31L)/keys/cts $(GRT_INPUTS) $(R31_SETTINGS),$(TOOL_VERSIONS))

$(R31L)/grt.done: $(R31L)/keys/grt
	rm -f $@
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-grt
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=5_1_timing \
	  FRC_STAGE=5_1_grt FRC_TREE=1 FRC_ROUTED=1
	touch $@

$(R31L)/keys/route: $(R31L)/grt.done FORCE
	$(call write_key,$(R31L)/keys/grt $(ROUTE_INPUTS) $(R31_SETTINGS),$(TOOL_VERSIONS))

$(R31L)/route.done: $(R31L)/keys/route
	rm -f $@ $(R31L)/final.done
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-5_2_route NUM_CORES=$(ROUTE_THREADS)
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/tools/route_timing_eco.tcl RUN_LOG_NAME_STEM=5_4_timing_eco \
	  NUM_CORES=$(ROUTE_THREADS)
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_THREADS)
	touch $@

$(R31L)/keys/final: $(R31L)/route.done FORCE
	$(call write_key,$(R31L)/keys/route $(FINAL_INPUTS) $(R31_SETTINGS),$(TOOL_VERSIONS))

$(R31L)/final.done: $(R31L)/keys/final
	rm -f $@
	$(call FLOW_CMD_3_1,$(R31_FLOW)) do-finish do-gds
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  FRC_STAGE=6_1_fill FRC_TREE=1 FRC_EXTRACT=1
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock \
	  FRC_STAGE=6_1_fill FRC_EXTRACT=1
	cp $(R31_RESULTS)/6_final.def $(R31L)/final.def
	cp $(R31_RESULTS)/6_final.v $(R31L)/final.v
	cp $(R31_RESULTS)/6_final.gds $(R31L)/final.gds
	touch $@

$(R31L)/final.gds $(R31L)/final.def $(R31L)/final.v: $(R31L)/final.done

# Clock gate enables of 3.1's final netlist, by 3.0's check and with its bad copy
R31_GATE_NETLIST ?= $(R31)/final.v
R31_GATE_BAD := $(R31)/gate_enables_bad

.PHONY: frc-3-1-gate-enables frc-3-1-gate-enables-bad
frc-3-1-gate-enables: $(R31_GATE_NETLIST) scripts/gate_enables.py scripts/clock_gates.py
	python3 scripts/gate_enables.py $(R31_GATE_NETLIST)

frc-3-1-gate-enables-bad: $(R31_GATE_NETLIST) scripts/gate_enables.py scripts/clock_gates.py
	rm -rf $(R31_GATE_BAD)
	mkdir -p $(R31_GATE_BAD)
	perl -0pe 's/(sg13g2_slgcp_1\s+\\u_egress\.u_markers\.u_cg_read\.u_cell\s*\([^;]*?\.GATE\()[^)]*\)/$${1}m_axis_tready)/' \
	  $(R31_GATE_NETLIST) > $(R31_GATE_BAD)/frc.v
	! cmp -s $(R31_GATE_NETLIST) $(R31_GATE_BAD)/frc.v
	if python3 scripts/gate_enables.py $(R31_GATE_BAD)/frc.v > $(R31_GATE_BAD)/check.txt 2>&1; then \
	  cat $(R31_GATE_BAD)/check.txt; echo "frc-3-1-gate-enables-bad: FAIL, the check passed a gate enabled from a port"; exit 1; fi
	cat $(R31_GATE_BAD)/check.txt
	grep -q '^gate_enables: u_egress.u_markers.u_cg_read.u_cell: port m_axis_tready reaches enable GATE' \
	  $(R31_GATE_BAD)/check.txt
	@echo "frc-3-1-gate-enables-bad: PASS, the check failed the copy whose marker read gate is enabled by m_axis_tready"

# Checks of release 3.1's layout with 3.0's scripts: equivalence of the final netlist with 3.1's RTL, the
# walking-one shift, the IR solve at 1.25 times the power of 3.1's sign-off run, the power-down and
# power-up simulation with 3.1's bench (1.1's five runs and the six late falls), the SRAM supply shapes,
# the rail bound, 2.0's spare check with no spare used, the clock gate enables and the feed points of
# signoff/frc_3_1.toml against the final DEF
R31_SIGNOFF_OUT := build/signoff/frc_3_1

.PHONY: frc-3-1-equivalence frc-3-1-scan-walk frc-3-1-ir frc-3-1-power-sim frc-3-1-macro-supplies frc-3-1-rail-timing \
  frc-3-1-spares frc-3-1-feed-points frc-3-1-power-split frc-3-1-checks frc-3-1-checks-layout
frc-3-1-equivalence: $(R31)/synth/frc.v $(R31)/final.v
	$(call eq_recipe,$(R31),$(R31_RTL_FILES))

frc-3-1-scan-walk: $(R31L)/final.def $(R31L)/scan_chains.txt
	SOURCE=$(R31L) WORK=$(R31L)/scan_walk scripts/scan_walk.sh

frc-3-1-ir: $(R31L)/final.def
	$(call ir_solve,$(R31L),$(R31_FLOW),$(R31_SIGNOFF_OUT))
	cat $(R31L)/ir_drop.txt

frc-3-1-power-sim: $(R31)/src.done $(R31L)/final.v $(R31L)/final.def
	NETLIST=$(R31L)/final.v DEF=$(R31L)/final.def WORK=$(R31L)/power SOURCES=$(R31_SRC) \
	  TESTS="$(ECO_POWER_RUNS) $(R21_LATE_FALL_RUNS) $(R21_LATE_FALL_FAULT)" scripts/power_sim.sh

frc-3-1-macro-supplies: $(R31L)/final.def
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_macro_supplies

frc-3-1-rail-timing: $(R31L)/final.def
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/rail_clear_timing.tcl RUN_LOG_NAME_STEM=6_rail_timing \
	  FRC_REPORT=$(abspath $(R31L))/rail_clear_timing.txt $(if $(FRC_RAIL_BOUND),FRC_RAIL_BOUND=$(FRC_RAIL_BOUND))
	cat $(R31L)/rail_clear_timing.txt

# Spare map of release 3.1 in doc/spare_map_3_1.rst: 2.0's plan, every spare on its ties
R31_SPARE_MAP ?= doc/spare_map_3_1.rst
frc-3-1-spares: $(R31L)/final.v $(R31L)/final.def flow/frc_3/spare_plan.tcl scripts/spare_map.py
	python3 scripts/spare_map.py flow/frc_3/spare_plan.tcl $(R31L)/final.v $(R31L)/final.def $(R31_SPARE_MAP)

# The [power] sources of signoff/frc_3_1.toml are the supply pins of 3.1's final DEF, as feed_points.py prints them
R31_FEED_CONFIG ?= signoff/frc_3_1.toml
frc-3-1-feed-points: $(R31L)/final.def scripts/feed_points.py
	mkdir -p $(R31L)/feed_points
	python3 scripts/feed_points.py $(R31L)/final.def > $(R31L)/feed_points/def.txt
	grep '^sources\.' $(R31_FEED_CONFIG) > $(R31L)/feed_points/config.txt
	diff $(R31L)/feed_points/def.txt $(R31L)/feed_points/config.txt \
	  && echo "feed_points: PASS, the sources of $(R31_FEED_CONFIG) are the supply pins of $(R31L)/final.def" \
	  || { echo "feed_points: FAIL, the sources of $(R31_FEED_CONFIG) differ from the supply pins of $(R31L)/final.def"; exit 1; }

# The stricter antenna deck on 3.1's final GDS (about 40 minutes on four threads), outside the checks
.PHONY: frc-3-1-antenna-strict
frc-3-1-antenna-strict: $(R31L)/final.def
	scripts/antenna_strict.sh $(R31L)/final.gds frc $(R31L)/antenna_strict $(ANTENNA_THREADS)

frc-3-1-power-split: $(R31L)/final.v
	python3 scripts/clock_gates.py $(R31L)/final.v --power $(R31_SIGNOFF_OUT)/power/instances.tsv | tee $(R31L)/power_split.txt

# Those that need no sign-off output run beside sign-off; the IR solve and power split read its instance powers
frc-3-1-checks-layout:
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) -k frc-3-1-gate-enables frc-3-1-gate-enables-bad frc-3-1-equivalence \
	  frc-3-1-scan-walk frc-3-1-power-sim frc-3-1-macro-supplies frc-3-1-rail-timing frc-3-1-spares frc-3-1-feed-points \
	  frc-3-1-units frc-3-1-faults frc-3-1-reset-paths frc-3-1-reset-paths-bad

frc-3-1-checks: frc-3-1-checks-layout
	$(MAKE) --no-print-directory $(LAYOUTS_MADE) frc-3-1-ir frc-3-1-power-split

# Unit tests of release 3.1 in its patched copy
R31_UNIT_RUNS := run_corr.sh run_dp.sh run_aon.sh run_gating.sh
.PHONY: frc-3-1-units
frc-3-1-units: $(R31)/src.done
	status=0; for run in $(R31_UNIT_RUNS); do \
	  test -f $(R31_SRC)/tests/units/$$run || { echo "units: FAIL, $$run is missing"; status=1; continue; }; \
	  sh $(R31_SRC)/tests/units/$$run && echo "units: pass $$run" || { echo "units: FAIL $$run"; status=1; }; \
	done; \
	sh $(R31_SRC)/tests/units/run_power_up.sh $(abspath $(R31_SRC))/rtl && echo "units: pass run_power_up.sh" \
	  || { echo "units: FAIL run_power_up.sh"; status=1; }; \
	exit $$status

# The fault tests of release 3.1 on the RTL of every release: its bench cases, the reset path check and the
# latency assertion check, each verdict held to tests/cases/release_faults.tsv of 3.1's tests, which says
# which of 3.1's corrected faults each release has
.PHONY: frc-3-1-faults
frc-3-1-faults: $(R31)/src.done $(ECO)/src.done $(R21)/src.done $(R3)/src.done
	python3 scripts/release_faults.py $(R31_SRC)/tests/cases/release_faults.tsv $(R31)/design.json $(R31_SRC) $(R31)/faults

# Reset paths between the clock domains of 3.1's RTL, and of 3.0's RTL, where the check must find the
# asynchronous clear paths that 3.1 removes
.PHONY: frc-3-1-reset-paths frc-3-1-reset-paths-bad
frc-3-1-reset-paths: $(R31)/src.done scripts/reset_paths.py
	python3 scripts/reset_paths.py $(R31)/design.json $(R31_SRC)/rtl

frc-3-1-reset-paths-bad: $(R3)/src.done scripts/reset_paths.py
	mkdir -p $(R31)/reset_paths_bad
	if python3 scripts/reset_paths.py $(R3)/design.json $(R3_SRC)/rtl > $(R31)/reset_paths_bad/check.txt 2>&1; then \
	  cat $(R31)/reset_paths_bad/check.txt; echo "frc-3-1-reset-paths-bad: FAIL, the check passed release 3.0's RTL"; exit 1; fi
	cat $(R31)/reset_paths_bad/check.txt
	grep -q '^reset_paths: FAIL' $(R31)/reset_paths_bad/check.txt
	@echo "frc-3-1-reset-paths-bad: PASS, the check lists the asynchronous clear paths of release 3.0's RTL"

# Pictures of release 3.1 in doc/images: its routed layout, placement density, routing congestion and
# each rail's IR drop from the IR solve of its sign-off run
R31_IMAGES = $(R31L)/images
.PHONY: frc-3-1-pictures
frc-3-1-pictures: $(R31L)/final.def $(R31L)/final.gds
	test -f $(R31L)/ir/VDD.csv || { echo "frc-3-1-pictures: run make frc-3-1-ir first"; exit 1; }
	mkdir -p $(R31_IMAGES)
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R31L)/final.gds -rd out=$(IMAGES)/frc_3_1_routed.png -rd height=900
	$(call FLOW_CMD_3_1,$(R31_FLOW)) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=6_pictures \
	  FRC_DEF=$(abspath $(R31L))/final.def FRC_IMAGES=$(abspath $(R31_IMAGES))
	cp $(R31_IMAGES)/frc_density.png $(IMAGES)/frc_3_1_density.png
	cp $(R31_IMAGES)/frc_congestion.png $(IMAGES)/frc_3_1_congestion.png
	for rail in $(IR_RAILS); do \
	  klayout -zz -r scripts/ir_map.py -rd voltages=$(R31L)/ir/$$rail.csv -rd sources=$(R31L)/ir/$$rail.sources \
	    -rd gds=$(R31L)/final.gds -rd rail=$$rail -rd out=$(IMAGES)/frc_3_1_ir_$$rail.png || exit 1; \
	done
	ls -l $(IMAGES)/frc_3_1_*.png
