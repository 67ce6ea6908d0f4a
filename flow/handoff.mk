# Hand-off views for the chip top, from the final database
# A placed database serves while the routed one is not there: make handoff-views HANDOFF_DB=build/psi/3_place.odb
# The database is set here and not taken from the environment, where a make
# for the other release may have left it.
HANDOFF_DB := $(FINAL).odb
HANDOFF_GDS := $(FINAL).gds
HANDOFF := $(BUILD)/handoff$(CHECKS_TAG)
HANDOFF_SDC := $(HANDOFF)/model.sdc
HANDOFF_CORNERS := slow fast typ
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/psi_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/psi_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/psi.v $(HANDOFF)/psi_pg.v $(HANDOFF)/psi.sdc $(HANDOFF)/psi_shift.sdc $(HANDOFF_SPEFS) \
                 $(HANDOFF)/psi.gds $(HANDOFF)/psi.pins
CORNER_VIEWS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
HANDOFF_INPUTS := $(HANDOFF_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/handoff.tcl flow/handoff_model.tcl flow/handoff_sdc.tcl \
                  scripts/pin_order.tcl tools/tools.mk $(KIT_VIEWS) $(CORNER_VIEWS)

export HANDOFF HANDOFF_DB HANDOFF_SDC

.PHONY: handoff handoff-views

$(HANDOFF)/handoff.stamp: $(HANDOFF_DB) FORCE
	@$(call stamp,$@,$(HANDOFF_INPUTS),$(PNR_OPTIONS))

# Abstract, netlists, parasitics and constraints in one session
$(HANDOFF)/psi.lef: $(HANDOFF)/handoff.stamp
	$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/handoff.log 2>&1 || { tail -20 $(HANDOFF)/handoff.log; exit 1; }

# Timing models, one session a corner, from constraints without input
# drivers and derates
$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	grep -v -E '^[[:space:]]*(set_driving_cell|set_timing_derate)[[:space:]]' $< > $@

$(HANDOFF)/psi_%.lib: $(HANDOFF)/psi.lef $(HANDOFF_SDC)
	HANDOFF_CORNER=$* $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF)/model_$*.log 2>&1 || { tail -20 $(HANDOFF)/model_$*.log; exit 1; }

# Scan shift constraints, in a session of their own; psi.sdc is the functional mode
$(HANDOFF)/psi_shift.sdc: $(HANDOFF)/psi.lef $(SDC_SHIFT)
	HANDOFF_MODE=shift HANDOFF_MODE_SDC=$(SDC_SHIFT) $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/sdc_shift.log 2>&1 \
	  || { tail -20 $(HANDOFF)/sdc_shift.log; exit 1; }

$(HANDOFF)/psi.pins: $(HANDOFF)/handoff.stamp
	$(PNR_RUN) scripts/pin_order.tcl > $(HANDOFF)/pins.log 2>&1 || { tail -20 $(HANDOFF)/pins.log; exit 1; }

$(HANDOFF)/psi.gds: $(HANDOFF_GDS)
	cp $< $@

handoff-views: $(HANDOFF)/psi.lef $(HANDOFF_LIBS) $(HANDOFF)/psi_shift.sdc $(HANDOFF)/psi.pins

# The views against the RTL, and the pins against their committed order, so
# that no pin moves unnoticed
handoff: handoff-views $(HANDOFF)/psi.gds
	python3 scripts/check_handoff.py --design $(DESIGN_JSON) --lef $(HANDOFF)/psi.lef --present $(HANDOFF_VIEWS) -- $(HANDOFF_LIBS)
	@diff -u doc/pin_order.txt $(HANDOFF)/psi.pins \
	  || { echo "the pins differ from doc/pin_order.txt: move them back, or commit the new order with the top's consent"; exit 1; }
	@echo "hand-off views in $(HANDOFF)"

# Timing models against the routed timing
# Each corner's session is loaded as its model's session is and writes the
# design's figures in the model's terms. The SPEFs come with psi.lef.
LIBERTY_CHECK := $(BUILD)/liberty_check$(CHECKS_TAG)
LIBERTY_CORNERS := slow fast
LIBERTY_TIMINGS := $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_CHECK)/timing_$(corner).tsv)

.PHONY: liberty-check liberty-check-selftest

$(HANDOFF)/psi_%.spef: $(HANDOFF)/psi.lef ;

$(LIBERTY_CHECK)/timing_%.tsv: $(HANDOFF)/psi_%.lib $(HANDOFF)/psi_%.spef $(HANDOFF_SDC) flow/liberty_timing.tcl \
                               flow/settings.tcl flow/clocks.tcl
	@mkdir -p $(LIBERTY_CHECK)
	HANDOFF_CORNER=$* LIBERTY_TIMING=$@ $(PNR_RUN) flow/liberty_timing.tcl > $(LIBERTY_CHECK)/timing_$*.log 2>&1 \
	  || { tail -20 $(LIBERTY_CHECK)/timing_$*.log; exit 1; }

liberty-check: $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF)/psi_$(corner).lib $(HANDOFF)/psi_$(corner).spef) $(LIBERTY_TIMINGS)
	python3 scripts/check_liberty.py --report $(HANDOFF)/liberty_check.txt \
	  $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner) $(HANDOFF)/psi_$(corner).lib $(LIBERTY_CHECK)/timing_$(corner).tsv)

# The check on the slow model as written must pass, and on a copy with one
# setup arc 50 ps late and on one without a hold arc it must fail and name them
liberty-check-selftest: $(HANDOFF)/psi_slow.lib $(LIBERTY_CHECK)/timing_slow.tsv
	python3 tests/liberty/alter_model.py $(HANDOFF)/psi_slow.lib $(LIBERTY_CHECK)/selftest
	@python3 scripts/check_liberty.py --corner slow $< $(LIBERTY_CHECK)/timing_slow.tsv > $(LIBERTY_CHECK)/selftest/written.log \
	  || { grep FAULT $(LIBERTY_CHECK)/selftest/written.log | head -5; echo "the Liberty check failed the model as written"; exit 1; }
	@for copy in moved removed; do \
	  log=$(LIBERTY_CHECK)/selftest/$$copy.log; \
	  if python3 scripts/check_liberty.py --corner slow $(LIBERTY_CHECK)/selftest/psi_slow_$$copy.lib \
	    $(LIBERTY_CHECK)/timing_slow.tsv > $$log; then echo "the Liberty check passed the $$copy model"; exit 1; fi; \
	  grep FAULT $$log; \
	  while read -r miss; do \
	    grep -q -F -- "$$miss" $$log || { echo "not reported: $$miss"; exit 1; }; \
	  done < tests/liberty/$$copy.expected; \
	done; \
	echo "the Liberty check failed both altered models and passed the written one, as it should"
