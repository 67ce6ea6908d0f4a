# Release 1.3 and the ECO checks of releases 1.3 and 1.4
# These rules built releases 1.3 and 1.4 as ECOs on the routed release
# databases of 1.0 and 1.2. From release 1.5 the layout is made afresh from
# rtl/, so the Makefile no longer includes this file, flow/eco2.mk or
# flow/eco2_checks.mk. They run as they stand at commit d213be3.

# Own checks of the ECO against the release database of its grade
ECO_STAGES := 8_eco1 9_eco1_fill
ECO2_STAGES := 10_eco2 11_eco2_fill
ECO2_RELEASE_STAGE := $(if $(filter 11_eco2_fill,$(FINAL_STAGE)),9_eco1_fill,8_eco1)
RELEASE_STAGE ?= $(if $(filter $(ECO2_STAGES),$(FINAL_STAGE)),$(ECO2_RELEASE_STAGE),$(if $(filter 7_fill 9_eco1_fill,$(FINAL_STAGE)),7_fill,6_final))
RELEASE_HANDOFF := $(BUILD)/handoff$(if $(filter 6_final,$(RELEASE_STAGE)),,_$(RELEASE_STAGE))
REVISION := $(if $(filter $(ECO2_STAGES),$(FINAL_STAGE)),0x0104,0x0103)
CLASS_MAX_LOSS := 0.020
ECO_CHECKS := $(CHECKS_DIR)/eco$(CHECKS_TAG)

.PHONY: check-revision check-revision-selftest check-lef check-lef-selftest check-path-classes \
        check-path-classes-selftest fault-slow-loop-path scan-exempt-selftest

# Runs command (1) into log (2) and passes only when the command fails with
# every line of file (3) in its log
define EXPECT_FAILURE
if $(1) > $(2) 2>&1; then echo "passed, and should not have: $(1)"; exit 1; fi; \
tail -1 $(2); \
while read -r line; do \
  grep -q -F -- "$$line" $(2) || { echo "not reported in $(2): $$line"; exit 1; }; \
done < $(3)
endef

# An ECO check compares two stages, so on the release itself it fails
# before it builds anything
ECO_STAGE := $(filter-out $(RELEASE_STAGE),$(FINAL_STAGE))

.PHONY: release-stage-refused
release-stage-refused:
	@echo "FINAL_STAGE is the release stage $(RELEASE_STAGE): name the ECO stage, such as FINAL_STAGE=8_eco1"; exit 1


# Abstract of the ECO against that of the release, whose views the
# sign-off target makes first
check-lef: $(if $(ECO_STAGE),$(HANDOFF)/psi.lef,release-stage-refused)
	python3 scripts/compare_lef.py $(RELEASE_HANDOFF)/psi.lef $(HANDOFF)/psi.lef

check-lef-selftest:
	python3 tests/lef/alter_abstract.py $(RELEASE_HANDOFF)/psi.lef $(ECO_CHECKS)/lef
	@python3 scripts/compare_lef.py $(RELEASE_HANDOFF)/psi.lef $(RELEASE_HANDOFF)/psi.lef > $(ECO_CHECKS)/lef/same.log \
	  || { tail -3 $(ECO_CHECKS)/lef/same.log; echo "the LEF comparison failed an abstract against itself"; exit 1; }
	@tail -1 $(ECO_CHECKS)/lef/same.log
	@for copy in pin_moved antenna_changed; do \
	  $(call EXPECT_FAILURE,python3 scripts/compare_lef.py $(RELEASE_HANDOFF)/psi.lef $(ECO_CHECKS)/lef/$$copy.lef,$(ECO_CHECKS)/lef/$$copy.log,tests/lef/$$copy.expected); \
	done; \
	echo "the LEF comparison failed both altered abstracts and passed the release, as it should"

# Path classes of the ECO against those of the release
# Both files are written afresh by the same script in every run, because a
# classes file of an earlier run can be older than the script, or the
# database can have been planted after it was written.
check-path-classes: $(if $(ECO_STAGE),$(BUILD)/$(RELEASE_STAGE).odb $(FINAL).odb,release-stage-refused)
	@for stage in $(RELEASE_STAGE) $(FINAL_STAGE); do \
	  rm -f $(BUILD)/$${stage}_classes.txt; \
	  FINAL_STAGE=$$stage $(PNR_RUN) scripts/path_classes.tcl > $(BUILD)/$${stage}_path_classes.log 2>&1 \
	    || { tail -20 $(BUILD)/$${stage}_path_classes.log; exit 1; }; \
	done
	python3 scripts/compare_classes.py $(BUILD)/$(RELEASE_STAGE)_classes.txt $(FINAL)_classes.txt --max-loss $(CLASS_MAX_LOSS)

CLASS_FAULTS := loop_slower missing unparsable two_decimals

check-path-classes-selftest:
	@mkdir -p $(CHECKS_DIR)/classes
	@python3 scripts/compare_classes.py tests/classes/release.txt tests/classes/eco_within.txt --max-loss $(CLASS_MAX_LOSS) \
	  > $(CHECKS_DIR)/classes/within.log || { tail -3 $(CHECKS_DIR)/classes/within.log; echo "the class comparison failed an ECO within the bar"; exit 1; }
	@tail -1 $(CHECKS_DIR)/classes/within.log
	@for fault in $(CLASS_FAULTS); do \
	  $(call EXPECT_FAILURE,python3 scripts/compare_classes.py tests/classes/release.txt tests/classes/eco_$$fault.txt --max-loss $(CLASS_MAX_LOSS),$(CHECKS_DIR)/classes/$$fault.log,tests/classes/eco_$$fault.expected); \
	done; \
	echo "the class comparison failed every bad ECO file and passed the one within the bar, as it should"

# Planted fault: one cell on the worst loop path slower, in the ECO database
# itself. Its sign-off entry builds with this target and runs check-path-classes,
# which must say "CLASSES FAIL: loop".
fault-slow-loop-path: $(FINAL).odb
	@mkdir -p $(ECO_CHECKS)
	$(PNR_RUN) tests/faults/slow_loop_path.tcl > $(ECO_CHECKS)/slow_loop_path.log 2>&1 \
	  || { tail -20 $(ECO_CHECKS)/slow_loop_path.log; exit 1; }
	@grep 'loop setup slack' $(ECO_CHECKS)/slow_loop_path.log

# Release 1.3
# A functional ECO on each grade's routed release database. The patch in
# eco/ is applied to a copy of the sources in ECO_SRC, whose cases are
# generated there by the patched model. The patched RTL is synthesized
# against the grade's constraints, the cones of the changed and new
# registers are copied into the release database by register name
# (8_eco1), and the fill stage of release 1.1 follows (9_eco1_fill).
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL)) $(ECO_SRC)/rtl/psi_revision_bit.sv
ECO_SOURCES := $(RTL) model/psi_model.py $(wildcard tb/*.sv) tests/gen_cases.py tests/test_model.py \
               $(wildcard tests/unit/*.sv) $(ECO_PATCHES)
ECO_DIR := $(BUILD)/eco1
RELEASE_HASHES := runs/release-1.x.sha256
RELEASE_1_4_HASHES := runs/release-1.4.sha256
.PHONY: eco-src eco-model-test eco-unit-test eco-signoff-rtl eco-released-bench layout-eco1 layout-eco1-fill signoff-eco1 signoff-eco1-fill \
        release-1.2 release-check

eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/stamp: FORCE
	@$(call stamp,$@,$(ECO_SOURCES),$(PYTHON_EXE))

$(ECO_SRC)/patched: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/gen_cases.py tests/test_model.py tests/unit $(ECO_SRC)/tests/
	mkdir -p $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO_SRC)/gen_cases.log
	touch $@

# The release database of the grade, against its hash from the release run
release-check: $(BUILD)/6_final.odb
	@grep -F " $(BUILD)/6_final.def" $(RELEASE_HASHES) | sha256sum -c -

# Synthesis of the patched RTL
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	@$(call stamp,$@,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS),$(SYNTH_OPTIONS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.stamp
	RESULTS=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN) > $(ECO_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area)' $(ECO_DIR)/1_synth_results.txt

# Edits: the cones of the changed and new registers, and the start cells
# that they leave without load
$(ECO_DIR)/edits.stamp: $(ECO_DIR)/1_synth.v $(BUILD)/6_final.odb FORCE
	@$(call stamp,$@,$(ECO_DIR)/1_synth.v $(BUILD)/6_final.v eco/registers.txt scripts/eco_cones.py scripts/scan_chains.py,$(CELL_MODELS))

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.stamp
	python3 scripts/eco_cones.py --new $(ECO_DIR)/1_synth.v --start $(BUILD)/6_final.v --registers eco/registers.txt \
	  --models $(CELL_MODELS) -o $@ --report $(ECO_DIR)/cones.txt

ECO1_INPUTS := $(BUILD)/6_final.odb $(ECO_DIR)/edits.tcl eco/spare_sites.txt $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl \
               flow/eco1_settings.tcl flow/eco1.tcl flow/scan.tcl flow/timing_report.tcl tools/tools.mk \
               $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)
$(BUILD)/eco1.stamp: $(BUILD)/6_final.odb $(ECO_DIR)/edits.tcl FORCE
	@$(call stamp,$@,$(ECO1_INPUTS),$(PNR_OPTIONS) $(ROUTE_THREADS))

$(BUILD)/8_eco1.odb: $(BUILD)/eco1.stamp
	@grep -F " $(BUILD)/6_final.def" $(RELEASE_HASHES) | sha256sum -c -
	SDC_SHIFT=$(SDC_SHIFT) $(PNR_RUN) flow/eco1.tcl > $(BUILD)/8_eco1.log 2>&1 || { tail -20 $(BUILD)/8_eco1.log; exit 1; }
	@grep -v -E '^(before|round)' $(BUILD)/8_eco1.txt

ECO1_FILL_INPUTS := $(BUILD)/8_eco1.odb $(filter-out $(BUILD)/6_final.odb,$(FILL_INPUTS))
$(BUILD)/eco1_fill.stamp: $(BUILD)/8_eco1.odb FORCE
	@$(call stamp,$@,$(ECO1_FILL_INPUTS),$(PNR_OPTIONS) $(ROUTE_THREADS))

$(BUILD)/9_eco1_fill.odb: $(BUILD)/eco1_fill.stamp
	FILL_FROM=8_eco1 FILL_TO=9_eco1_fill $(PNR_RUN) flow/fill.tcl > $(BUILD)/9_eco1_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/9_eco1_fill.log; exit 1; }
	@grep -v ' antenna ' $(BUILD)/9_eco1_fill.txt
	@echo "router violations $$(grep -c -i 'violation type' $(BUILD)/9_eco1_fill_drc.rpt)"

# GDS of the ECO layouts, merged as those of the release
ECO1_GDS_MERGE = klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/8_eco1.def \
  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/8_eco1.gds \
  -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
ECO1_FILL_GDS_MERGE = klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/9_eco1_fill.def \
  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/9_eco1_fill_streamed.gds \
  -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
GDS_VIAS = $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_")); \
  print(f"{vias} via cells in {sys.argv[1]}"); sys.exit(0 if vias else 1)'

$(BUILD)/eco1_gds.stamp: $(BUILD)/8_eco1.odb FORCE
	@$(call stamp,$@,$(subst 6_final.def,8_eco1.def,$(GDS_INPUTS)),$(ECO1_GDS_MERGE))

$(BUILD)/8_eco1.gds: $(BUILD)/eco1_gds.stamp $(BUILD)/6_final.gds
	$(ECO1_GDS_MERGE) > $(BUILD)/8_gds.log 2>&1 || { tail -20 $(BUILD)/8_gds.log; exit 1; }
	$(GDS_VIAS) $@

$(BUILD)/eco1_fill_gds.stamp: $(BUILD)/9_eco1_fill.odb FORCE
	@$(call stamp,$@,$(subst 7_fill.def,9_eco1_fill.def,$(FILL_GDS_INPUTS)),$(ECO1_FILL_GDS_MERGE))

$(BUILD)/9_eco1_fill.gds: $(BUILD)/eco1_fill_gds.stamp $(BUILD)/6_final.gds
	$(ECO1_FILL_GDS_MERGE) > $(BUILD)/9_gds.log 2>&1 || { tail -20 $(BUILD)/9_gds.log; exit 1; }
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/fill_gds.py $(BUILD)/9_eco1_fill_streamed.gds -o $@ | tee -a $(BUILD)/9_gds.log
	rm $(BUILD)/9_eco1_fill_streamed.gds
	$(GDS_VIAS) $@

# Picture of an ECO layout with its spare, revision and new cells highlighted
$(BUILD)/%_eco.png: $(BUILD)/%.odb flow/eco1_picture.tcl
	FINAL_STAGE=$* openroad -gui -no_splash -exit flow/eco1_picture.tcl > $(BUILD)/$*_eco_picture.log 2>&1

layout-eco1: $(BUILD)/8_eco1.odb $(BUILD)/8_eco1.gds $(BUILD)/8_eco1_shift_timing.txt $(BUILD)/8_eco1.png
layout-eco1-fill: $(BUILD)/9_eco1_fill.odb $(BUILD)/9_eco1_fill.gds $(BUILD)/9_eco1_fill_shift_timing.txt $(BUILD)/9_eco1_fill.png

# Sources of the ECO: model tests, unit tests, and the sign-off's groups
# on the patched RTL
eco-model-test: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/tests/test_model.py

ECO_UNIT_WORK ?= build/eco/unit
eco-unit-test: $(ECO_SRC)/patched
	@status=0; \
	for bench in $(basename $(notdir $(wildcard $(ECO_SRC)/tests/unit/*_tb.sv))); do \
	  work=$(ECO_UNIT_WORK)/$$bench; rm -rf $$work; mkdir -p $(ECO_UNIT_WORK); size=""; \
	  case $$bench in psi_albedo_slope_tb) size=-GSEED_ENTRIES=$(MUTANT_SEED_ENTRIES) ;; esac; \
	  verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -Wno-TIMESCALEMOD +define+FUNCTIONAL $$size --top-module $$bench -Mdir $$work \
	    $(ECO_SRC)/tests/unit/$$bench.sv $(filter-out %/psi.sv,$(ECO_RTL)) $(CELL_MODELS) > $$work.build.log 2>&1 \
	    || { echo "$$bench: build failed"; status=1; continue; }; \
	  if $$work/V$$bench > $$work.log 2>&1 && grep -q 'PASS' $$work.log; then \
	    echo "$$bench: $$(grep PASS $$work.log | tail -1)"; \
	  else echo "$$bench: FAIL"; tail -3 $$work.log; status=1; fi; \
	done; \
	exit $$status

# The released bench, unchanged, on the patched RTL. Each of its runs is
# recorded as passing or failing with its first failure line, and the
# record must equal eco/released_bench.expected, which names the runs that
# fail and why. RELEASED_BENCH_RTL=rtl runs it on the released RTL instead,
# where the record differs (ring passes) and the target fails.
RELEASED_BENCH_RTL ?= patched
RELEASED_BENCH ?= build/eco/released_bench_$(RELEASED_BENCH_RTL)
RELEASED_BENCH_EXPECTED ?= eco/released_bench.expected
RELEASED_BENCH_FILES := $(if $(filter rtl,$(RELEASED_BENCH_RTL)),$(RTL),$(ECO_RTL))
RELEASED_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

eco-released-bench: $(ECO_SRC)/patched
	@rm -rf $(RELEASED_BENCH) && mkdir -p $(RELEASED_BENCH)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module psi_tb -Mdir $(RELEASED_BENCH)/obj \
	  tb/psi_tb.sv $(RELEASED_BENCH_FILES) $(CELL_MODELS) > $(RELEASED_BENCH)/build.log 2>&1 \
	  || { tail -5 $(RELEASED_BENCH)/build.log; exit 1; }
	@for run in $(RELEASED_BENCH_RUNS); do \
	  args=$$(echo $$run | tr , ' '); name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
	  timeout 600 $(RELEASED_BENCH)/obj/Vpsi_tb $$args > $(RELEASED_BENCH)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(RELEASED_BENCH)/$$name.log; then echo "$$name PASS"; \
	  else echo "$$name FAIL $$(grep -m1 '^BENCH FAIL' $(RELEASED_BENCH)/$$name.log || echo 'no verdict line') " | sed 's/ (cycle.*//; s/ *$$//'; fi; \
	done > $(RELEASED_BENCH)/record.txt
	@cat $(RELEASED_BENCH)/record.txt
	@diff -u $(RELEASED_BENCH_EXPECTED) $(RELEASED_BENCH)/record.txt \
	  || { echo "the released bench on the $(RELEASED_BENCH_RTL) RTL differs from $(RELEASED_BENCH_EXPECTED)"; exit 1; }
	@echo "the released bench on the $(RELEASED_BENCH_RTL) RTL gives the expected record"

eco-signoff-rtl: $(ECO_SRC)/patched
	signoff run signoff/$(GRADE)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl_$(GRADE)_eco1

# Sign-off of the ECO layouts, with the own checks of release 1.2 and those of the ECO.
# The release's views come first: the LEF comparison and its planted fault read them.
ECO1_CHECKS := check-revision check-lef check-path-classes

signoff-eco1: layout-eco1
	@status=0; \
	$(MAKE) --no-print-directory FINAL_STAGE=6_final handoff-views || status=1; \
	signoff run signoff/$(GRADE)_eco1.toml --out build/signoff/$(GRADE)_eco1 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS) $(ECO1_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory FINAL_STAGE=8_eco1 $$check || status=1; \
	done; \
	exit $$status

signoff-eco1-fill: layout-eco1-fill
	@status=0; \
	$(MAKE) --no-print-directory FINAL_STAGE=7_fill handoff-views || status=1; \
	signoff run signoff/$(GRADE)_eco1_fill.toml --out build/signoff/$(GRADE)_eco1_fill $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_FILL_CHECKS) $(ECO1_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory FINAL_STAGE=9_eco1_fill $$check || status=1; \
	done; \
	exit $$status
