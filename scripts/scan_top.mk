# SCAN SHIFT OF THE TOP
# Every chain of the final top shifts a pattern at 200 MHz in test mode, the forty chains through the
# tiles included. All eight tiles run the routed tile netlist, and the SRAMs run their model. The file
# uses the cell models of the OWN CHECKS section, so it is included after that section.
SCAN_TOP_BUILD := $(CHECKS_BUILD)/scan-shift-top
SCAN_TOP_NETLIST := $(dir $(CHECKED_TOP_DEF))$(TOP).v
SCAN_TOP_TILE_NETLIST := $(dir $(TILE_FINAL_DEF))$(TILE).v
SCAN_TOP_LOG := $(TOP_BUILD)/place/flow.log
SCAN_TOP_TILE_LOG := $(dir $(TILE_PLACED))flow.log

.PHONY: scan-shift-top scan-shift-top-bad-input

# Trace and shift of one top netlist: $(call scan_shift_top,NETLIST,OUTDIR)
scan_shift_top = mkdir -p $(2); $(PYTHON) scripts/scan_chains.py --netlist $(1) --tile-netlist $(SCAN_TOP_TILE_NETLIST) \
	$(foreach lef,$(TILE_LEFS) $(TOP_SRAM_LEF),--lef $(lef)) --config $(TILE_CONFIG) --clock clk --clock hclk \
	--stitch-log $(SCAN_TOP_LOG) --tile-stitch-log $(SCAN_TOP_TILE_LOG) --plusargs $(2)/chains.args > $(2)/trace.log 2>&1; \
	trace=$$?; cat $(2)/trace.log; \
	$(call run_sim_gates,scan_shift_top_tb,rtl/pdm_pkg.sv $(1) $(SCAN_TOP_TILE_NETLIST) model/fakeregfile_128x64.sv \
		tests/scan_shift_top_tb.sv,$(cell_models),$(2)/chains.args,$(2)/sim.log); \
	shift=$$?; grep -E '^(FAIL|chain|scan-shift)' $(2)/sim.log || tail -20 $(2)/sim.log; [ $$trace = 0 ] && [ $$shift = 0 ]

$(SCAN_TOP_NETLIST): $(CHECKED_TOP_DEF)

scan-shift-top: $(SCAN_TOP_NETLIST) $(TILE_FINAL_DEF) $(CELL_MODELS_STAMP)
	@$(call scan_shift_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_BUILD)/top)

# The check must refuse the top netlist with the scan inputs of two neighbouring flops of the top swapped,
# which closes one flop on itself, and for that reason.
scan-shift-top-bad-input: $(SCAN_TOP_NETLIST) $(TILE_FINAL_DEF) $(CELL_MODELS_STAMP)
	@mkdir -p $(SCAN_TOP_BUILD)/bad_input
	@$(PYTHON) tests/cases/swap_scan_inputs.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_BUILD)/bad_input/$(TOP).v
	@if ($(call scan_shift_top,$(SCAN_TOP_BUILD)/bad_input/$(TOP).v,$(SCAN_TOP_BUILD)/bad_input)) > $(SCAN_TOP_BUILD)/bad_input.log; then \
		cat $(SCAN_TOP_BUILD)/bad_input.log; echo "the check passed a top netlist with two scan inputs swapped"; exit 1; fi
	@grep -F "FAIL scan flops on no chain: 1 " $(SCAN_TOP_BUILD)/bad_input.log \
		&& grep -E "^scan-shift: .*, 1 failed$$" $(SCAN_TOP_BUILD)/bad_input.log \
		|| { cat $(SCAN_TOP_BUILD)/bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"
