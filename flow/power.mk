# Power of the layouts with rows streaming, included by the Makefile at the root

.PHONY: power power-signoff power-window power-by-unit power-selftest

POWER_DIR := build/power$(GRADE_TAG)
POWER_WORKLOAD := signoff/$(GRADE)_workload.toml
POWER_SIGNOFF := build/signoff/power_$(GRADE)
SRAM_TYP_LIB := $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
CELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_window = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"][sys.argv[2]])' $(POWER_WORKLOAD) $(1))

power: power-signoff power-window power-by-unit

# The routed and filled layouts one after the other, since both write
# runs/signoff.csv, then the filled one with the SRAM accesses added
power-signoff:
	signoff run signoff/$(GRADE).toml --only power,ir --record -j $(THREADS) --out $(POWER_SIGNOFF)
	signoff run signoff/$(GRADE)_fill.toml --only power,ir --record -j $(THREADS) --out $(POWER_SIGNOFF)_fill
	signoff run signoff/$(GRADE)_fill_supply.toml --only power,ir -j $(THREADS) --out $(POWER_SIGNOFF)_fill_supply

# Row times and SRAM pins of the workload in the window, against the
# window of the configuration and the sign-off's SRAM share
power-window: $(BENCH_SRC)
	@mkdir -p $(POWER_DIR)
	@$(POWER_WINDOW_SIM) tests/power/psi_power_window_tb.sv $(BENCH_SRC) $(RTL) $(CELL_MODELS) \
	  +test=workload +period_ns=$(CLK_PERIOD) \
	  +window_from_ns=$(call power_window,from_ns) +window_to_ns=$(call power_window,to_ns) \
	  > $(POWER_DIR)/window.log 2>&1 || { tail -20 $(POWER_DIR)/window.log; exit 1; }
	@grep -E '^(LINE|ROW|WINDOW)' $(POWER_DIR)/window.log
	python3 scripts/sram_energy.py --log $(POWER_DIR)/window.log --liberty $(SRAM_TYP_LIB) --workload $(POWER_WORKLOAD) \
	  --window-report $(POWER_SIGNOFF)/report.json --out $(POWER_DIR)/sram_energy.txt
	python3 scripts/sram_energy.py --log $(POWER_DIR)/window.log --liberty $(SRAM_TYP_LIB) --workload $(POWER_WORKLOAD) \
	  --window-report $(POWER_SIGNOFF)_fill/report.json --out $(POWER_DIR)/sram_energy_fill.txt

power-by-unit:
	python3 scripts/power_by_unit.py --instances $(POWER_SIGNOFF)_fill/power/instances.tsv \
	  --netlist $(BUILD)/7_fill.v --liberty $(CELL_TYP_LIB) $(SRAM_TYP_LIB) \
	  --title "$(GRADE)_fill over the power window of $(POWER_WORKLOAD)" --out $(POWER_DIR)/power_by_unit.txt

# Both scripts on inputs that pass, then on a register with no cone, a cell
# of no kind, a missing file, a window that misses the rows and a log that
# lacks a pin group
POWER_TEST := build/power_selftest
power-selftest:
	@rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)
	@python3 scripts/power_by_unit.py --instances tests/power/unit_instances.tsv --netlist tests/power/unit_netlist.v \
	  --liberty $(CELL_TYP_LIB) --out $(POWER_TEST)/good.txt | grep '^POWER PASS'
	@printf '_103_\tsg13g2_nand2_1\t1e-6\t1e-6\t1e-9\t2.001e-6\n' | cat tests/power/unit_instances.tsv - > $(POWER_TEST)/orphan.tsv
	@sed 's/^ sg13g2_fill_2 FILLER_0_0 ();/ sg13g2_nand2_1 _103_ (.A(), .B(), .Y());\n&/' tests/power/unit_netlist.v > $(POWER_TEST)/orphan.v
	@printf 'mystery_1\tother_cell\t0\t0\t0\t0\n' | cat tests/power/unit_instances.tsv - > $(POWER_TEST)/kind.tsv
	@for case in "orphan.tsv orphan.v _103_ (sg13g2_nand2_1): no unit" "kind.tsv orphan.v mystery_1 (other_cell): no kind" \
	             "missing.tsv orphan.v missing.tsv: No such file"; do \
	  set -- $$case; tsv=$$1; netlist=$$2; shift 2; \
	  if python3 scripts/power_by_unit.py --instances $(POWER_TEST)/$$tsv --netlist $(POWER_TEST)/$$netlist \
	       --liberty $(CELL_TYP_LIB) --out $(POWER_TEST)/bad.txt > $(POWER_TEST)/bad.log; then \
	    echo "power_by_unit.py passed $$tsv"; exit 1; fi; \
	  grep -q -F "$$*" $(POWER_TEST)/bad.log || { echo "not reported: $$*"; cat $(POWER_TEST)/bad.log; exit 1; }; \
	  echo "power_by_unit.py failed $$tsv: $$*"; \
	done
	@python3 scripts/sram_energy.py --log tests/power/window_psi.log --liberty $(SRAM_TYP_LIB) \
	  --workload tests/power/workload_psi.toml --window-report tests/power/window_report.json \
	  --run-report tests/power/run_report.json --out $(POWER_TEST)/sram.txt | grep '^SRAM PASS'
	@sed 's/^from_ns = .*/from_ns = 92533.2/' tests/power/workload_psi.toml > $(POWER_TEST)/shifted.toml
	@grep -v '^PIN u_linebuf.u_sram2.u_macro A_DIN men 1 ' tests/power/window_psi.log > $(POWER_TEST)/short.log
	@for case in "tests/power/window_psi.log $(POWER_TEST)/shifted.toml from_ns 92533.2" \
	             "$(POWER_TEST)/short.log tests/power/workload_psi.toml not every SRAM has the toggles"; do \
	  set -- $$case; log=$$1; workload=$$2; shift 2; \
	  if python3 scripts/sram_energy.py --log $$log --liberty $(SRAM_TYP_LIB) --workload $$workload \
	       --window-report tests/power/window_report.json --out $(POWER_TEST)/bad.txt > $(POWER_TEST)/bad.log; then \
	    echo "sram_energy.py passed $$log with $$workload"; exit 1; fi; \
	  grep -q -F "$$*" $(POWER_TEST)/bad.log || { echo "not reported: $$*"; cat $(POWER_TEST)/bad.log; exit 1; }; \
	  echo "sram_energy.py failed $$(basename $$log) with $$(basename $$workload): $$*"; \
	done
	@echo "power scripts failed every bad input, as they should"
