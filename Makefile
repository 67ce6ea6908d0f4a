# Imager: synthesis, floorplan, placement and their checks
DESIGN_TOP := psi
BUILD := build/$(DESIGN_TOP)
RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/psi_func.sdc
SDC_SHIFT := constraints/psi_shift.sdc

# Runs use four threads, so that results repeat and other jobs keep their cores
THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIB := $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SRAM_VIEWS)/verilog/$(SRAM).v \
               $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

include tools/tools.mk

export DESIGN_TOP THREADS PDK_ROOT PLATFORM_DIR SLOW_LIB MACRO_SLOW_LIB SDC_FUNC
export RESULTS := $(BUILD)
export RTL_FILES := $(RTL)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEF := $(SRAM_VIEWS)/lef/$(SRAM).lef
export QT_QPA_PLATFORM := offscreen

# A stage's target goes when its recipe fails, so a half-written file is never taken as done
.DELETE_ON_ERROR:

.DEFAULT_GOAL := place
.PHONY: elab synth floorplan place ci-flow equiv picture check-floorplan check-floorplan-selftest \
        model-test signoff-rtl signoff-early check-sram-supply check-sram-supply-selftest ci FORCE
FORCE:

elab:
	$(SYNTH_ELAB)

synth: $(BUILD)/1_synth.v $(BUILD)/1_synth_units.txt
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# Stamps
# Each stage depends on a stamp that holds a hash of its inputs and options.
# The stamp is rewritten only when that hash changes, so a stage reruns when
# the content of an input changes and not when its date does.
stamp = mkdir -p $(dir $(1)); { echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new; \
        if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

KIT_VIEWS := $(SLOW_LIB) $(MACRO_SLOW_LIB) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
SYNTH_INPUTS := $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(SDC_FUNC) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl \
                    flow/pdn.tcl flow/scan.tcl scripts/outline.tcl tools/tools.mk $(KIT_VIEWS)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SDC_FUNC) flow/settings.tcl flow/place.tcl flow/pins.tcl \
                flow/scan.tcl tools/tools.mk $(KIT_VIEWS)

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_OPTIONS))

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),$(PNR_OPTIONS))

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),$(PNR_OPTIONS))

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(SYNTH_RUN) > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY)

$(BUILD)/1_synth_units.txt: $(BUILD)/synth.stamp
	$(SYNTH_UNITS_RUN) > $(BUILD)/1_synth_units.log 2>&1 || { tail -20 $(BUILD)/1_synth_units.log; exit 1; }
	@cat $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/2_floorplan_outline.txt

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@cat $(BUILD)/3_place_timing.txt

# Checks on the placed design
# The flow check fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/3_place.odb
	CHECK_SDC=$(SDC_FUNC) $(PNR_RUN) flow/check.tcl > $(BUILD)/3_check_func.log 2>&1 \
	  || { grep -E '^(FAULT|Error)' $(BUILD)/3_check_func.log; exit 1; }
	@tail -1 $(BUILD)/3_check_func.log
	CHECK_SDC=$(SDC_SHIFT) $(PNR_RUN) flow/check.tcl > $(BUILD)/3_check_shift.log 2>&1 \
	  || { grep -E '^(FAULT|Error)' $(BUILD)/3_check_shift.log; exit 1; }
	@tail -1 $(BUILD)/3_check_shift.log
	tclsh scripts/check_floorplan.tcl $(BUILD)/3_place.def flow/settings.tcl

check-floorplan: $(BUILD)/3_place.odb
	tclsh scripts/check_floorplan.tcl $(BUILD)/3_place.def flow/settings.tcl

check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@tclsh scripts/check_floorplan.tcl tests/floorplan/misplaced.def flow/settings.tcl > $(BUILD)/check_floorplan_selftest.log; \
	status=$$?; cat $(BUILD)/check_floorplan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "the floorplan check passed a misplaced floorplan"; exit 1; fi; \
	while read -r miss; do \
	  grep -q -F -- "$$miss" $(BUILD)/check_floorplan_selftest.log || { echo "not reported: $$miss"; exit 1; }; \
	done < tests/floorplan/misplaced.expected; \
	echo "the floorplan check failed the misplaced floorplan, as it should"

# Picture of the placement, from its DEF
picture: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/3_picture.log 2>&1

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/3_place.odb
	$(call EQUIV_RUN,$(BUILD)/equivalence,$(BUILD)/3_place.v)

# Every supply strip of every SRAM fed by a via of its own net
check-sram-supply: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(PNR_RUN) flow/check_sram_supply.tcl > $(BUILD)/3_sram_supply.log 2>&1 \
	  || { grep -E '^(FAULT|SRAM)' $(BUILD)/3_sram_supply.log | tail -5; exit 1; }
	@tail -1 $(BUILD)/3_sram_supply.log

# The same check on a copy whose upright SRAM lost its VDD vias must fail
check-sram-supply-selftest: $(BUILD)/3_place.odb
	@mkdir -p build/checks
	CHECK_DB=$(BUILD)/3_place.odb BROKEN_DB=build/checks/sram_supply_broken.odb \
	  $(PNR_RUN) tests/sram_supply/break.tcl > build/checks/sram_supply_break.log 2>&1
	@if CHECK_DB=build/checks/sram_supply_broken.odb $(PNR_RUN) flow/check_sram_supply.tcl \
	  > build/checks/sram_supply_selftest.log 2>&1; then echo "the supply check passed a broken grid"; exit 1; fi; \
	grep -q -F -f tests/sram_supply/break.expected build/checks/sram_supply_selftest.log \
	  || { echo "the broken strips were not reported"; exit 1; }; \
	tail -1 build/checks/sram_supply_selftest.log; echo "the supply check failed the broken grid, as it should"

# Model and its cases
model-test:
	python3 tests/test_model.py

# Sign-off on the sources: lock, design, bench, coverage and mutants
signoff-rtl:
	signoff run signoff/psi.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl

# Sign-off of the constraints and taps on the placed design
signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/psi.toml --early $(BUILD)/3_place.def --out build/signoff/ci_early

# Reset and scan checks in simulation
include tools/checks.mk

# Continuous integration: every check above, each counted, the last line
# giving the totals
CI_CHECKS := model-test signoff-rtl check-floorplan-selftest ci-flow equiv signoff-early \
             check-sram-supply check-sram-supply-selftest \
             xcheck-rtl xcheck-synth xcheck-selftest scan-sim scan-sim-selftest

ci:
	@passed=0; failed=0; missed=""; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
