# Tool commands and their options, included by the Makefile at the root

# Synthesis
SYNTH_ELAB = gatesyn lint --top $(DESIGN_TOP) $(addprefix --ours ,$(CELL_MODELS)) $(RTL)
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_UNITS_RUN = gatesyn tools/synth.tcl units
SYNTH_SUMMARY = grep -h -E '^(cells|registers|area)' $(BUILD)/1_synth_results.txt

# Layout
PNR_RUN = laypnr -exit

# Options whose change reruns a stage
SYNTH_OPTIONS = $(SYNTH_RUN) $(SYNTH_UNITS_RUN) $(THREADS)
PNR_OPTIONS = $(PNR_RUN) $(THREADS)

# Equivalence of a netlist (2) with the RTL, in a folder (1)
# The checker refuses inputs in its own folder and paths through links, and
# build is a link. The job and its inputs are therefore copied into in/ below
# the folder's real path. The scan outputs exist only after stitching, so
# they are taken off the reference and off the copy of the netlist.
define EQUIV_RUN
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(MACRO_SLOW_LIB) --remove-port scan_out --threads $(THREADS) \
  -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(EQUIV_RTL) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
python3 tools/eqcheck/drop_ports.py scan_out < $(2) > $(1)/in/placed.v
cp -r $(EQUIV_HINTS) $(1)/in/hints
cp $(SLOW_LIB) $(1)/in/cells.lib
cp $(MACRO_SLOW_LIB) $(1)/in/sram.lib
cp tools/eqcheck/psi.yaml $(1)/psi.yaml
cd $$(realpath $(1)) && eqcheck --config psi.yaml > check.log 2>&1; status=$$?; tail -3 check.log; exit $$status
endef
