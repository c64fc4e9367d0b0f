# ==============================================================================
# ECO ON THE TOP
# ==============================================================================
# A functional ECO on the routed top, started from the top's final database (final-top). The sources stay as
# they are. The patches that ECO_PATCHES names apply, in the order given, to a copy of rtl/, model/ and tb/
# under ECO_SRC, from which the ECO's synthesis and bench read. Neither make signoff nor CI runs these
# stages. Sign-off of an ECO needs a configuration and a design description of its own, with a frozen
# table against the start top's final DEF.
ECO_PATCHES ?=
ECO_TARGETS := eco-src eco-synth eco-patch eco-repair eco-route eco-final eco-equiv eco-equiv-bad-input eco-equiv-rtl \
	eco-equiv-rtl-bad-input eco-scan-shift eco-vt

.PHONY: $(ECO_TARGETS)

# Other rules may prove netlists with these macros, so they are read with or without a patch.
include tools/equiv_netlists.mk

ifeq ($(strip $(ECO_PATCHES)),)
$(ECO_TARGETS):
	@echo "$@: ECO_PATCHES names no patch, so there is no ECO to build"; exit 1
else

ECO_SRC := build/eco/src
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_STAMP := $(ECO_SRC)/applied

eco-src: $(ECO_STAMP)

build/eco/src.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_STAMP): build/eco/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as the start top, on the patched copy.
ECO_BUILD := build/pdm_top_eco
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth.sha: $(ECO_STAMP) $(TOP_TILE_LIB) FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH_VT) $(TOP_SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_BUILD)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth,$(TOP),$(ECO_RTL),$(TOP_SDC),$(call ss_liberty,$(TOP_SYNTH_VT)) $(TOP_SRAM_LIB) $(TOP_TILE_LIB),$(TOP_SYNTH_DONT_USE),$(@D))
	@$(call synth_summary,$(@D))

# ==============================================================================
# LAYOUT OF THE ECO
# ==============================================================================
# The patch goes into the top's final database in four stages, each of which saves its own database: patch
# (new cones, dead logic, scan, placement), repair, route and final.
ECO_FLOW := flow/pdm_top_eco
ECO_THREADS := 6
ECO_CPUS := 0-5
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 10
ECO_PATCHED := $(ECO_BUILD)/patch/$(TOP).odb
ECO_REPAIRED := $(ECO_BUILD)/repair/$(TOP).odb
ECO_ROUTED := $(ECO_BUILD)/route/$(TOP).odb
ECO_FINAL := $(ECO_BUILD)/final/$(TOP).odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(TOP).v
ECO_STITCH_LOG := $(ECO_BUILD)/patch/stitch.log
# The start top's synthesized netlist with the same patch as the layout, whose logic has the layout's structure
ECO_PATCHED_NETLIST := $(ECO_BUILD)/patch/$(TOP).v
# The start top's own stitch log and its SDC with propagated clocks, as its final stage read them
ECO_START_STITCH_LOG := $(TOP_BUILD)/place/flow.log
ECO_START_SDC := $(TOP_ECO:.odb=.sdc)
ECO_STAMPED := $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(ECO_FLOW)/fillers.tcl tools/tools.mk

# Settings of every layout stage of the ECO
eco_layout = ECO_REPORTS=$(@D) ECO_ODB=$@ ECO_THREADS=$(ECO_THREADS) ECO_SDC=$(TOP_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
	ECO_RCX=$(TOP_RCX) ECO_LIBERTY_SLOW='$(top_liberty_slow)' ECO_LIBERTY_FAST='$(top_liberty_fast)' \
	ECO_DONT_USE='$(TOP_PNR_DONT_USE)' ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_FILL_CELLS='$(TOP_FILL_CELLS)' \
	ECO_TOOL_SETTINGS=tools/eco_repair.tcl
eco_run = taskset -c $(ECO_CPUS) $(PNR_BATCH) $(ECO_FLOW)/$(1).tcl > $(@D)/$(1).log 2>&1 || { rm -f $@; tail -20 $(@D)/$(1).log; exit 1; }

# PATCH
# The changed endpoints and their cones from both synthesized netlists, then the layout's patch: new cells,
# rewired endpoints, dead logic removed, new flops on the chains and clock leaves, placement in free sites.
eco-patch: $(ECO_PATCHED)

ECO_PATCH_SCRIPTS := scripts/eco_patch.py scripts/scan_chains.py scripts/layout_files.py $(ECO_FLOW)/patch.tcl
ECO_PATCH_LEFS := $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
eco_patch_list = $(PYTHON) scripts/eco_patch.py --frozen $(TOP_NETLIST) --patched $(ECO_NETLIST) \
	$(foreach lib,$(call ss_liberty,RVT LVT SLVT),--liberty $(lib)) $(foreach lef,$(ECO_PATCH_LEFS),--lef $(lef)) \
	$(foreach patch,$(1),--rtl-patch $(patch)) --source $(ECO_SRC) --output $(2)

$(ECO_BUILD)/patch.sha: $(ECO_NETLIST) $(TOP_FINAL_DEF) FORCE
	$(call stamp,$(TOP_FINAL) $(TOP_NETLIST) $(ECO_NETLIST) $(ECO_PATCHES) $(ECO_START_STITCH_LOG) $(ECO_PATCH_SCRIPTS) \
		$(ECO_PATCH_LEFS) $(ECO_STAMPED),$(TOP_FILL_CELLS) $(ECO_THREADS))

$(ECO_PATCHED): $(ECO_BUILD)/patch.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_patch_list,$(ECO_PATCHES),$(@D)/patch.txt) --netlist $(ECO_PATCHED_NETLIST) > $(@D)/endpoints.txt 2>&1 \
		|| { cat $(@D)/endpoints.txt; exit 1; }
	@grep -E '^(new registers|registers with|outputs with|cones|patch|patched frozen netlist):' $(@D)/endpoints.txt
	$(eco_layout) ECO_START=$(TOP_FINAL) ECO_PATCH=$(@D)/patch.txt ECO_STITCH_LOG=$(ECO_START_STITCH_LOG) \
		$(call eco_run,patch)
	grep -E '^Scan chain [0-9]+: ' $(@D)/patch.log > $(ECO_STITCH_LOG)
	@grep -E '^(patch|dead cells|Scan chain)' $(@D)/patch.log

$(ECO_STITCH_LOG) $(ECO_PATCHED_NETLIST): $(ECO_PATCHED)

# REPAIR
# Slews, loads, setup and hold of the paths that the patch made, at both corners, with the start cells kept.
eco-repair: $(ECO_REPAIRED)

$(ECO_BUILD)/repair.sha: $(ECO_PATCHED) FORCE
	$(call stamp,$(ECO_PATCHED) $(ECO_FLOW)/repair.tcl tools/eco_repair.tcl $(ECO_STAMPED),$(TOP_PNR_DONT_USE) \
		$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(TOP_FILL_CELLS) $(ECO_THREADS))

$(ECO_REPAIRED): $(ECO_BUILD)/repair.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(eco_layout) ECO_PATCHED=$(ECO_PATCHED) ECO_START_CELLS=$(ECO_BUILD)/patch/start_cells.txt \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(call eco_run,repair)
	@grep -A1 -E '^(before|after)' $(@D)/repair.log; grep -E '^repair:' $(@D)/repair.log

# DETAILED ROUTE
# The changed nets from their global routes, antenna check and repair, fillers.
eco-route: $(ECO_ROUTED)

$(ECO_BUILD)/route.sha: $(ECO_REPAIRED) FORCE
	$(call stamp,$(ECO_REPAIRED) $(ECO_FLOW)/route.tcl $(ECO_STAMPED),$(TOP_PNR_DONT_USE) $(TOP_FILL_CELLS) $(ECO_THREADS))

$(ECO_ROUTED): $(ECO_BUILD)/route.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(eco_layout) ECO_REPAIRED=$(ECO_REPAIRED) $(call eco_run,route)
	@grep -E '^antenna' $(@D)/route.log; grep -A2 -E '^after' $(@D)/route.log

# FINAL
# Database, DEF, netlist and GDS with the tiles' layout merged, by the flow's final stage as in the start top,
# then timing at each corner, and for the record the list of changes against the start, the new registers'
# crossings and the Vt mix. Their findings fail nothing, since sign-off's frozen and crossings checks judge them.
ECO_ORFS_HOME := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_ORFS_HOME)/results/asap7/$(TOP)/base
ECO_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_ROUTE_CONFIG) WORK_HOME=$(ECO_ORFS_HOME) FLOW_VARIANT=base NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(TOP_PNR_DONT_USE)' TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
	TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) $(PNR_ORFS_VARS)

eco-final: $(ECO_FINAL_DEF)

# The timing reports and the crossing report of the final stage run on the ECO's cores too.
$(ECO_FINAL_DEF): PNR_BATCH = taskset -c $(ECO_CPUS) $(PNR) -no_init -exit

$(ECO_BUILD)/final.sha: $(ECO_ROUTED) $(TOP_TILE_GDS) FORCE
	$(call stamp,$(ECO_ROUTED) $(ECO_START_SDC) $(TOP_BUILD)/floorplan/outline.mk $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
		$(TOP_TILE_GDS) $(TOP_FLOW)/report_corner.tcl $(ECO_FLOW)/crossings.tcl scripts/eco_changes.py scripts/vt_mix.py \
		scripts/gds_dates.py $(ECO_BUILD)/patch/patch.txt $(ECO_STAMPED),$(ECO_THREADS))

$(ECO_FINAL_DEF): $(ECO_BUILD)/final.sha
	rm -rf $(@D) $(ECO_ORFS_HOME) && mkdir -p $(@D) $(ECO_RESULTS)
	cp $(TOP_BUILD)/floorplan/outline.mk $(ECO_ORFS_HOME)/outline.mk
	cp $(ECO_ROUTED) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc
	taskset -c $(ECO_CPUS) $(ECO_ORFS) do-finish > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	taskset -c $(ECO_CPUS) $(ECO_ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -40 $(@D)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)
	$(PYTHON) scripts/gds_dates.py fix $(ECO_RESULTS)/6_final.gds $(@D)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	cp $(ECO_START_SDC) $(@D)/$(TOP).sdc
	@$(call top_reports,$(ECO_FINAL),$(@D),extracted)
	$(eco_layout) ECO_ODB=$(ECO_FINAL) ECO_SPEF=$(@D)/func_slow.spef ECO_PATCH=$(ECO_BUILD)/patch/patch.txt \
		ECO_REPORT=$(@D)/crossings.txt $(PNR_BATCH) $(ECO_FLOW)/crossings.tcl > $(@D)/crossings.log 2>&1 \
		|| { tail -20 $(@D)/crossings.log; exit 1; }
	@grep -E ': into ' $(@D)/crossings.txt; grep -E '^new registers across' $(@D)/crossings.log
	$(PYTHON) scripts/eco_changes.py --start $(TOP_FINAL_DEF) --final $(ECO_RESULTS)/6_final.def --output $(@D)/changes.txt \
		> $(@D)/changes.log 2>&1 || { cat $(@D)/changes.log; exit 1; }
	@cat $(@D)/changes.log
	-$(TOP_VT_CHECK) --def $(ECO_RESULTS)/6_final.def > $(@D)/vt_mix.txt 2>&1; cat $(@D)/vt_mix.txt
	-$(call top_picture,$(ECO_RESULTS)/6_final.def,$(@D)/$(TOP).png)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DEF)

# VT MIX
eco-vt: $(ECO_FINAL_DEF)
	$(TOP_VT_CHECK) --def $(ECO_FINAL_DEF)

# EQUIVALENCE
# The final netlist against the start top's synthesized netlist with the patch, register by register, in
# operation, with the scan outputs off both sides. The patch stage's simulation holds that netlist against the
# patched synthesis at every endpoint. eco-equiv-rtl below proves the final netlist against the patched RTL.
ECO_EQUIV_LIBERTY = $(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
eco_equiv = EQUIV_CLOCKS="clk hclk" EQUIV_REMOVE_PORTS=scan_out \
	$(call run_equiv_netlists,$(TOP),$(ECO_PATCHED_NETLIST),$(1),$(ECO_EQUIV_LIBERTY),$(2)) > $(2).log 2>&1

eco-equiv: $(ECO_BUILD)/equiv/report.json

$(ECO_BUILD)/equiv.sha: $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(ECO_PATCHED_NETLIST) $(ECO_FINAL_NETLIST) $(EQUIV_NETLISTS_SCRIPT) tools/equiv_netlists.mk tools/tools.mk,\
		clk hclk scan_out)

$(ECO_BUILD)/equiv/report.json: $(ECO_BUILD)/equiv.sha
	$(call eco_equiv,$(ECO_FINAL_NETLIST),$(@D)) || { rm -f $@; tail -20 $(@D).log; exit 1; }
	@tail -1 $(@D).log

# The proof must refuse the final netlist with bits 20 and 19 of the read data swapped at their port buffers,
# and as not equal.
eco-equiv-bad-input: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_BUILD)/bad_input
	@$(PYTHON) scripts/eco_bad_netlist.py $(ECO_FINAL_NETLIST) $(ECO_BUILD)/bad_input/$(TOP).v --swap 'hrdata[20]' 'hrdata[19]'
	@($(call eco_equiv,$(ECO_BUILD)/bad_input/$(TOP).v,$(ECO_BUILD)/bad_input/equiv)); status=$$?; \
		tail -1 $(ECO_BUILD)/bad_input/equiv.log; \
		if [ $$status = 0 ]; then echo "the proof passed swapped outputs"; exit 1; fi; \
		if [ $$status != 1 ]; then echo "the proof ended with $$status, not as not equal"; exit 1; fi
	@echo "refused as expected"

# THE FINAL NETLIST AGAINST THE PATCHED RTL
# Two proofs, each by the equivalence tool: the patched RTL against a synthesis of it that keeps the start top's
# structure (registers free), and that netlist against the final netlist, register by register. Equality of the
# second kind pairs every register with its namesake and leaves the machine as it is, so together they prove the
# final netlist equal to the patched RTL. In one proof, with the stages of the patched synthesis as hints, 922
# points stayed undecided after 1800 s (release 1.2's ECO, run 018).
#
# The record of choices comes from a repeat of the start top's synthesis, whose netlist must equal the start
# top's netlist byte for byte. The patched RTL is then built with the same operators where they are unchanged.
ECO_CHOICES := $(ECO_BUILD)/choices/choices.txt
ECO_LIKE_NETLIST := $(ECO_BUILD)/like/$(TOP).v
ECO_SYNTH_LIBERTY = $(call ss_liberty,$(TOP_SYNTH_VT)) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)

$(ECO_BUILD)/choices.sha: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_NETLIST) $(SYNTH_LIKE_SCRIPT) tools/tools.mk,\
		$(TOP_SYNTH_VT) $(TOP_SYNTH_DONT_USE))

$(ECO_CHOICES): $(ECO_BUILD)/choices.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth_like,$(TOP),$(TOP_RTL),$(TOP_SDC),$(ECO_SYNTH_LIBERTY),$(TOP_SYNTH_DONT_USE),$(@D),)
	@cmp -s $(@D)/$(TOP).v $(TOP_NETLIST) || { rm -f $@; echo "the repeated synthesis differs from the top's netlist"; exit 1; }
	@echo "the repeated synthesis equals the top's netlist; $$(wc -l < $@) operators recorded"

$(ECO_BUILD)/like.sha: $(ECO_STAMP) $(ECO_CHOICES) FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(ECO_CHOICES) $(SYNTH_LIKE_SCRIPT) tools/tools.mk,\
		$(TOP_SYNTH_VT) $(TOP_SYNTH_DONT_USE))

$(ECO_LIKE_NETLIST): $(ECO_BUILD)/like.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth_like,$(TOP),$(ECO_RTL),$(TOP_SDC),$(ECO_SYNTH_LIBERTY),$(TOP_SYNTH_DONT_USE),$(@D),$(abspath $(ECO_CHOICES)))
	@$(call synth_like_summary,$(@D))

ECO_EQUIV_RTL := $(ECO_BUILD)/equiv_rtl
# Both proofs were first decided at eight threads; the thread count is pinned so that they repeat.
eco-equiv-rtl eco-equiv-rtl-bad-input: EQUIV_THREADS := 8
eco_equiv_rtl_like = EQUIV_CLOCKS="clk hclk" EQUIV_REMOVE_PORTS=scan_out \
	$(call run_equiv,$(TOP),$(1),$(ECO_LIKE_NETLIST),$(ECO_BUILD)/like/stages,$(ECO_EQUIV_LIBERTY),$(2)) > $(2).log 2>&1
eco_equiv_rtl_final = EQUIV_CLOCKS="clk hclk" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_HINTS="$(TOP_BUILD)/synth/stages $(ECO_BUILD)/like/stages" \
	$(call run_equiv_netlists,$(TOP),$(ECO_LIKE_NETLIST),$(1),$(ECO_EQUIV_LIBERTY),$(2)) > $(2).log 2>&1

eco-equiv-rtl: $(ECO_FINAL_DEF) $(ECO_LIKE_NETLIST)
	@rm -rf $(ECO_EQUIV_RTL) && mkdir -p $(ECO_EQUIV_RTL)
	@status=0; \
	($(call eco_equiv_rtl_like,$(ECO_RTL),$(ECO_EQUIV_RTL)/like)) || status=1; \
	echo "patched RTL against the synthesis like the start top: $$(tail -1 $(ECO_EQUIV_RTL)/like.log)"; \
	($(call eco_equiv_rtl_final,$(ECO_FINAL_NETLIST),$(ECO_EQUIV_RTL)/final)) || status=1; \
	echo "that synthesis against the final netlist: $$(tail -1 $(ECO_EQUIV_RTL)/final.log)"; \
	exit $$status

# Each proof must refuse a bad input as not equal: the synthesis like the start top against the unpatched RTL,
# which holds as long as the patch changes what the top does, and the final netlist with bits 20 and 19 of the
# read data swapped at their port buffers.
eco-equiv-rtl-bad-input: $(ECO_FINAL_DEF) $(ECO_LIKE_NETLIST)
	@rm -rf $(ECO_BUILD)/bad_input/equiv_rtl && mkdir -p $(ECO_BUILD)/bad_input/equiv_rtl
	@$(PYTHON) scripts/eco_bad_netlist.py $(ECO_FINAL_NETLIST) $(ECO_BUILD)/bad_input/equiv_rtl/$(TOP).v --swap 'hrdata[20]' 'hrdata[19]'
	@failed=0; \
	($(call eco_equiv_rtl_like,$(TOP_RTL),$(ECO_BUILD)/bad_input/equiv_rtl/like)); status=$$?; \
	echo "against the unpatched RTL: $$(tail -1 $(ECO_BUILD)/bad_input/equiv_rtl/like.log)"; \
	if [ $$status != 1 ]; then echo "the proof against the unpatched RTL ended with $$status, not as not equal"; failed=1; fi; \
	($(call eco_equiv_rtl_final,$(ECO_BUILD)/bad_input/equiv_rtl/$(TOP).v,$(ECO_BUILD)/bad_input/equiv_rtl/final)); status=$$?; \
	echo "against the swapped netlist: $$(tail -1 $(ECO_BUILD)/bad_input/equiv_rtl/final.log)"; \
	if [ $$status != 1 ]; then echo "the proof against the swapped netlist ended with $$status, not as not equal"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "refused as expected"; fi; exit $$failed

# SCAN SHIFT
# All 48 chains of the ECO's final top, with the chain lengths of its own stitch log.
eco-scan-shift: SCAN_TOP_LOG = $(ECO_STITCH_LOG)
eco-scan-shift: $(ECO_FINAL_DEF) $(ECO_STITCH_LOG) $(TILE_FINAL_DEF) $(CELL_MODELS_STAMP)
	@$(call scan_shift_top,$(ECO_FINAL_NETLIST),$(SCAN_TOP_BUILD)/eco)

endif
