# Equivalence of the final netlist with the RTL
EQ_STAGE ?= 6_final
EQ_THREADS ?= 3
EQ_BUDGET_S ?= 1800
EQ_CLOCKS := clk_core clk_sc
EQ_SCAN_OUTPUTS := scan_out

# Liberty views, slow corner
EQ_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_MACROS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
EQ_LIBS := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQ_MACROS),$(EQ_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Words as a list of the job file
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))]
eq_alternatives = $(subst $(eq_space),|,$(strip $(1)))

# Scan outputs come off a copy of the netlist, as the RTL ties them low and the chains drive them
EQ_CUT_PORTS = perl -0p \
  -e 's{\A(.*?module\s+frc\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3);' \
  -e '$$ports = join(",", grep { !/^\s*(?:$(call eq_alternatives,$(EQ_SCAN_OUTPUTS)))\s*$$/ } split(/,/, $$ports));' \
  -e '"$$head$$ports$$tail"}se;' \
  -e 's{^(\s*)output(\s+\[\d+:\d+\])?\s+($(call eq_alternatives,$(EQ_SCAN_OUTPUTS)));}{$$1wire$$2 $$3;}mg'

# Proof of BUILD/final.v against RTL FILES, in BUILD/eqcheck, with the inner stages of BUILD's synthesis as hints
define eq_recipe
	rm -rf $(1)/eqcheck
	mkdir -p $(1)/eqcheck/in

# Reference from the RTL, SRAMs kept as Liberty macros
	gatesyn ref --top frc $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach port,$(EQ_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(1)/eqcheck/in/ref_findings.txt -o $(1)/eqcheck/in/ref.v $(2) > $(1)/eqcheck/ref.log 2>&1 \
	  || { tail -20 $(1)/eqcheck/ref.log; exit 1; }

# Netlist of the final database, physical-only cells left out
	cp $(1)/final.v $(1)/eqcheck/$(EQ_STAGE).v
	$(EQ_CUT_PORTS) $(1)/eqcheck/$(EQ_STAGE).v > $(1)/eqcheck/in/final.v
	! grep -qE '^\s*output.*\b($(call eq_alternatives,$(EQ_SCAN_OUTPUTS)))\b' $(1)/eqcheck/in/final.v

# Inner stages of the synthesis run that made this netlist
	cp -r $(1)/synth/stages $(1)/eqcheck/in/stages

# Job
# An x in the reference, such as a read past an array's end, needs golden_x: dont_care.
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/final.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'frc'" \
	  "verilog_design2_top: 'frc'" \
	  "liberty_files: $(call eq_list,$(EQ_LIBS))" \
	  'mode: replace' \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/eqcheck/in/ref_findings.txt && echo dont_care || echo free)" \
	  'coarse_cells: true' \
	  "clock: $(call eq_list,$(EQ_CLOCKS))" \
	  'control_rule: off' \
	  'constants: {scan_en: 0}' \
	  "hints: ['in/stages']" \
	  'threads: $(EQ_THREADS)' \
	  'budget_wall_s: $(EQ_BUDGET_S)' \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(1)/eqcheck/job.yaml

# Only exit 0 is a proof
# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the real folder.
	cd "$$(readlink -f $(1)/eqcheck)" && set -o pipefail && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef

.PHONY: equivalence
equivalence: $(BUILD)/synth/frc.v $(BUILD)/final.v
	$(call eq_recipe,$(BUILD),$(RTL_FILES))
