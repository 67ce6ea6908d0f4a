# Checks of release 1.4: the spare-cell mapping, the spare census and the GDS layers

.PHONY: check-mapping check-mapping-selftest spare-census spare-census-selftest compare-gds compare-gds-selftest def-cut-selftest

CELL_LEFS := $(SC_LEF) $(MACRO_LEF)
ECO2_NETLIST := $(BUILD)/8_eco1.v

# Mapping
# The mapping is checked against the netlist of release 1.3, whose spare
# cells it uses. A mapping that fails leaves no list of free spare flops.
MAPPING := eco/mapping_$(GRADE).txt
MAPPING_CHECKS := $(CHECKS_DIR)/mapping
MAPPING_SELFTEST := $(MAPPING_CHECKS)/selftest
MAPPING_FAULTS := missing_net over_fanout lines double_driver_$(GRADE)
CHECK_MAPPING = python3 scripts/check_mapping.py $(1) --netlist $(2) --lef $(CELL_LEFS) --liberty $(SLOW_LIB)

check-mapping: $(BUILD)/8_eco1.odb $(MAPPING)
	@mkdir -p $(MAPPING_CHECKS)
	$(call CHECK_MAPPING,$(MAPPING),$(ECO2_NETLIST)) --report $(MAPPING_CHECKS)/report.txt \
	  --unused-flops $(MAPPING_CHECKS)/unused_flops.txt

check-mapping-selftest: $(BUILD)/8_eco1.odb
	@mkdir -p $(MAPPING_SELFTEST)
	@$(call CHECK_MAPPING,tests/mapping/good_$(GRADE).txt,$(ECO2_NETLIST)) --report $(MAPPING_SELFTEST)/good_report.txt \
	  --unused-flops $(MAPPING_SELFTEST)/good_flops.txt > $(MAPPING_SELFTEST)/good.log 2>&1 \
	  || { tail -5 $(MAPPING_SELFTEST)/good.log; echo "the mapping check failed the good mapping"; exit 1; }
	@grep -E '^(nets|spare flops)' $(MAPPING_SELFTEST)/good.log; tail -1 $(MAPPING_SELFTEST)/good.log
	@python3 tests/mapping/used_spare.py $(ECO2_NETLIST) -o $(MAPPING_SELFTEST)/used_spare.v
	@for fault in $(MAPPING_FAULTS); do \
	  $(call EXPECT_FAILURE,$(call CHECK_MAPPING,tests/mapping/$$fault.txt,$(ECO2_NETLIST)),$(MAPPING_SELFTEST)/$$fault.log,tests/mapping/$$fault.expected); \
	done; \
	$(call EXPECT_FAILURE,$(call CHECK_MAPPING,tests/mapping/not_free.txt,$(MAPPING_SELFTEST)/used_spare.v),$(MAPPING_SELFTEST)/not_free.log,tests/mapping/not_free.expected); \
	echo "the mapping check failed every broken mapping and passed the good one, as it should"

# Spare census
# The self-test applies the good mapping to the release netlist, then uses
# one more spare cell beside it or takes one away.
SPARES_SELFTEST := $(CHECKS_DIR)/spares
SPARE_CENSUS = python3 scripts/spare_census.py $(1) --sites eco/spare_sites.txt --mapping $(2) --lef $(CELL_LEFS)

spare-census: $(FINAL).odb $(MAPPING)
	$(call SPARE_CENSUS,$(FINAL).v,$(MAPPING)) --table $(FINAL)_spares.txt

spare-census-selftest: $(BUILD)/8_eco1.odb
	python3 tests/spares/make_netlists.py $(ECO2_NETLIST) --mapping tests/mapping/good_$(GRADE).txt --lef $(CELL_LEFS) -o $(SPARES_SELFTEST)
	@$(call SPARE_CENSUS,$(SPARES_SELFTEST)/applied.v,tests/mapping/good_$(GRADE).txt) > $(SPARES_SELFTEST)/applied.log 2>&1 \
	  || { tail -5 $(SPARES_SELFTEST)/applied.log; echo "the spare census failed the applied mapping"; exit 1; }
	@grep -E '^ *(group|40|all) ' $(SPARES_SELFTEST)/applied.log; tail -1 $(SPARES_SELFTEST)/applied.log
	@for fault in stray missing; do \
	  $(call EXPECT_FAILURE,$(call SPARE_CENSUS,$(SPARES_SELFTEST)/$$fault.v,tests/mapping/good_$(GRADE).txt),$(SPARES_SELFTEST)/$$fault.log,tests/spares/$$fault.expected); \
	done; \
	$(call EXPECT_FAILURE,$(call SPARE_CENSUS,$(ECO2_NETLIST),tests/mapping/good_$(GRADE).txt),$(SPARES_SELFTEST)/unapplied.log,tests/spares/unapplied.expected); \
	echo "the spare census failed the stray, missing and unapplied cells and passed the applied mapping, as it should"

# GDS layers
# Every layer below Metal1 must stay as released. Of the metal stack,
# release 1.4 keeps Via4 and up as they are.
GDS_REFERENCE ?= $(BUILD)/$(if $(findstring fill,$(FINAL_STAGE)),9_eco1_fill,8_eco1).gds
GDS_FORBID ?= Via4,Metal5,TopVia1,TopMetal1
GDS_SELFTEST := $(CHECKS_DIR)/gds
COMPARE_GDS = PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/compare_gds.py $(1) $(2) --threads $(THREADS)

compare-gds: $(GDS_REFERENCE) $(FINAL).gds
	$(call COMPARE_GDS,$(GDS_REFERENCE),$(FINAL).gds) --forbid $(GDS_FORBID) --table $(FINAL)_gds_compare.txt

compare-gds-selftest: $(BUILD)/8_eco1.gds
	$(PYTHON_EXE) tests/gds/make_copies.py $(BUILD)/8_eco1.gds -o $(GDS_SELFTEST)
	@for copy in reference flat metal5_added; do \
	  $(call COMPARE_GDS,$(GDS_SELFTEST)/reference.gds,$(GDS_SELFTEST)/$$copy.gds) > $(GDS_SELFTEST)/$$copy.log 2>&1 \
	    || { tail -5 $(GDS_SELFTEST)/$$copy.log; echo "the GDS comparison failed $$copy.gds"; exit 1; }; \
	  tail -1 $(GDS_SELFTEST)/$$copy.log; \
	done
	@grep -F -f tests/gds/metal5_added.expected $(GDS_SELFTEST)/metal5_added.log \
	  || { echo "the added Metal5 square was not listed"; exit 1; }
	@$(call EXPECT_FAILURE,$(call COMPARE_GDS,$(GDS_SELFTEST)/reference.gds,$(GDS_SELFTEST)/activ_moved.gds),$(GDS_SELFTEST)/activ_moved.log,tests/gds/activ_moved.expected)
	@$(call EXPECT_FAILURE,$(call COMPARE_GDS,$(GDS_SELFTEST)/reference.gds,$(GDS_SELFTEST)/metal5_added.gds) --forbid Metal5,$(GDS_SELFTEST)/metal5_forbidden.log,tests/gds/metal5_forbidden.expected)
	@echo "the GDS comparison failed the moved Activ shape and the forbidden Metal5 square, and passed the same layers, as it should"

# The cut at the pin, on two nets drawn for it: one whose way to the pin
# that it gives up runs on Metal4, which is cut below Metal3, and one whose
# pin's Metal2 also joins its other pins, which the script must leave to the
# router. The report must name both as expected.
DEF_CUT_SELFTEST := $(CHECKS_DIR)/def_cut
def-cut-selftest:
	@mkdir -p $(DEF_CUT_SELFTEST)
	python3 scripts/def_cut.py tests/cut/two_nets.def --mapping tests/cut/mapping.txt --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
	  --report $(DEF_CUT_SELFTEST)/report.txt -o $(DEF_CUT_SELFTEST)/cut.def
	@diff -u tests/cut/expected.txt $(DEF_CUT_SELFTEST)/report.txt \
	  || { echo "the cut report differs from tests/cut/expected.txt"; exit 1; }
	@grep -q 'Metal4 ( 6240 2100 )' $(DEF_CUT_SELFTEST)/cut.def || { echo "the cut net lost its Metal4 wire"; exit 1; }
	@! grep -q '( 30480 1685 ) Via1_XY' $(DEF_CUT_SELFTEST)/cut.def || { echo "the via on the cut pin is still there"; exit 1; }
	@echo "the cut kept the Metal4 wire of one net and left the other, whose cut would part its pins, to the router, as it should"
