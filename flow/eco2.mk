# Release 1.4: status bit 8 and revision 0x0104 as a metal-only ECO of
# release 1.3, on both grades, made with the spare cells that it placed

include flow/eco2_checks.mk

# Sources
# The patch of release 1.4 follows that of release 1.3 in a copy of its own,
# so the copy that release 1.3 synthesizes stays as it was.
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(ECO_PATCHES) eco/release-1.4.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL)) $(ECO2_SRC)/rtl/psi_revision_bit.sv
ECO2_SOURCES := $(ECO_SOURCES) eco/release-1.4.patch
ECO2_OVERRIDES = ECO_SRC=$(ECO2_SRC) ECO_RTL="$(ECO2_RTL)" ECO_PATCHES="$(ECO2_PATCHES)" ECO_SOURCES="$(ECO2_SOURCES)" \
  ECO2_PATCHES="$(ECO2_PATCHES)" ECO2_SOURCES="$(ECO2_SOURCES)"
.PHONY: eco2-src eco2-model-test eco2-unit-test eco2-released-bench eco2-signoff-rtl

eco2-src: $(ECO2_SRC)/patched

# The unit tests and the released bench run the targets of release 1.3 in a
# make of their own, whose generic rules then make this copy
ifneq ($(ECO_SRC),$(ECO2_SRC))
$(ECO2_SRC)/stamp: FORCE
	@$(call stamp,$@,$(ECO2_SOURCES),$(PYTHON_EXE))

$(ECO2_SRC)/patched: $(ECO2_SRC)/stamp
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/tests && mkdir -p $(ECO2_SRC)/tests
	cp -r rtl model tb $(ECO2_SRC)/
	cp -r tests/gen_cases.py tests/test_model.py tests/unit $(ECO2_SRC)/tests/
	mkdir -p $(ECO2_SRC)/tests/cases
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 $(ECO2_SRC)/tests/gen_cases.py > $(ECO2_SRC)/gen_cases.log
	touch $@
endif

eco2-model-test: $(ECO2_SRC)/patched
	python3 $(ECO2_SRC)/tests/test_model.py

eco2-unit-test: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory $(ECO2_OVERRIDES) ECO_UNIT_WORK=build/eco2/unit eco-unit-test

# The released bench, unchanged, on the RTL of release 1.4
eco2-released-bench: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory $(ECO2_OVERRIDES) RELEASED_BENCH=build/eco2/released_bench \
	  RELEASED_BENCH_EXPECTED=eco/released_bench_1.4.expected eco-released-bench

eco2-signoff-rtl: $(ECO2_SRC)/patched
	signoff run signoff/$(GRADE)_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl_$(GRADE)_eco2

# The mutant of status bit 8 in which its clear wins over its set survives
# the bench, since a set (an apply) and a clear (a write to status) come
# from one ring write each and never meet in one cycle. This proves the
# mutant equivalent to the 1.4 ring node, register by register, and proves
# it again with both decodes made to overlap, where it must fail on the
# register length_refused alone.
ECO2_MUTCHECK := build/eco2/mutcheck
ECO2_RING_RTL := psi_ring_node.sv psi_sync.sv psi_clock_gate.sv psi_revision_bit.sv
ECO2_MUTANT := tests/mutants/ring_node/length_clear_wins.patch
ECO2_MUTANT_CONTROL := tests/mutants/ring_node/length_overlap_control.patch
.PHONY: eco2-mutant-equivalence

eco2-mutant-equivalence: $(ECO2_SRC)/patched
	@status=0; \
	for case in proof control; do \
	  work=$(ECO2_MUTCHECK)/$$case; rm -rf $$work && mkdir -p $$work/gold/rtl $$work/gate/rtl; \
	  cp tests/mutants/ring_node/cells.v $$work/; \
	  for side in gold gate; do \
	    cp $(addprefix $(ECO2_SRC)/rtl/,$(ECO2_RING_RTL)) $$work/$$side/rtl/; \
	    if [ $$case = control ]; then patch -s -p1 -d $$work/$$side < $(ECO2_MUTANT_CONTROL) || exit 1; fi; \
	  done; \
	  patch -s -p1 -d $$work/gate < $(ECO2_MUTANT) || exit 1; \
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

# Synthesis of the RTL of release 1.4
# It is the reference of the equivalence checks and nothing else, since the
# layout changes without synthesis. Its hints gain the spare flop that holds
# the new flag, under the flag register's name.
ECO2_DIR := $(BUILD)/eco2
ECO2_MAPPING := eco/mapping_$(GRADE).txt
ECO2_UNUSED_FLOPS := $(ECO2_DIR)/unused_flops.txt

$(ECO2_DIR)/synth.stamp: $(ECO2_SRC)/patched FORCE
	@$(call stamp,$@,$(ECO2_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS),$(SYNTH_OPTIONS))

$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/synth.stamp $(ECO2_MAPPING) scripts/eco2_hints.py
	RESULTS=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL)" $(SYNTH_RUN) > $(ECO2_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO2_DIR)/1_synth.log; exit 1; }
	python3 scripts/eco2_hints.py $(ECO2_DIR)/hints/ladder.txt --mapping $(ECO2_MAPPING) --register u_ring_node.length_refused
	@grep -h -E '^(cells|registers|area)' $(ECO2_DIR)/1_synth_results.txt

# Mapping
# Checked against the grade's release 1.3 netlist before any layout run
$(ECO2_DIR)/mapping.stamp: $(BUILD)/8_eco1.odb FORCE
	@$(call stamp,$@,$(ECO2_MAPPING) $(BUILD)/8_eco1.v scripts/check_mapping.py $(SLOW_LIB),)

$(ECO2_DIR)/mapping.txt: $(ECO2_DIR)/mapping.stamp
	$(call CHECK_MAPPING,$(ECO2_MAPPING),$(BUILD)/8_eco1.v) --report $@.part --unused-flops $(ECO2_UNUSED_FLOPS)
	mv $@.part $@

$(ECO2_UNUSED_FLOPS): $(ECO2_DIR)/mapping.txt

# Metal fill rules of the layers that the connections may change
$(ECO2_DIR)/fill_rules.json: flow/fill.json flow/eco2.mk
	@mkdir -p $(ECO2_DIR)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name in ("Metal2", "Metal3")}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' flow/fill.json $@

# Stages
# 10_eco2 starts from the routed release 1.3 database, 11_eco2_fill from the
# filled one, which is what the chip top holds. Each start is checked against
# its hash first. A net whose wire to a pin taken over runs on Metal4 is cut
# at that pin first, below Metal3, so that its upper wire stays as released.
# The prune and connect passes each route in a scratch session, and their
# nets are spliced into the DEF, which the views then read.
ECO2_INPUTS := $(ECO2_MAPPING) $(ECO2_DIR)/mapping.txt $(ECO2_DIR)/fill_rules.json flow/settings.tcl flow/eco2_settings.tcl \
               flow/eco2.tcl flow/eco2_views.tcl flow/timing_report.tcl scripts/def_cut.py scripts/def_splice.py scripts/def_changes.py \
               $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(KIT_VIEWS) $(FAST_VIEWS) $(GRADE_SETTINGS)

define ECO2_STAGE_RULES
$(BUILD)/$(1).stamp: $(BUILD)/$(2).odb $(ECO2_DIR)/mapping.txt $(ECO2_DIR)/fill_rules.json FORCE
	@$$(call stamp,$$@,$(BUILD)/$(2).def $(ECO2_INPUTS),$(PNR_OPTIONS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@grep -F " $(BUILD)/$(2).def" $(RELEASE_HASHES) | sha256sum -c -
	@rm -rf $(BUILD)/$(1)_passes && mkdir -p $(BUILD)/$(1)_passes
	python3 scripts/def_cut.py $(BUILD)/$(2).def --mapping $(ECO2_MAPPING) --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
	  --report $(BUILD)/$(1)_passes/cut.txt -o $(BUILD)/$(1)_passes/cut.def
	ECO2_PASS=prune ECO2_FROM=$(BUILD)/$(1)_passes/cut.def ECO2_TO=$(BUILD)/$(1)_passes/prune ECO2_MAPPING=$(ECO2_MAPPING) \
	  ECO2_FILL_RULES=$(ECO2_DIR)/fill_rules.json $(PNR_RUN) flow/eco2.tcl > $(BUILD)/$(1)_passes/prune.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)_passes/prune.log; exit 1; }
	python3 scripts/def_splice.py $(BUILD)/$(1)_passes/cut.def $(BUILD)/$(1)_passes/prune.def --nets $(BUILD)/$(1)_passes/prune.nets \
	  -o $(BUILD)/$(1)_passes/pruned.def
	ECO2_PASS=connect ECO2_FROM=$(BUILD)/$(1)_passes/pruned.def ECO2_TRIMMED=$(BUILD)/$(1)_passes/prune.nets \
	  ECO2_TO=$(BUILD)/$(1)_passes/connect ECO2_MAPPING=$(ECO2_MAPPING) ECO2_FILL_RULES=$(ECO2_DIR)/fill_rules.json \
	  $(PNR_RUN) flow/eco2.tcl > $(BUILD)/$(1)_passes/connect.log 2>&1 || { tail -20 $(BUILD)/$(1)_passes/connect.log; exit 1; }
	python3 scripts/def_splice.py $(BUILD)/$(1)_passes/pruned.def $(BUILD)/$(1)_passes/connect.def \
	  --nets $(BUILD)/$(1)_passes/connect.nets $(3) -o $(BUILD)/$(1).def
	ECO2_STAGE=$(1) SDC_SHIFT=$(SDC_SHIFT) ECO2_FILL_RULES=$(ECO2_DIR)/fill_rules.json $(PNR_RUN) flow/eco2_views.tcl \
	  > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
	python3 scripts/def_changes.py $(BUILD)/$(2).def $(BUILD)/$(1).def --nets $(BUILD)/$(1)_rerouted.txt >> $(BUILD)/$(1).txt
	@cat $(BUILD)/$(1).txt
endef
$(eval $(call ECO2_STAGE_RULES,10_eco2,8_eco1,))
$(eval $(call ECO2_STAGE_RULES,11_eco2_fill,9_eco1_fill,--fills))

# GDS, merged as those of the earlier releases. The filled one takes its
# Activ fill from the release 1.3 GDS, which is the top's base layer.
ECO2_GDS_MERGE = klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/$(1).def \
  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/$(1)$(2).gds \
  -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

$(BUILD)/eco2_gds.stamp: $(BUILD)/10_eco2.odb FORCE
	@$(call stamp,$@,$(subst 6_final.def,10_eco2.def,$(GDS_INPUTS)),$(call ECO2_GDS_MERGE,10_eco2,))

$(BUILD)/10_eco2.gds: $(BUILD)/eco2_gds.stamp $(BUILD)/6_final.gds
	$(call ECO2_GDS_MERGE,10_eco2,) > $(BUILD)/10_gds.log 2>&1 || { tail -20 $(BUILD)/10_gds.log; exit 1; }
	$(GDS_VIAS) $@

$(BUILD)/eco2_fill_gds.stamp: $(BUILD)/11_eco2_fill.odb $(BUILD)/9_eco1_fill.gds FORCE
	@$(call stamp,$@,$(subst 7_fill.def,11_eco2_fill.def,$(FILL_GDS_INPUTS)) $(BUILD)/9_eco1_fill.def,$(call ECO2_GDS_MERGE,11_eco2_fill,_streamed))

$(BUILD)/11_eco2_fill.gds: $(BUILD)/eco2_fill_gds.stamp $(BUILD)/6_final.gds $(BUILD)/9_eco1_fill.gds
	$(call ECO2_GDS_MERGE,11_eco2_fill,_streamed) > $(BUILD)/11_gds.log 2>&1 || { tail -20 $(BUILD)/11_gds.log; exit 1; }
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/fill_gds.py $(BUILD)/11_eco2_fill_streamed.gds --activ-from $(BUILD)/9_eco1_fill.gds \
	  -o $@ | tee -a $(BUILD)/11_gds.log
	rm $(BUILD)/11_eco2_fill_streamed.gds
	$(GDS_VIAS) $@

.PHONY: layout-eco2 layout-eco2-fill
# The synthesis of the 1.4 RTL goes with each layout, since the sign-off
# and the equivalence check read it and its hints
layout-eco2: $(BUILD)/10_eco2.odb $(BUILD)/10_eco2.gds $(BUILD)/10_eco2_shift_timing.txt $(BUILD)/10_eco2.png $(ECO2_DIR)/1_synth.v
layout-eco2-fill: $(BUILD)/11_eco2_fill.odb $(BUILD)/11_eco2_fill.gds $(BUILD)/11_eco2_fill_shift_timing.txt $(BUILD)/11_eco2_fill.png \
                  $(ECO2_DIR)/1_synth.v

# Sign-off of the release 1.4 layouts, with the own checks of release 1.3
# and those of this release. The views of release 1.3 come first, since
# the LEF comparison and its planted fault read them.
ECO2_CHECKS := check-revision check-lef check-path-classes spare-census compare-gds
.PHONY: signoff-eco2 signoff-eco2-fill

signoff-eco2: layout-eco2
	@status=0; \
	$(MAKE) --no-print-directory FINAL_STAGE=8_eco1 handoff-views || status=1; \
	signoff run signoff/$(GRADE)_eco2.toml --out build/signoff/$(GRADE)_eco2 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS) $(ECO2_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory FINAL_STAGE=10_eco2 $$check || status=1; \
	done; \
	exit $$status

signoff-eco2-fill: layout-eco2-fill
	@status=0; \
	$(MAKE) --no-print-directory FINAL_STAGE=9_eco1_fill handoff-views || status=1; \
	signoff run signoff/$(GRADE)_eco2_fill.toml --out build/signoff/$(GRADE)_eco2_fill $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_FILL_CHECKS) $(ECO2_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory FINAL_STAGE=11_eco2_fill $$check || status=1; \
	done; \
	exit $$status

# Picture of the new connections
$(foreach stage,$(ECO2_STAGES),$(BUILD)/$(stage)_eco.png): $(BUILD)/%_eco.png: $(BUILD)/%.odb flow/eco2_picture.tcl
	FINAL_STAGE=$* openroad -gui -no_splash -exit flow/eco2_picture.tcl > $(BUILD)/$*_eco_picture.log 2>&1

ifneq ($(filter $(ECO2_STAGES),$(FINAL_STAGE)),)
equiv-final: $(ECO2_DIR)/1_synth.v
endif
