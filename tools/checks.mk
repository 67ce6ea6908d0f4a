# Reset and scan checks in simulation, included by the Makefile at the root

CHECKS_DIR := build/checks$(GRADE_TAG)
CHECK_SIM = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) +define+FUNCTIONAL

# The window bench of flow/power.mk, which wraps the released bench
POWER_WINDOW_SIM = $(CHECK_SIM) --top psi_power_window_tb

.PHONY: xcheck-rtl xcheck-synth xcheck-selftest scan-sim scan-sim-selftest

# Runs testbench (1) on sources (2) into log (3). It passes only when the
# simulator exits 0 and the log has the pass line of prefix (4), because
# the simulator also exits 1 on an assertion of the design.
define SIM_CHECK
@mkdir -p $(dir $(3))
@$(CHECK_SIM) --top $(1) $(2) > $(3) 2>&1; status=$$?; \
grep -E '^$(4) (PASS|FAIL)' $(3); \
if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(3); then grep -E '^(ERROR|FATAL)' $(3) | head -10; exit 1; fi
endef

# Runs testbench (1) on sources (2) into log (3) and passes when it fails
# with every line of file (4) in its log
define SIM_SELFTEST
@mkdir -p $(dir $(3))
@$(CHECK_SIM) --top $(1) $(2) > $(3) 2>&1; status=$$?; \
grep -E '^(XCHECK|SCAN) (PASS|FAIL)' $(3); \
if [ $$status -eq 0 ]; then echo "$(1) passed a broken design"; exit 1; fi; \
while read -r line; do \
  grep -q -F -- "$$line" $(3) || { echo "not reported: $$line"; exit 1; }; \
done < $(4); \
echo "$(1) failed the broken design, as it should"
endef

# Unknowns after reset
xcheck-rtl:
	$(call SIM_CHECK,psi_xcheck_tb,tb/psi_xcheck_tb.sv $(RTL) $(CELL_MODELS),$(CHECKS_DIR)/xcheck_rtl.log,XCHECK)

xcheck-synth: $(BUILD)/1_synth.v
	$(call SIM_CHECK,psi_xcheck_tb,tb/psi_xcheck_tb.sv $(BUILD)/1_synth.v $(CELL_MODELS),$(CHECKS_DIR)/xcheck_synth.log,XCHECK)

# The write pointer of the result FIFO loses its reset in a patched copy
XCHECK_BROKEN_RTL := rtl/psi_output.sv
XCHECK_BROKEN_COPY := $(CHECKS_DIR)/xcheck_selftest/$(notdir $(XCHECK_BROKEN_RTL))

xcheck-selftest:
	@mkdir -p $(dir $(XCHECK_BROKEN_COPY))
	patch -s -o - $(XCHECK_BROKEN_RTL) tests/xcheck/write_pointer_reset.patch > $(XCHECK_BROKEN_COPY)
	$(call SIM_SELFTEST,psi_xcheck_tb,tb/psi_xcheck_tb.sv $(filter-out $(XCHECK_BROKEN_RTL),$(RTL)) $(XCHECK_BROKEN_COPY) $(CELL_MODELS),$(CHECKS_DIR)/xcheck_selftest.log,tests/xcheck/write_pointer_reset.expected)

# Shift through the stitched chains, whose lengths come from tracing the
# netlist that placement writes beside its database
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST := $(BUILD)/3_place.v
SCAN_BROKEN_CHAIN := 3

$(SCAN_DIR)/chains.f: $(BUILD)/3_place.odb scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py lengths $(SCAN_NETLIST) --models $(CELL_MODELS) --table $(SCAN_DIR)/chains.txt --plusargs $@ \
	  $(SCAN_EXEMPT_OPTIONS)

scan-sim: $(SCAN_DIR)/chains.f
	$(call SIM_CHECK,psi_scan_tb,-f $(SCAN_DIR)/chains.f tb/psi_scan_tb.sv $(SCAN_NETLIST) $(CELL_MODELS),$(SCAN_DIR)/scan_sim.log,SCAN)

scan-sim-selftest: $(SCAN_DIR)/chains.f
	python3 scripts/scan_chains.py break $(SCAN_NETLIST) --models $(CELL_MODELS) --chain $(SCAN_BROKEN_CHAIN) -o $(SCAN_DIR)/broken.v
	@echo "SCAN FAIL chain $(SCAN_BROKEN_CHAIN):" > $(SCAN_DIR)/broken.expected
	$(call SIM_SELFTEST,psi_scan_tb,-f $(SCAN_DIR)/chains.f tb/psi_scan_tb.sv $(SCAN_DIR)/broken.v $(CELL_MODELS),$(SCAN_DIR)/scan_sim_selftest.log,$(SCAN_DIR)/broken.expected)
	@if [ $$(grep -c '^SCAN FAIL' $(SCAN_DIR)/scan_sim_selftest.log) -ne 1 ]; then echo "chains other than $(SCAN_BROKEN_CHAIN) failed"; exit 1; fi

# The same checks on the final netlist, for sign-off
FINAL_NETLIST := $(FINAL).v
FINAL_SCAN_DIR := $(CHECKS_DIR)/scan_final$(CHECKS_TAG)

.PHONY: xcheck-final scan-sim-final

xcheck-final: $(FINAL).odb
	$(call SIM_CHECK,psi_xcheck_tb,tb/psi_xcheck_tb.sv $(FINAL_NETLIST) $(CELL_MODELS),$(CHECKS_DIR)/xcheck_final$(CHECKS_TAG).log,XCHECK)

$(FINAL_SCAN_DIR)/chains.f: $(FINAL).odb scripts/scan_chains.py
	@mkdir -p $(FINAL_SCAN_DIR)
	python3 scripts/scan_chains.py lengths $(FINAL_NETLIST) --models $(CELL_MODELS) --table $(FINAL_SCAN_DIR)/chains.txt --plusargs $@ \
	  $(SCAN_EXEMPT_OPTIONS)

scan-sim-final: $(FINAL_SCAN_DIR)/chains.f
	$(call SIM_CHECK,psi_scan_tb,-f $(FINAL_SCAN_DIR)/chains.f tb/psi_scan_tb.sv $(FINAL_NETLIST) $(CELL_MODELS),$(FINAL_SCAN_DIR)/scan_sim.log,SCAN)
