# ==============================================================================
# FINAL NETLISTS AGAINST THE RTL
# ==============================================================================
# Each level's final netlist, after the clock tree, repair and the ECO stages, is proved equal to its RTL in two
# proofs: the RTL against the synthesized netlist, with registers free, then the synthesized netlist against the
# final one, register by register, with the synthesis stages as hints. Both hold scan_en at 0. Each target
# writes result.txt into its folder, and passes only if every proof ends equal with a checked certificate.
ifndef TOP_FINAL_DEF
$(error scripts/equiv_final.mk reads the stages of both levels, so it must be included after flow/pdm_top/top.mk)
endif
include tools/equiv_result.mk

EQUIV_FINAL_TARGETS := equiv-final-tile equiv-final-top equiv-final-tile-bad-input equiv-final-top-bad-input
.PHONY: $(EQUIV_FINAL_TARGETS)

# The thread count is pinned so that a proof decided once is decided again.
$(EQUIV_FINAL_TARGETS): EQUIV_THREADS := 8

# PDM_TILE
# The first proof is equiv-tile's own, and equiv_final_tile_rtl repeats it for the bad input. The final netlist
# has its scan chains stitched, so scan_out leaves both sides of the second proof. The tile has one clock, so
# that proof leaves pulses at its ports and register pins to static timing. Without that, it stopped undecided
# at the first flop of the coefficient bank.
EQUIV_FINAL_TILE := $(TILE_BUILD)/equiv-final
EQUIV_FINAL_TILE_NETLIST := $(dir $(TILE_FINAL_DEF))$(TILE).v
EQUIV_FINAL_TILE_LIBERTY = $(call ss_liberty,RVT LVT SLVT)
equiv_final_tile_rtl = $(call run_equiv,$(TILE),$(1),$(TILE_NETLIST),$(TILE_BUILD)/synth/stages,\
	$(call ss_liberty,$(TILE_SYNTH_VT)),$(2)) > $(2).log 2>&1
equiv_final_tile = EQUIV_TIMED=1 EQUIV_REMOVE_PORTS=scan_out EQUIV_HINTS=$(TILE_BUILD)/synth/stages \
	$(call run_equiv_netlists,$(TILE),$(TILE_NETLIST),$(1),$(EQUIV_FINAL_TILE_LIBERTY),$(2)) > $(2).log 2>&1

$(EQUIV_FINAL_TILE)/final.sha: $(TILE_FINAL_DEF) FORCE
	$(call stamp,$(TILE_NETLIST) $(EQUIV_FINAL_TILE_NETLIST) $(EQUIV_RESULT_FILES),clk scan_out timed)

$(EQUIV_FINAL_TILE)/final/report.json: EQUIV_THREADS := 8
$(EQUIV_FINAL_TILE)/final/report.json: $(EQUIV_FINAL_TILE)/final.sha
	@rm -f $(EQUIV_FINAL_TILE)/result.txt $(@D)/result.txt
	@$(call equiv_final_tile,$(EQUIV_FINAL_TILE_NETLIST),$(@D)); status=$$?; \
		$(call equiv_passed,synthesized against final netlist,$(@D),$(@D)/result.txt,$$status) \
		|| { rm -f $@; tail -3 $(@D).log; exit 1; }

equiv-final-tile: $(TILE_BUILD)/equiv/report.json $(EQUIV_FINAL_TILE)/final/report.json
	@rm -f $(EQUIV_FINAL_TILE)/result.txt
	@status=0; \
	$(call equiv_passed,RTL against synthesized netlist,$(TILE_BUILD)/equiv,$(EQUIV_FINAL_TILE)/result.txt) \
		> /dev/null || status=1; \
	$(call equiv_passed,synthesized against final netlist,$(EQUIV_FINAL_TILE)/final,$(EQUIV_FINAL_TILE)/result.txt) \
		> /dev/null || status=1; \
	cat $(EQUIV_FINAL_TILE)/result.txt; exit $$status

# The proofs must refuse the RTL with pass_valid taken from coef_load, and the final netlist with the port
# buffers of out_data[0] and out_data[1] swapped, each as not equal at those outputs alone.
EQUIV_FINAL_TILE_BAD := $(EQUIV_FINAL_TILE)/bad_input

equiv-final-tile-bad-input: $(TILE_NETLIST) $(TILE_FINAL_DEF)
	@rm -rf $(EQUIV_FINAL_TILE_BAD) && mkdir -p $(EQUIV_FINAL_TILE_BAD)/src
	@cp $(TILE_RTL) $(EQUIV_FINAL_TILE_BAD)/src/
	@sed -i 's/^\( *assign pass_valid = \)in_valid;/\1coef_load;/' $(EQUIV_FINAL_TILE_BAD)/src/$(TILE).sv
	@! cmp -s rtl/$(TILE).sv $(EQUIV_FINAL_TILE_BAD)/src/$(TILE).sv || { echo "the RTL was not changed"; exit 1; }
	@$(PYTHON) scripts/eco_bad_netlist.py $(EQUIV_FINAL_TILE_NETLIST) $(EQUIV_FINAL_TILE_BAD)/$(TILE).v \
		--swap 'out_data[0]' 'out_data[1]'
	@failed=0; table=$(EQUIV_FINAL_TILE_BAD)/result.txt; \
	$(call equiv_final_tile_rtl,$(patsubst rtl/%,$(EQUIV_FINAL_TILE_BAD)/src/%,$(TILE_RTL)),$(EQUIV_FINAL_TILE_BAD)/rtl); \
	status=$$?; \
	$(call equiv_refused,changed RTL against synthesized netlist,$(EQUIV_FINAL_TILE_BAD)/rtl,$$table,$$status,\
		pass_valid) > /dev/null || failed=1; \
	$(call equiv_final_tile,$(EQUIV_FINAL_TILE_BAD)/$(TILE).v,$(EQUIV_FINAL_TILE_BAD)/final); status=$$?; \
	$(call equiv_refused,synthesized against swapped netlist,$(EQUIV_FINAL_TILE_BAD)/final,$$table,$$status,\
		out_data[0] out_data[1]) > /dev/null || failed=1; \
	cat $$table; \
	if [ $$failed = 0 ]; then echo "refused as expected"; fi; exit $$failed

# PDM_TOP
# The tiles and SRAMs are compared at their pins. Both clocks are named, so pulses on clocks and resets and the
# paths between the clocks go unjudged, as in every proof of the top. The final netlist has its scan chains
# stitched, so scan_out leaves both sides of the second proof.
EQUIV_FINAL_TOP := $(TOP_BUILD)/equiv-final
EQUIV_FINAL_TOP_NETLIST := $(dir $(TOP_FINAL_DEF))$(TOP).v
EQUIV_FINAL_TOP_LIBERTY = $(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
equiv_final_top_rtl = EQUIV_CLOCKS="clk hclk" \
	$(call run_equiv,$(TOP),$(1),$(TOP_NETLIST),$(TOP_BUILD)/synth/stages,$(EQUIV_FINAL_TOP_LIBERTY),$(2)) > $(2).log 2>&1
equiv_final_top = EQUIV_CLOCKS="clk hclk" EQUIV_REMOVE_PORTS=scan_out EQUIV_HINTS=$(TOP_BUILD)/synth/stages \
	$(call run_equiv_netlists,$(TOP),$(TOP_NETLIST),$(1),$(EQUIV_FINAL_TOP_LIBERTY),$(2)) > $(2).log 2>&1
EQUIV_FINAL_TOP_STAMPED = $(TOP_NETLIST) $(TOP_SRAM_LIB) $(TOP_TILE_LIB) $(EQUIV_RESULT_FILES)

$(EQUIV_FINAL_TOP)/rtl.sha: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_RTL) $(EQUIV_FINAL_TOP_STAMPED),clk hclk)

$(EQUIV_FINAL_TOP)/final.sha: $(TOP_NETLIST) $(TOP_FINAL_DEF) FORCE
	$(call stamp,$(EQUIV_FINAL_TOP_NETLIST) $(EQUIV_FINAL_TOP_STAMPED),clk hclk scan_out)

$(EQUIV_FINAL_TOP)/rtl/report.json $(EQUIV_FINAL_TOP)/final/report.json: EQUIV_THREADS := 8
$(EQUIV_FINAL_TOP)/rtl/report.json: $(EQUIV_FINAL_TOP)/rtl.sha
	@rm -f $(EQUIV_FINAL_TOP)/result.txt $(@D)/result.txt
	@$(call equiv_final_top_rtl,$(TOP_RTL),$(@D)); status=$$?; \
		$(call equiv_passed,RTL against synthesized netlist,$(@D),$(@D)/result.txt,$$status) \
		|| { rm -f $@; tail -3 $(@D).log; exit 1; }

$(EQUIV_FINAL_TOP)/final/report.json: $(EQUIV_FINAL_TOP)/final.sha
	@rm -f $(EQUIV_FINAL_TOP)/result.txt $(@D)/result.txt
	@$(call equiv_final_top,$(EQUIV_FINAL_TOP_NETLIST),$(@D)); status=$$?; \
		$(call equiv_passed,synthesized against final netlist,$(@D),$(@D)/result.txt,$$status) \
		|| { rm -f $@; tail -3 $(@D).log; exit 1; }

equiv-final-top: $(EQUIV_FINAL_TOP)/rtl/report.json $(EQUIV_FINAL_TOP)/final/report.json
	@rm -f $(EQUIV_FINAL_TOP)/result.txt
	@status=0; \
	$(call equiv_passed,RTL against synthesized netlist,$(EQUIV_FINAL_TOP)/rtl,$(EQUIV_FINAL_TOP)/result.txt) \
		> /dev/null || status=1; \
	$(call equiv_passed,synthesized against final netlist,$(EQUIV_FINAL_TOP)/final,$(EQUIV_FINAL_TOP)/result.txt) \
		> /dev/null || status=1; \
	cat $(EQUIV_FINAL_TOP)/result.txt; exit $$status

# The proofs must refuse the RTL with out_valid taken from the seventh tile in place of the eighth, and the final
# netlist with the port buffers of out_data[0] and out_data[1] swapped, each as not equal at those outputs alone.
EQUIV_FINAL_TOP_BAD := $(EQUIV_FINAL_TOP)/bad_input

equiv-final-top-bad-input: $(TOP_NETLIST) $(TOP_FINAL_DEF)
	@rm -rf $(EQUIV_FINAL_TOP_BAD) && mkdir -p $(EQUIV_FINAL_TOP_BAD)/src
	@cp $(TOP_RTL) $(EQUIV_FINAL_TOP_BAD)/src/
	@sed -i 's/^\( *assign out_valid = tile_out_valid\[TILES-\)1\];/\12];/' $(EQUIV_FINAL_TOP_BAD)/src/$(TOP).sv
	@! cmp -s rtl/$(TOP).sv $(EQUIV_FINAL_TOP_BAD)/src/$(TOP).sv || { echo "the RTL was not changed"; exit 1; }
	@$(PYTHON) scripts/eco_bad_netlist.py $(EQUIV_FINAL_TOP_NETLIST) $(EQUIV_FINAL_TOP_BAD)/$(TOP).v \
		--swap 'out_data[0]' 'out_data[1]'
	@failed=0; table=$(EQUIV_FINAL_TOP_BAD)/result.txt; \
	$(call equiv_final_top_rtl,$(patsubst rtl/%,$(EQUIV_FINAL_TOP_BAD)/src/%,$(TOP_RTL)),$(EQUIV_FINAL_TOP_BAD)/rtl); \
	status=$$?; \
	$(call equiv_refused,changed RTL against synthesized netlist,$(EQUIV_FINAL_TOP_BAD)/rtl,$$table,$$status,\
		out_valid) > /dev/null || failed=1; \
	$(call equiv_final_top,$(EQUIV_FINAL_TOP_BAD)/$(TOP).v,$(EQUIV_FINAL_TOP_BAD)/final); status=$$?; \
	$(call equiv_refused,synthesized against swapped netlist,$(EQUIV_FINAL_TOP_BAD)/final,$$table,$$status,\
		out_data[0] out_data[1]) > /dev/null || failed=1; \
	cat $$table; \
	if [ $$failed = 0 ]; then echo "refused as expected"; fi; exit $$failed
