# Hand-off views for the chip top, from the final database
# A placed database serves while the routed one is not there: make handoff-views HANDOFF_DB=build/psi/3_place.odb
HANDOFF_DB ?= $(BUILD)/6_final.odb
HANDOFF_GDS ?= $(BUILD)/6_final.gds
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(BUILD)/handoff_model.sdc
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
	python3 scripts/check_handoff.py --lef $(HANDOFF)/psi.lef --present $(HANDOFF_VIEWS) -- $(HANDOFF_LIBS)
	@diff -u doc/pin_order.txt $(HANDOFF)/psi.pins \
	  || { echo "the pins differ from doc/pin_order.txt: move them back, or commit the new order with the top's consent"; exit 1; }
	@echo "hand-off views in $(HANDOFF)"
