# Imager: synthesis, layout to GDS, and their checks
DESIGN_TOP := psi
RTL := $(sort $(wildcard rtl/*.sv))

# Speed grades: psi is the 115 MHz grade, psi140 the 140 MHz grade. Each has
# its own core clock period and build folder, and a grade other than psi its
# own layout settings in flow/GRADE.tcl.
GRADE ?= psi
BUILD := build/$(GRADE)
GRADE_TAG := $(if $(filter psi,$(GRADE)),,_$(GRADE))
GRADE_SETTINGS := $(if $(GRADE_TAG),flow/$(GRADE).tcl doc/pin_order.txt)

# Constraints
# Both grades share one file for each mode, which takes the core period from
# clk_period. Synthesis and the layout scripts set it from CLK_PERIOD, and
# sign-off from signoff/GRADE_modes.toml, so a new period goes into both.
CLK_PERIOD_psi := 8.70
CLK_PERIOD_psi140 := 7.14
CLK_PERIOD := $(CLK_PERIOD_$(GRADE))
$(if $(CLK_PERIOD),,$(error no clock period for the grade $(GRADE)))
SDC_FUNC := constraints/psi_func.sdc
SDC_SHIFT := constraints/psi_shift.sdc
DESIGN_JSON := $(if $(GRADE_TAG),designs/$(GRADE).json,design.json)
export GRADE

# Runs use four threads, so that results repeat and other jobs keep their cores.
# Detailed routing, the longest step, takes eight.
THREADS := 4
ROUTE_THREADS := 8

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIB := $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIB := $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_VIEWS)/gds/$(SRAM).gds
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SRAM_VIEWS)/verilog/$(SRAM).v \
               $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

include tools/tools.mk

# The period reaches the constraints from the environment and not from a
# file, so it goes into the options whose change reruns a stage.
SYNTH_OPTIONS += clk_period=$(CLK_PERIOD)
PNR_OPTIONS += clk_period=$(CLK_PERIOD)

# Layout that the own checks and the hand-off read: the final database, or
# with FINAL_STAGE=7_fill the filled one. The checks of the latter write
# into folders of their own.
FINAL_STAGE ?= 6_final
FINAL := $(BUILD)/$(FINAL_STAGE)
CHECKS_TAG := $(if $(filter 6_final,$(FINAL_STAGE)),,_$(FINAL_STAGE))
export FINAL_STAGE

export DESIGN_TOP THREADS ROUTE_THREADS PDK_ROOT PLATFORM_DIR SLOW_LIB MACRO_SLOW_LIB SDC_FUNC CLK_PERIOD
export RESULTS := $(BUILD)
export RTL_FILES := $(RTL)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEF := $(SRAM_VIEWS)/lef/$(SRAM).lef
export QT_QPA_PLATFORM := offscreen

# A stage's target goes when its recipe fails, so a half-written file is never taken as done
.DELETE_ON_ERROR:

.DEFAULT_GOAL := place
.PHONY: elab synth floorplan place cts route eco final gds layout fill layout-fill clock-report path-classes signoff signoff-fill ci-flow equiv equiv-final picture \
        check-floorplan check-floorplan-selftest model-test signoff-rtl signoff-early check-sram-supply check-sram-supply-selftest \
        check-sram-supply-final port-slack paths-excerpt antenna-strict antenna-strict-selftest antenna-margins antenna-margins-selftest density-report fault-sram-supply fault-scan-chain mutant-equivalence unit-test gating-report release signoff-routed bench-src ci FORCE
FORCE:

elab:
	$(SYNTH_ELAB)

synth: $(BUILD)/1_synth.v $(BUILD)/1_synth_units.txt
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final_shift_timing.txt
gds: $(BUILD)/6_final.gds
layout: final $(BUILD)/6_final.gds $(BUILD)/6_final.png
fill: $(BUILD)/7_fill.odb
layout-fill: fill $(BUILD)/7_fill.gds $(BUILD)/7_fill_shift_timing.txt $(BUILD)/7_fill.png

# Stamps
# Each stage depends on a stamp that holds a hash of its inputs and options.
# The stamp is rewritten only when that hash changes, so a stage reruns when
# the content of an input changes and not when its date does. The new hash
# goes to a file of the shell's own, since the sign-offs of one grade run
# side by side and hash the same stages.
stamp = mkdir -p $(dir $(1)); { echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).$$$$; \
        if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi

KIT_VIEWS := $(SLOW_LIB) $(MACRO_SLOW_LIB) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
SYNTH_INPUTS := $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(SDC_FUNC) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl \
                    flow/pdn.tcl flow/scan.tcl scripts/outline.tcl tools/tools.mk $(KIT_VIEWS) $(GRADE_SETTINGS)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SDC_FUNC) flow/settings.tcl flow/place.tcl flow/spares.tcl flow/pins.tcl \
                flow/scan.tcl tools/tools.mk $(KIT_VIEWS) $(GRADE_SETTINGS)
FAST_VIEWS := $(FAST_LIB) $(MACRO_FAST_LIB)
CTS_INPUTS := $(BUILD)/3_place.odb $(SDC_FUNC) flow/settings.tcl flow/cts.tcl flow/clocks.tcl flow/port_buffers.tcl \
              flow/timing_report.tcl tools/tools.mk $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)
ROUTE_INPUTS := $(BUILD)/4_cts.odb $(SDC_FUNC) flow/settings.tcl flow/route.tcl flow/timing_report.tcl \
                tools/tools.mk $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)
ECO_INPUTS := $(BUILD)/5_route.odb $(SDC_FUNC) flow/settings.tcl flow/eco.tcl flow/port_buffers.tcl flow/timing_report.tcl \
              tools/tools.mk $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)
FINAL_INPUTS := $(BUILD)/5_2_eco.odb $(SDC_FUNC) flow/settings.tcl flow/finish.tcl flow/timing_report.tcl \
                tools/tools.mk $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)
GDS_INPUTS := $(BUILD)/6_final.def $(KLAYOUT_TECH) $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS) $(KIT_VIEWS)
FILL_INPUTS := $(BUILD)/6_final.odb $(SDC_FUNC) flow/settings.tcl flow/fill.tcl flow/fill.json flow/timing_report.tcl \
               scripts/antenna_margins.py tools/tools.mk $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)
FILL_GDS_INPUTS := $(BUILD)/7_fill.def scripts/fill_gds.py $(KLAYOUT_TECH) $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS) $(KIT_VIEWS)

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_OPTIONS))

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),$(PNR_OPTIONS))

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),$(PNR_OPTIONS))

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	@$(call stamp,$@,$(CTS_INPUTS),$(PNR_OPTIONS))

$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	@$(call stamp,$@,$(ROUTE_INPUTS),$(PNR_OPTIONS) $(ROUTE_THREADS))

$(BUILD)/eco.stamp: $(BUILD)/5_route.odb FORCE
	@$(call stamp,$@,$(ECO_INPUTS),$(PNR_OPTIONS) $(ROUTE_THREADS))

$(BUILD)/final.stamp: $(BUILD)/5_2_eco.odb FORCE
	@$(call stamp,$@,$(FINAL_INPUTS),$(PNR_OPTIONS))

$(BUILD)/gds.stamp: $(BUILD)/6_final.odb FORCE
	@$(call stamp,$@,$(GDS_INPUTS),$(GDS_MERGE))

$(BUILD)/fill.stamp: $(BUILD)/6_final.odb FORCE
	@$(call stamp,$@,$(FILL_INPUTS),$(PNR_OPTIONS) $(ROUTE_THREADS))

$(BUILD)/fill_gds.stamp: $(BUILD)/7_fill.odb FORCE
	@$(call stamp,$@,$(FILL_GDS_INPUTS),$(FILL_GDS_MERGE))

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

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@cat $(BUILD)/4_cts_sram_taps.txt $(BUILD)/4_cts_timing.txt

# Global routing must end without overflow, so a congested run stops there
$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(BUILD)/5_route.log 2>&1 || { tail -20 $(BUILD)/5_route.log; exit 1; }
	@cat $(BUILD)/5_1_global_timing.txt
	@echo "router violations $$(grep -c -i 'violation type' $(BUILD)/5_route_drc.rpt)"

$(BUILD)/5_2_eco.odb: $(BUILD)/eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/5_2_eco.log 2>&1 || { tail -20 $(BUILD)/5_2_eco.log; exit 1; }
	@cat $(BUILD)/5_2_eco.txt
	@echo "router violations $$(grep -c -i 'violation type' $(BUILD)/5_2_drc.rpt)"

$(BUILD)/6_final.odb: $(BUILD)/final.stamp
	$(PNR_RUN) flow/finish.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }
	@cat $(BUILD)/6_final_func_timing.txt

$(BUILD)/%_shift_timing.txt: $(BUILD)/%.odb $(SDC_SHIFT) flow/report.tcl flow/timing_report.tcl
	FINAL_STAGE=$* REPORT_SDC=$(SDC_SHIFT) REPORT_MODE=shift $(PNR_RUN) flow/report.tcl > $(BUILD)/$*_report_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_report_shift.log; exit 1; }
	@cat $@

# Filled layout
# A stage on the routed database: diodes at the inputs, decap cells and
# metal fill, timed with the fill. Activ fill goes into the GDS alone.
$(BUILD)/7_fill.odb: $(BUILD)/fill.stamp
	$(PNR_RUN) flow/fill.tcl > $(BUILD)/7_fill.log 2>&1 || { tail -20 $(BUILD)/7_fill.log; exit 1; }
	@grep -v ' antenna ' $(BUILD)/7_fill.txt
	@echo "router violations $$(grep -c -i 'violation type' $(BUILD)/7_fill_drc.rpt)"

# GDS
# The technology file gets the LEFs by their full paths. KLayout would look
# for relative ones from the DEF's folder, and a via it can't find is left out
# of the GDS with only a warning. The merge fails when no routed via is left.
GDS_MERGE = klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/6_final.def \
  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/6_final.gds \
  -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
# The SRAM's layout holds empty placeholder cells
export GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	sed -e 's|<lef-files></lef-files>|<lef-files>$(TECH_LEF)</lef-files><lef-files>$(SC_LEF)</lef-files><lef-files>$(MACRO_LEF)</lef-files>|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(LAYER_MAP)</map-file>|' $(KLAYOUT_TECH) > $(BUILD)/6_final.lyt
	$(GDS_MERGE) > $(BUILD)/6_gds.log 2>&1 || { tail -20 $(BUILD)/6_gds.log; exit 1; }
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_")); \
	  print(f"{vias} via cells in {sys.argv[1]}"); sys.exit(0 if vias else 1)' $@

FILL_GDS_MERGE = klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/7_fill.def \
  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/7_fill_streamed.gds \
  -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

$(BUILD)/7_fill.gds: $(BUILD)/fill_gds.stamp $(BUILD)/6_final.gds
	$(FILL_GDS_MERGE) > $(BUILD)/7_gds.log 2>&1 || { tail -20 $(BUILD)/7_gds.log; exit 1; }
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/fill_gds.py $(BUILD)/7_fill_streamed.gds -o $@ | tee -a $(BUILD)/7_gds.log
	rm $(BUILD)/7_fill_streamed.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_")); \
	  print(f"{vias} via cells in {sys.argv[1]}"); sys.exit(0 if vias else 1)' $@

# Picture of the routed layout, from its DEF
$(BUILD)/%.png: $(BUILD)/%.odb flow/final_picture.tcl
	FINAL_STAGE=$* openroad -gui -no_splash -exit flow/final_picture.tcl > $(BUILD)/$*_picture.log 2>&1

# Slack of each result-stream port and of the integration loop, final layout
port-slack: $(FINAL).odb
	$(PNR_RUN) scripts/port_slack.tcl > $(FINAL)_port_slack.log 2>&1 || { tail -20 $(FINAL)_port_slack.log; exit 1; }
	@cat $(FINAL)_ports.txt

# Worst slack by path class of the final layout
path-classes: $(FINAL).odb
	$(PNR_RUN) scripts/path_classes.tcl > $(FINAL)_path_classes.log 2>&1 || { tail -20 $(FINAL)_path_classes.log; exit 1; }
	@cat $(FINAL)_classes.txt

# Clock latency, skew, SRAM lead and port registers of the final layout
clock-report: $(FINAL).odb
	CLOCK_STAGE=$(FINAL_STAGE) $(PNR_RUN) scripts/clock_report.tcl > $(FINAL)_clock_report.log 2>&1 \
	  || { tail -20 $(FINAL)_clock_report.log; exit 1; }
	@cat $(FINAL)_clock_report.txt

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
	done < tests/floorplan/misplaced$(GRADE_TAG).expected; \
	echo "the floorplan check failed the misplaced floorplan, as it should"

# Picture of the placement, from its DEF
picture: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/3_picture.log 2>&1

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/3_place.odb
	$(call EQUIV_RUN,$(BUILD)/equivalence,$(BUILD)/3_place.v)

# The final netlist, with clock trees, repair and hold buffers and antenna cells
equiv-final: $(FINAL).odb
	$(call EQUIV_RUN,$(BUILD)/equivalence_final$(CHECKS_TAG),$(FINAL).v)

# Every supply strip of every SRAM fed by a via of its own net
check-sram-supply: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(PNR_RUN) flow/check_sram_supply.tcl > $(BUILD)/3_sram_supply.log 2>&1 \
	  || { grep -E '^(FAULT|SRAM)' $(BUILD)/3_sram_supply.log | tail -5; exit 1; }
	@tail -1 $(BUILD)/3_sram_supply.log

# The same check on a copy whose upright SRAM lost its VDD vias must fail
check-sram-supply-selftest: $(BUILD)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(BUILD)/3_place.odb BROKEN_DB=$(CHECKS_DIR)/sram_supply_broken.odb \
	  $(PNR_RUN) tests/sram_supply/break.tcl > $(CHECKS_DIR)/sram_supply_break.log 2>&1
	@if CHECK_DB=$(CHECKS_DIR)/sram_supply_broken.odb $(PNR_RUN) flow/check_sram_supply.tcl \
	  > $(CHECKS_DIR)/sram_supply_selftest.log 2>&1; then echo "the supply check passed a broken grid"; exit 1; fi; \
	grep -q -F -f tests/sram_supply/break.expected $(CHECKS_DIR)/sram_supply_selftest.log \
	  || { echo "the broken strips were not reported"; exit 1; }; \
	tail -1 $(CHECKS_DIR)/sram_supply_selftest.log; echo "the supply check failed the broken grid, as it should"

# Mutants that the sign-off draw leaves undecided, shown equivalent by an
# exhaustive run of the square root over every radicand at the design's table
# size. Each patch in tests/mutants is applied to a copy; a *_control patch
# must fail, every other one must pass.
MUTANT_SEED_ENTRIES := $(shell sed -n 's/.*SEED_ENTRIES = \([0-9]*\).*/\1/p' rtl/psi.sv | head -1)

mutant-equivalence:
	@status=0; \
	for patch in tests/mutants/*.patch; do \
	  name=$$(basename $$patch .patch); work=build/mutcheck/$$name; \
	  rm -rf $$work && mkdir -p $$work/rtl && cp rtl/psi_sqrt.sv rtl/psi_sqrt_seed.sv $$work/rtl/; \
	  patch -s -d $$work -p1 < $$patch || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  verilator --binary -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -GSEED_ENTRIES=$(MUTANT_SEED_ENTRIES) \
	    --top-module psi_sqrt_exhaustive_tb -Mdir $$work/obj tests/mutants/psi_sqrt_exhaustive_tb.sv \
	    $$work/rtl/psi_sqrt.sv $$work/rtl/psi_sqrt_seed.sv > $$work/build.log 2>&1 || { echo "$$name: build failed"; status=1; continue; }; \
	  result=$$($$work/obj/Vpsi_sqrt_exhaustive_tb | grep -E '^SQRT (PASS|FAIL)'); \
	  case $$name in \
	    *_control) expected=FAIL ;; \
	    *) expected=PASS ;; \
	  esac; \
	  echo "$$name: $$result"; \
	  case "$$result" in "SQRT $$expected"*) ;; *) echo "$$name: expected SQRT $$expected"; status=1 ;; esac; \
	done; \
	exit $$status

# Unit tests of the RTL, each with its own bench in tests/unit; the albedo and
# slope unit runs at the design's table size
UNIT_TESTS := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
UNIT_RTL := $(filter-out rtl/psi.sv,$(RTL))

unit-test:
	@status=0; \
	for bench in $(UNIT_TESTS); do \
	  work=build/unit/$$bench; rm -rf $$work; mkdir -p build/unit; size=""; \
	  case $$bench in psi_albedo_slope_tb) size=-GSEED_ENTRIES=$(MUTANT_SEED_ENTRIES) ;; esac; \
	  verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -Wno-TIMESCALEMOD +define+FUNCTIONAL $$size --top-module $$bench -Mdir $$work \
	    tests/unit/$$bench.sv $(UNIT_RTL) $(CELL_MODELS) > $$work.build.log 2>&1 \
	    || { echo "$$bench: build failed"; status=1; continue; }; \
	  if $$work/V$$bench > $$work.log 2>&1 && grep -q 'PASS' $$work.log; then \
	    echo "$$bench: $$(grep PASS $$work.log | tail -1)"; \
	  else echo "$$bench: FAIL"; tail -3 $$work.log; status=1; fi; \
	done; \
	exit $$status

# How the flops hold their value: behind a clock gate, by feedback, or not at all
gating-report: $(BUILD)/1_synth.v
	python3 scripts/gating_report.py $(BUILD)/1_synth.v

# Bench
# tb/psi_tb.sv is the top-level bench as locked at release 1.0. The project's
# bench is that file with tests/psi_tb.patch applied, in a copy that the
# sign-off reads.
BENCH_SRC := build/src/tb/psi_tb.sv

build/src/bench.stamp: FORCE
	@$(call stamp,$@,tb/psi_tb.sv tests/psi_tb.patch,patch)

$(BENCH_SRC): build/src/bench.stamp
	rm -rf build/src/tb && mkdir -p build/src/tb && cp tb/psi_tb.sv build/src/tb/
	patch -s -p1 -d build/src < tests/psi_tb.patch

bench-src: $(BENCH_SRC)

# Model and its cases
model-test:
	python3 tests/test_model.py

# Sign-off on the sources: lock, design, bench, coverage and mutants
signoff-rtl: $(BENCH_SRC)
	signoff run signoff/$(GRADE).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl$(GRADE_TAG)

# Whole sign-off
# A configuration's sign-off is the command on its layout, then the
# project's own checks on that layout. Each grade has two configurations:
# GRADE on the routed layout and GRADE_fill on the filled one.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_CHECKS := scan-sim-final xcheck-final check-sram-supply-final clock-report port-slack handoff \
                  liberty-check liberty-check-selftest equiv-final antenna-strict paths-excerpt
SIGNOFF_FILL_CHECKS := $(SIGNOFF_CHECKS) antenna-margins density-report
SIGNOFF_NAME := $(GRADE)$(patsubst _7_fill,_fill,$(CHECKS_TAG))

signoff-routed: layout $(BENCH_SRC)
	@status=0; \
	signoff run signoff/$(GRADE).toml --out build/signoff/$(GRADE) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-fill: layout-fill $(BENCH_SRC)
	@status=0; \
	signoff run signoff/$(GRADE)_fill.toml --out build/signoff/$(GRADE)_fill $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_FILL_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory FINAL_STAGE=7_fill $$check || status=1; \
	done; \
	exit $$status

# Every configuration: the routed and filled layouts of both grades side by
# side, then the four sign-offs, SIGNOFF_JOBS at a time, each into its own
# log. A whole sign-off of this design peaks at about 7 GB and runs several
# DRC decks beside it; four at a time ran out of the machine's 47 GB.
GRADES := psi psi140
SIGNOFF_JOBS ?= 2
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_RUNS := $(foreach grade,$(GRADES),signoff-run-$(grade)-routed signoff-run-$(grade)-fill)
RELEASE_CONFIGS := $(foreach grade,$(GRADES),$(grade) $(grade)_fill)
.PHONY: layouts $(SIGNOFF_RUNS) $(foreach grade,$(GRADES),layouts-$(grade))

$(foreach grade,$(GRADES),layouts-$(grade)):
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory GRADE=$(@:layouts-%=%) layout layout-fill > $(SIGNOFF_LOGS)/$@.log 2>&1 \
	  || { tail -20 $(SIGNOFF_LOGS)/$@.log; exit 1; }

layouts: $(BENCH_SRC)
	$(MAKE) --no-print-directory -j2 $(foreach grade,$(GRADES),layouts-$(grade))

$(SIGNOFF_RUNS):
	@mkdir -p $(SIGNOFF_LOGS)
	@run=$(@:signoff-run-%=%); grade=$${run%%-*}; kind=$${run#*-}; \
	if $(MAKE) --no-print-directory GRADE=$$grade signoff-$$kind > $(SIGNOFF_LOGS)/$$run.log 2>&1; then \
	  echo "$$run: $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$run.log | tail -1); own checks passed"; \
	else echo "$$run: $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$run.log | tail -1); FAILED, see $(SIGNOFF_LOGS)/$$run.log"; exit 1; fi

signoff: layouts
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_RUNS)

# The kit's antenna deck, read strictly: a diode counts only where it is
# on the net below the metal in question. Any violation fails.
antenna-strict: $(FINAL).gds
	PDK_ROOT=$(PDK_ROOT) python3 scripts/kit_drc.py antenna-strict --gds $(FINAL).gds --out $(BUILD)/kit_drc$(CHECKS_TAG)

antenna-strict-selftest:
	rm -rf build/checks/kit_drc && mkdir -p build/checks/kit_drc
	cp tests/kit_drc/antenna_violation.lyrdb build/checks/kit_drc/antenna-strict.lyrdb
	@if python3 scripts/kit_drc.py antenna-strict --report-only --out build/checks/kit_drc; then \
	  echo "the strict antenna count passed a report with a violation"; exit 1; \
	else echo "the strict antenna count failed the report with a violation, as it should"; fi

# The antenna ratio that the block's wiring takes at each input of the
# abstract. One over half the kit's limit without a diode fails.
antenna-margins: handoff-views
	PDK_ROOT=$(PDK_ROOT) python3 scripts/antenna_margins.py $(HANDOFF)/psi.lef --table $(HANDOFF)/antenna_margins.txt

antenna-margins-selftest:
	@mkdir -p build/checks
	@if PDK_ROOT=$(PDK_ROOT) python3 scripts/antenna_margins.py tests/antenna/over_half.lef > build/checks/antenna_margins.log; then \
	  echo "the antenna margin check passed an input over half the limit"; exit 1; fi; \
	cat build/checks/antenna_margins.log; \
	grep -q -F -f tests/antenna/over_half.expected build/checks/antenna_margins.log || { echo "the input was not named"; exit 1; }; \
	echo "the antenna margin check failed the exposed input, as it should"

# The kit's density deck. Release 1.0 carries no fill, so this is a report
# and not a check.
density-report: $(FINAL).gds
	PDK_ROOT=$(PDK_ROOT) python3 scripts/kit_drc.py density --gds $(FINAL).gds --out $(BUILD)/kit_drc$(CHECKS_TAG)

# Worst paths, the loop and the result-stream ports of the final layout,
# from the sign-off reports and the flow's extracted timing
SIGNOFF_TIMING := build/signoff/$(SIGNOFF_NAME)/timing/func
paths-excerpt: port-slack
	python3 scripts/paths_excerpt.py --setup $(SIGNOFF_TIMING)/slow_1p08V_125C/setup.rpt \
	  --hold $(SIGNOFF_TIMING)/fast_1p32V_m40C/hold.rpt --flow-paths $(FINAL)_func_paths.txt \
	  --ports $(FINAL)_ports.txt --run "commit $$(git describe --always --dirty)" > build/signoff/paths_excerpt_$(SIGNOFF_NAME).txt
	@echo "timing excerpt in build/signoff/paths_excerpt_$(SIGNOFF_NAME).txt"

# Release
# A release run is the whole sign-off of the four configurations, then the
# command's release bars on them on the same build, SIGNOFF_JOBS at a time,
# and the four DEFs against their hashes from the release run. Releases 1.0
# to 1.4 are built by the targets release-1.0 to release and the ECO rules
# of commit d213be3, run at that commit.
RELEASE_HASHES := runs/release-1.5.sha256

release:
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory signoff || status=1; \
	printf '%s\n' $(RELEASE_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG sh -c \
	  'signoff run signoff/CONFIG.toml --release --out build/signoff/release_CONFIG > $(SIGNOFF_LOGS)/release_CONFIG.log 2>&1' \
	  || status=1; \
	grep -h '^SIGNOFF ' $(foreach config,$(RELEASE_CONFIGS),$(SIGNOFF_LOGS)/release_$(config).log); \
	echo "== release layouts"; sha256sum -c $(RELEASE_HASHES) || status=1; \
	exit $$status
check-sram-supply-final: $(FINAL).odb
	CHECK_DB=$(FINAL).odb $(PNR_RUN) flow/check_sram_supply.tcl > $(FINAL)_sram_supply.log 2>&1 \
	  || { grep -E '^(FAULT|SRAM)' $(FINAL)_sram_supply.log | tail -5; exit 1; }
	@tail -1 $(FINAL)_sram_supply.log

# Sign-off of the constraints and taps on the placed design
signoff-early: $(BUILD)/3_place.odb $(BENCH_SRC)
	signoff run signoff/$(GRADE).toml --early $(BUILD)/3_place.def --out build/signoff/ci_early$(GRADE_TAG)

# Reset and scan checks in simulation
include tools/checks.mk

# Planted faults
# The sign-off command plants each in a copy of the project and its build
# (its [[fault]] entries), and the own check named there must then fail.
fault-sram-supply: $(FINAL).odb
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(FINAL).odb BROKEN_DB=$(FINAL).odb \
	  $(PNR_RUN) tests/sram_supply/break.tcl > $(CHECKS_DIR)/sram_supply_fault.log 2>&1

fault-scan-chain: $(FINAL_SCAN_DIR)/chains.f
	python3 scripts/scan_chains.py break $(FINAL_NETLIST) --models $(CELL_MODELS) --chain $(SCAN_BROKEN_CHAIN) \
	  -o $(FINAL_NETLIST).broken
	mv $(FINAL_NETLIST).broken $(FINAL_NETLIST)

# Views for the chip top
include flow/handoff.mk

# Runs command (1) into log (2) and passes only when the command fails with
# every line of file (3) in its log
define EXPECT_FAILURE
if $(1) > $(2) 2>&1; then echo "passed, and should not have: $(1)"; exit 1; fi; \
tail -1 $(2); \
while read -r line; do \
  grep -q -F -- "$$line" $(2) || { echo "not reported in $(2): $$line"; exit 1; }; \
done < $(3)
endef

REVISION := 0x0105
.PHONY: check-revision check-revision-selftest scan-exempt-selftest released-bench mutant-equivalence-ring

# Revision register
check-revision: $(FINAL).odb
	python3 scripts/check_revision.py $(FINAL).v --expect $(REVISION) --models $(CELL_MODELS)

REVISION_FAULTS := missing_pair wrong_value both_drive
# The self-test's netlists in tests/revision give 0x0103
REVISION_SELFTEST := 0x0103

check-revision-selftest:
	@mkdir -p $(CHECKS_DIR)/revision
	@python3 scripts/check_revision.py tests/revision/good.v --expect $(REVISION_SELFTEST) --models $(CELL_MODELS) \
	  > $(CHECKS_DIR)/revision/good.log || { tail -3 $(CHECKS_DIR)/revision/good.log; echo "the revision check failed the good netlist"; exit 1; }
	@tail -1 $(CHECKS_DIR)/revision/good.log
	@for fault in $(REVISION_FAULTS); do \
	  $(call EXPECT_FAILURE,python3 scripts/check_revision.py tests/revision/$$fault.v --expect $(REVISION_SELFTEST) --models $(CELL_MODELS),$(CHECKS_DIR)/revision/$$fault.log,tests/revision/$$fault.expected); \
	done; \
	echo "the revision check failed every broken netlist and passed the good one, as it should"

# Scan chains of the final netlist
# The spare flops are tied and on no chain, so they are exempt, by name.
SCAN_EXEMPT = spare_*
SCAN_EXEMPT_REASON = spare cell, inputs tied
SCAN_EXEMPT_OPTIONS = $(if $(SCAN_EXEMPT),$(foreach pattern,$(SCAN_EXEMPT),--exempt '$(pattern)') --exempt-reason '$(SCAN_EXEMPT_REASON)')

# Equivalence is with the RTL, by the hints of its synthesis
EQUIV_RTL = $(RTL)
EQUIV_HINTS = $(BUILD)/hints

# On copies of the final netlist: a tied spare flop must fail without the
# exemption and pass with it, a functional flop cut out of its chain must
# fail with it and be named, and an exempt pattern on chained flops must fail
SCAN_EXEMPT_DIR := $(CHECKS_DIR)/scan_exempt
SCAN_LENGTHS = python3 scripts/scan_chains.py lengths $(SCAN_EXEMPT_DIR)/$(1).v --models $(CELL_MODELS) \
  --table $(SCAN_EXEMPT_DIR)/$(1)$(2).txt --plusargs $(SCAN_EXEMPT_DIR)/$(1)$(2).f
SPARE_EXEMPT = --exempt 'spare_*' --exempt-reason '$(SCAN_EXEMPT_REASON)'

scan-exempt-selftest: $(BUILD)/6_final.odb
	python3 tests/scan/make_netlists.py $(BUILD)/6_final.v --models $(CELL_MODELS) -o $(SCAN_EXEMPT_DIR)
	@$(call EXPECT_FAILURE,$(call SCAN_LENGTHS,spare,_plain),$(SCAN_EXEMPT_DIR)/spare_plain.log,$(SCAN_EXEMPT_DIR)/spare.expected)
	@$(call SCAN_LENGTHS,spare,_exempt) $(SPARE_EXEMPT) > $(SCAN_EXEMPT_DIR)/spare_exempt.log 2>&1 \
	  || { tail -5 $(SCAN_EXEMPT_DIR)/spare_exempt.log; echo "the exempt spare flop failed the trace"; exit 1; }
	@grep -F 'exempt spare_x: $(SCAN_EXEMPT_REASON)' $(SCAN_EXEMPT_DIR)/spare_exempt.txt
	@$(call EXPECT_FAILURE,$(call SCAN_LENGTHS,unhooked,_exempt) $(SPARE_EXEMPT),$(SCAN_EXEMPT_DIR)/unhooked_exempt.log,$(SCAN_EXEMPT_DIR)/unhooked.expected)
	@if grep -E '^(scan flop on 0 chains: |scan enable of )spare_x' $(SCAN_EXEMPT_DIR)/unhooked_exempt.log; then \
	  echo "the exempt spare flop was reported"; exit 1; fi
	@printf 'exempt flop on chain\n' > $(SCAN_EXEMPT_DIR)/chained.expected
	@$(call EXPECT_FAILURE,$(call SCAN_LENGTHS,spare,_chained) --exempt 'u_integrator.height*' --exempt-reason 'none',$(SCAN_EXEMPT_DIR)/spare_chained.log,$(SCAN_EXEMPT_DIR)/chained.expected)
	@echo "the scan trace failed the spare flop alone and the unhooked flop under the exemption, and passed the exempt spare flop, as it should"

# The locked bench, unchanged, on the RTL. Each of its runs is recorded as
# passing or failing with its first failure line, and the record must equal
# tests/released_bench.expected, which names the runs that fail and why.
RELEASED_BENCH := build/released_bench
RELEASED_BENCH_EXPECTED := tests/released_bench.expected
RELEASED_BENCH_RUNS = $(shell python3 -c 'import json, sys; names = [line.split()[0] for line in open(sys.argv[1]) if line.strip()]; \
  runs = {a.split()[0][len("+test="):]: a for a in json.load(open("design.json"))["bench"]["plusargs"]}; \
  print(" ".join(runs[name].replace(" ", ",") for name in names))' $(RELEASED_BENCH_EXPECTED))

released-bench:
	@rm -rf $(RELEASED_BENCH) && mkdir -p $(RELEASED_BENCH)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module psi_tb -Mdir $(RELEASED_BENCH)/obj \
	  tb/psi_tb.sv $(RTL) $(CELL_MODELS) > $(RELEASED_BENCH)/build.log 2>&1 \
	  || { tail -5 $(RELEASED_BENCH)/build.log; exit 1; }
	@for run in $(RELEASED_BENCH_RUNS); do \
	  args=$$(echo $$run | tr , ' '); name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
	  timeout 600 $(RELEASED_BENCH)/obj/Vpsi_tb $$args > $(RELEASED_BENCH)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(RELEASED_BENCH)/$$name.log; then echo "$$name PASS"; \
	  else echo "$$name FAIL $$(grep -m1 '^BENCH FAIL' $(RELEASED_BENCH)/$$name.log || echo 'no verdict line') " | sed 's/ (cycle.*//; s/ *$$//'; fi; \
	done > $(RELEASED_BENCH)/record.txt
	@cat $(RELEASED_BENCH)/record.txt
	@diff -u $(RELEASED_BENCH_EXPECTED) $(RELEASED_BENCH)/record.txt \
	  || { echo "the locked bench on the RTL differs from $(RELEASED_BENCH_EXPECTED)"; exit 1; }
	@echo "the locked bench on the RTL gives the expected record"

# The mutant of status bit 8 in which its clear wins over its set survives
# the bench, since a set (an apply) and a clear (a write to status) come
# from one ring write each and never meet in one cycle. This proves the
# mutant equivalent to the ring node, register by register, and proves it
# again with both decodes made to overlap, where it must fail on the
# register length_refused alone.
RING_MUTCHECK := build/mutcheck_ring
RING_RTL := psi_ring_node.sv psi_sync.sv psi_clock_gate.sv psi_revision_bit.sv
RING_MUTANT := tests/mutants/ring_node/length_clear_wins.patch
RING_MUTANT_CONTROL := tests/mutants/ring_node/length_overlap_control.patch

mutant-equivalence-ring:
	@status=0; \
	for case in proof control; do \
	  work=$(RING_MUTCHECK)/$$case; rm -rf $$work && mkdir -p $$work/gold/rtl $$work/gate/rtl; \
	  cp tests/mutants/ring_node/cells.v $$work/; \
	  for side in gold gate; do \
	    cp $(addprefix rtl/,$(RING_RTL)) $$work/$$side/rtl/; \
	    if [ $$case = control ]; then patch -s -p1 -d $$work/$$side < $(RING_MUTANT_CONTROL) || exit 1; fi; \
	  done; \
	  patch -s -p1 -d $$work/gate < $(RING_MUTANT) || exit 1; \
	  if (cd $$work && yosys -q -l prove.log $(CURDIR)/tests/mutants/ring_node/equiv.ys > yosys.out 2>&1); then result=PROVED; else result=UNPROVED; fi; \
	  unproven=$$(grep -E '^ *Unproven \$$equiv' $$work/prove.log | sed -e 's/.*: //'); \
	  echo "length_clear_wins, $$case: $$result$${unproven:+ ($$unproven)}"; \
	  case $$case:$$result in \
	    proof:PROVED) grep -q 'Equivalence successfully proven' $$work/prove.log || { echo "the proof log lacks its verdict"; status=1; } ;; \
	    control:UNPROVED) [ "$$unproven" = '\length_refused_gold \length_refused_gate' ] \
	      || { echo "the control should fail on length_refused alone"; status=1; } ;; \
	    *) echo "length_clear_wins, $$case: not as expected (see $$work/prove.log)"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

# Continuous integration: every check above, each counted, the last line
# giving the totals. The 140 MHz grade runs its own flow through placement
# with its checks.
CI_CHECKS := model-test unit-test signoff-rtl check-floorplan-selftest ci-flow equiv signoff-early \
             check-sram-supply check-sram-supply-selftest mutant-equivalence mutant-equivalence-ring \
             xcheck-rtl xcheck-synth xcheck-selftest scan-sim scan-sim-selftest antenna-strict-selftest \
             antenna-margins-selftest released-bench check-revision-selftest power-selftest
CI_GRADE_CHECKS := check-floorplan-selftest ci-flow equiv signoff-early

ci:
	@passed=0; failed=0; missed=""; \
	for check in $(CI_CHECKS) $(addprefix psi140:,$(CI_GRADE_CHECKS)); do \
	  echo "== $$check"; \
	  case $$check in *:*) grade=$${check%%:*}; target=$${check#*:} ;; *) grade=psi; target=$$check ;; esac; \
	  if $(MAKE) --no-print-directory GRADE=$$grade $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include flow/power.mk
