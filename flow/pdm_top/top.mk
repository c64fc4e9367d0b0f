# ==============================================================================
# PDM_TOP
# ==============================================================================
TOP := pdm_top
TOP_BUILD := build/pdm_top
TOP_FLOW := flow/pdm_top
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_SDC := constraints/pdm_top_func.sdc
TOP_SHIFT_SDC := constraints/pdm_top_shift.sdc
TOP_RTL := rtl/pdm_pkg.sv $(filter-out rtl/pdm_pkg.sv $(wildcard rtl/pdm_tile*.sv),$(sort $(wildcard rtl/*.sv)))
# The outline is fixed from the RTL freeze on. The utilization that it gives is measured: 52% at the freeze,
# 50.1% with the shared products of release 2.0 (run 022), and 50.4% in release 2.1 (run 025), whose
# placed tile that the floorplan check reads holds the tile's spare cells.
TOP_DIE := 571.968 96.660
TOP_UTILIZATION := 0.504
TOP_THREADS := 4

# The tile's views from its own flow. A trial may name others on the command line.
TOP_TILE_LEF ?= $(TILE_BUILD)/abstract/$(TILE).lef
TOP_TILE_LIB ?= $(TILE_BUILD)/abstract/$(TILE)_slow.lib
TOP_SYNTH_TILE_LIB ?= $(TILE_BUDGET_LIB)
TOP_TILE_NETLIST ?= $(TILE_NETLIST)
TOP_TILE_DEF ?= $(TILE_PLACED_DEF)

$(TILE_BUILD)/abstract/$(TILE).lef: $(TILE_BUILD)/abstract/$(TILE)_slow.lib
$(TILE_PLACED_DEF): $(TILE_PLACED)

TOP_SYNTH_VT := RVT LVT
TOP_SYNTH_DONT_USE := $(TILE_SYNTH_DONT_USE)
TOP_PNR_DONT_USE := $(TOP_SYNTH_DONT_USE) ICG*
# SLVT share below the cap of 25%, with a margin for the cells that the clock tree and hold repair add
TOP_SLVT_LIMIT := 0.23
TOP_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TOP_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/$(TOP).odb
TOP_FLOORPLAN_DEF := $(TOP_BUILD)/floorplan/$(TOP).def
TOP_PLACED := $(TOP_BUILD)/place/$(TOP).odb
TOP_PLACED_DEF := $(TOP_BUILD)/place/$(TOP).def

TOP_ORFS_HOME := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/$(TOP)/base
TOP_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS_HOME) FLOW_VARIANT=base \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_PNR_DONT_USE)' \
	TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) $(PNR_ORFS_VARS)

# Scripts of the stages through placement. Those of the later stages leave the placed top as it is.
TOP_ROUTE_SCRIPTS := $(addprefix $(TOP_FLOW)/,cts_prepare.tcl cts_repair.tcl report_corner.tcl eco.tcl clock_trunk.tcl \
	clock_balance.tcl sram_pins.tcl)
TOP_PLACE_SCRIPTS := $(filter-out $(TOP_ROUTE_SCRIPTS) $(TOP_FLOW)/picture.tcl,$(wildcard $(TOP_FLOW)/*.tcl))

.PHONY: synth-top floorplan-top place-top check-floorplan-top check-floorplan-top-bad-input clean-top

# SYNTHESIS
# The tiles and the SRAMs are cells of their own views.
synth-top: $(TOP_NETLIST)

$(TOP_BUILD)/synth.sha: $(TOP_SYNTH_TILE_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_TILE_LIB) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH_VT) $(TOP_SYNTH_DONT_USE))

$(TOP_NETLIST): $(TOP_BUILD)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth,$(TOP),$(TOP_RTL),$(TOP_SDC),$(call ss_liberty,$(TOP_SYNTH_VT)) $(TOP_SRAM_LIB) $(TOP_SYNTH_TILE_LIB),$(TOP_SYNTH_DONT_USE),$(@D))
	@$(call synth_summary,$(@D))

# FLOORPLAN
# Outline, tiles, SRAMs, ports, taps and power grid.
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_BUILD)/floorplan.sha: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/outline.py $(TILE_FLOW)/scan_swap.tcl \
		$(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_NETLIST) scripts/layout_files.py tools/tools.mk,$(TOP_DIE) $(TOP_PNR_DONT_USE))

$(TOP_FLOORPLAN): $(TOP_BUILD)/floorplan.sha
	rm -rf $(TOP_ORFS_HOME) $(@D) && mkdir -p $(TOP_RESULTS) $(@D)
	$(PYTHON) $(TOP_FLOW)/outline.py --netlist $(TOP_NETLIST) --tile-netlist $(TOP_TILE_NETLIST) \
		$(foreach lef,$(TOP_CELL_LEFS) $(TOP_TILE_LEF) $(TOP_SRAM_LEF),--lef $(lef)) --die $(TOP_DIE) \
		--config $(TOP_CONFIG) --output $(TOP_ORFS_HOME)/outline.mk
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(TOP_ORFS_HOME)/outline.mk $(@D)/outline.mk
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_DEF=$(TOP_FLOORPLAN_DEF) $(PNR_BATCH) $(TOP_FLOW)/write_def.tcl > $(@D)/def.log 2>&1
	-$(call top_picture,$(TOP_FLOORPLAN_DEF),$(@D)/$(TOP).png)
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	@cat $(@D)/outline.mk

$(TOP_FLOORPLAN_DEF): $(TOP_FLOORPLAN)

# PLACEMENT
# Global placement, repair of slews and loads, detailed placement, then repair of setup and hold, which
# the flow leaves to later stages by default. The slow-corner report and a global route follow.
place-top: $(TOP_PLACED)

$(TOP_BUILD)/place.sha: $(TOP_FLOORPLAN) FORCE
	$(call stamp,$(TOP_FLOORPLAN) $(TOP_SDC) $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) flow/common/vt_recover.tcl flow/common/spares.tcl \
		tools/tools.mk,$(TOP_PNR_DONT_USE) $(TOP_SLVT_LIMIT))

$(TOP_PLACED): $(TOP_BUILD)/place.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_FLOORPLAN) $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place do-3_6_place_repair_timing > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_ODB_OUT=$(TOP_RESULTS)/3_7_repair_setup.odb TOP_SDC=$(TOP_SDC) \
		TOP_RC=$(PLATFORM_DIR)/setRC.tcl TOP_DONT_USE='$(TOP_PNR_DONT_USE)' \
		TOP_LIBERTY='$(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)' \
		$(PNR_BATCH) $(TOP_FLOW)/repair_setup.tcl > $(@D)/repair_setup.log 2>&1 || { tail -20 $(@D)/repair_setup.log; exit 1; }
	VT_ODB=$(TOP_RESULTS)/3_7_repair_setup.odb VT_ODB_OUT=$(TOP_RESULTS)/3_place.odb VT_SDC=$(TOP_SDC) \
		VT_RC=$(PLATFORM_DIR)/setRC.tcl VT_SLVT_LIMIT=$(TOP_SLVT_LIMIT) \
		VT_LIBERTY='$(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)' \
		$(PNR_BATCH) flow/common/vt_recover.tcl > $(@D)/vt_recover.log 2>&1 || { tail -20 $(@D)/vt_recover.log; exit 1; }
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_PLACED_DEF) $(PNR_BATCH) $(TOP_FLOW)/write_def.tcl > $(@D)/def.log 2>&1
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(@D) TOP_RC=$(PLATFORM_DIR)/setRC.tcl \
		TOP_LIBERTY='$(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)' \
		$(PNR_BATCH) $(TOP_FLOW)/report_place.tcl > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	-$(call top_picture,$(TOP_PLACED_DEF),$(@D)/$(TOP).png)
	cp $(TOP_RESULTS)/3_place.odb $@
	@cat $(@D)/summary.txt

$(TOP_PLACED_DEF): $(TOP_PLACED)

# Netlist of the placed top, with its scan chains stitched, for the scan shift check
TOP_PLACED_NETLIST := $(TOP_BUILD)/place/$(TOP).v

$(TOP_PLACED_NETLIST): $(TOP_PLACED) $(TILE_FLOW)/write_netlist.tcl
	TILE_ODB=$(TOP_PLACED) TILE_VERILOG=$@ $(PNR_BATCH) $(TILE_FLOW)/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -20 $(@D)/netlist.log; exit 1; }

# STAGES AFTER PLACEMENT
# Both corners are loaded from here on, from route.mk, with the tile's fast view beside its slow one.
TOP_ROUTE_CONFIG := $(TOP_FLOW)/route.mk
TOP_ROUTE_THREADS := 5
# The tree builder's tree, or the planned trunk (route.mk)
TOP_CLOCK_STRUCTURE ?= builder
TOP_TILE_FAST_LIB ?= $(TILE_BUILD)/abstract/$(TILE)_fast.lib
TOP_TILE_GDS ?= $(TILE_BUILD)/final/$(TILE).gds
TOP_ROUTE_ORFS := $(TOP_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_ROUTE_CONFIG) NUM_CORES=$(TOP_ROUTE_THREADS) \
	TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS))
TOP_RCX := $(PLATFORM_DIR)/rcx_patterns.rules

top_liberty_slow = $(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
top_liberty_fast = $(call ff_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)

# Timing of a stage at one corner and mode, in a session of its own:
# $(call top_report,ODB,REPORTS,PARASITICS,MODE,CORNER)
top_report = TOP_ODB=$(1) TOP_REPORTS=$(2) TOP_PARASITICS=$(3) TOP_SDC=$(TOP_$(4)_SDC) TOP_LABEL=$(4)_$(5) \
	TOP_RC=$(PLATFORM_DIR)/setRC.tcl TOP_RCX=$(TOP_RCX) TOP_LIBERTY='$(top_liberty_$(5))' \
	$(PNR_BATCH) $(TOP_FLOW)/report_corner.tcl > $(2)/report_$(4)_$(5).log 2>&1 || { tail -20 $(2)/report_$(4)_$(5).log; exit 1; }
top_reports = $(call top_report,$(1),$(2),$(3),func,slow) && $(call top_report,$(1),$(2),$(3),func,fast) && \
	$(call top_report,$(1),$(2),$(3),shift,fast) && \
	for label in func_slow func_fast shift_fast; do echo "$$label"; sed 's/^/  /' $(2)/summary_$$label.txt; done
TOP_func_SDC := $(TOP_SDC)
TOP_shift_SDC := $(TOP_SHIFT_SDC)

# Recovery of SLVT by slack after a stage, with the stage's own SDC, which holds the propagated clocks:
# $(call top_vt_recover,ODB,SDC,REPORTS). It judges by placement estimates, which cost slack on routes
# (run 007), so the limit keeps only a point under the cap of 25%.
TOP_ROUTE_SLVT_LIMIT := 0.24
top_vt_recover = VT_ODB=$(1) VT_ODB_OUT=$(1) VT_SDC=$(2) VT_RC=$(PLATFORM_DIR)/setRC.tcl VT_SLVT_LIMIT=$(TOP_ROUTE_SLVT_LIMIT) \
	VT_LIBERTY='$(top_liberty_slow)' $(PNR_BATCH) flow/common/vt_recover.tcl > $(3)/vt_recover.log 2>&1 \
	|| { tail -20 $(3)/vt_recover.log; exit 1; }

TOP_CTS := $(TOP_BUILD)/cts/$(TOP).odb
TOP_GRT := $(TOP_BUILD)/grt/$(TOP).odb
TOP_ROUTED := $(TOP_BUILD)/route/$(TOP).odb
TOP_ROUTE_STAMPED := $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
	tools/tools.mk tools/top_aim.tcl

.PHONY: cts-top grt-top route-top

# CLOCK TREE
# The SRAMs join the register tree once it stands, then the constraints are read again and setup and hold
# are repaired.
cts-top: $(TOP_CTS)

$(TOP_BUILD)/cts.sha: $(TOP_PLACED) FORCE
	$(call stamp,$(TOP_PLACED) $(TOP_ROUTE_STAMPED) $(TOP_FLOW)/cts_prepare.tcl $(TOP_FLOW)/cts_repair.tcl \
		$(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/report_corner.tcl flow/common/vt_recover.tcl,\
		$(TOP_PNR_DONT_USE) $(TOP_ROUTE_THREADS) $(TOP_ROUTE_SLVT_LIMIT) $(TOP_CLOCK_STRUCTURE))

$(TOP_CTS): $(TOP_BUILD)/cts.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	$(TOP_ROUTE_ORFS) do-cts > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	$(call top_vt_recover,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.sdc,$(@D))
	@$(call top_reports,$(TOP_RESULTS)/4_cts.odb,$(@D),estimated)
	cp $(TOP_RESULTS)/4_cts.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
# Routing with repair of slews, loads, setup and hold on the routes' parasitics. The flow stops on overflow.
grt-top: $(TOP_GRT)

$(TOP_BUILD)/grt.sha: $(TOP_CTS) FORCE
	$(call stamp,$(TOP_CTS) $(TOP_ROUTE_STAMPED) $(TOP_FLOW)/report_corner.tcl flow/common/vt_recover.tcl,$(TOP_PNR_DONT_USE) \
		$(TOP_ROUTE_THREADS) $(TOP_ROUTE_SLVT_LIMIT))

$(TOP_GRT): $(TOP_BUILD)/grt.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_CTS) $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_CTS:.odb=.sdc) $(TOP_RESULTS)/4_cts.sdc
	$(TOP_ROUTE_ORFS) do-grt > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	$(call top_vt_recover,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/5_1_grt.sdc,$(@D))
	cp $(TOP_ORFS_HOME)/reports/asap7/$(TOP)/base/congestion*.rpt $(@D)/ 2>/dev/null || true
	@$(call top_reports,$(TOP_RESULTS)/5_1_grt.odb,$(@D),routed)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
# Detailed routing of the global routes and filler cells in every gap of the rows, then timing on the
# extracted wires.
TOP_DETAIL_THREADS := 8
TOP_DETAIL_CPUS := 0-7
route-top: $(TOP_ROUTED)

$(TOP_BUILD)/route.sha: $(TOP_GRT) FORCE
	$(call stamp,$(TOP_GRT) $(TOP_ROUTE_STAMPED) $(TOP_FLOW)/report_corner.tcl $(TOP_FLOW)/sram_pins.tcl,$(TOP_DETAIL_THREADS))

$(TOP_ROUTED): $(TOP_BUILD)/route.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_GRT) $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_GRT:.odb=.sdc) $(TOP_RESULTS)/5_1_grt.sdc
	taskset -c $(TOP_DETAIL_CPUS) $(TOP_ROUTE_ORFS) NUM_CORES=$(TOP_DETAIL_THREADS) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(TOP_ORFS_HOME)/reports/asap7/$(TOP)/base/5_route_drc.rpt* $(@D)/ 2>/dev/null || true
	@$(call top_reports,$(TOP_RESULTS)/5_route.odb,$(@D),extracted)
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# ECO
# Setup and hold repair on the extracted wires of the routed top at both corners, hold on the scan paths,
# then routing of the changed nets and new filler.
TOP_ECO := $(TOP_BUILD)/eco/$(TOP).odb
TOP_ECO_HOLD_MARGIN := 10
# With the spare clusters the routed top read -8.9 ps at SS, its 200 worst ends about 35 ps below release
# 2.0's, so the repair works to a margin of 40 ps.
TOP_ECO_SETUP_MARGIN := 40
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# Tile clock pins that arrive this many ps after the earliest get their own clock buffer in SLVT; empty leaves the tree
# as it is (runs 014 and 015)
TOP_TILE_CLOCK_SPREAD ?= 12

.PHONY: eco-top final-top signoff-top check-vt-top check-vt-top-bad-input check-spares-top
eco-top: $(TOP_ECO)

$(TOP_BUILD)/eco.sha: $(TOP_ROUTED) FORCE
	$(call stamp,$(TOP_ROUTED) $(TOP_ROUTE_STAMPED) $(TOP_FLOW)/eco.tcl,$(TOP_PNR_DONT_USE) \
		$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_FILL_CELLS) $(TOP_DETAIL_THREADS) $(TOP_TILE_CLOCK_SPREAD))

$(TOP_ECO): $(TOP_BUILD)/eco.sha
	rm -rf $(@D) && mkdir -p $(@D)
	TOP_ODB=$(TOP_ROUTED) TOP_ECO_ODB=$@ TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(@D) TOP_RC=$(PLATFORM_DIR)/setRC.tcl \
		TOP_RCX=$(TOP_RCX) TOP_LIBERTY_SLOW='$(top_liberty_slow)' TOP_LIBERTY_FAST='$(top_liberty_fast)' \
		TOP_DONT_USE='$(TOP_PNR_DONT_USE)' TOP_SIGNAL_LAYERS=M2-M7 TOP_CLOCK_LAYERS=M4-M7 \
		TOP_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		TOP_FILL_CELLS='$(TOP_FILL_CELLS)' TOP_THREADS=$(TOP_DETAIL_THREADS) \
		TOP_TILE_CLOCK_SPREAD='$(TOP_TILE_CLOCK_SPREAD)' \
		taskset -c $(TOP_DETAIL_CPUS) $(PNR_BATCH) $(TOP_FLOW)/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/eco.log; exit 1; }
	@grep -A2 -E '^(before|after)' $(@D)/eco.log
	cp $(TOP_ROUTED:.odb=.sdc) $(@D)/$(TOP).sdc

# FINAL
# Final database, DEF, netlist and GDS with the tiles' layout merged, then timing on extracted parasitics.
TOP_FINAL := $(TOP_BUILD)/final/$(TOP).odb
TOP_FINAL_DEF := $(TOP_BUILD)/final/$(TOP).def
final-top: $(TOP_FINAL_DEF)

$(TOP_BUILD)/final.sha: $(TOP_ECO) $(TOP_TILE_GDS) FORCE
	$(call stamp,$(TOP_ECO) $(TOP_ROUTE_STAMPED) $(TOP_TILE_GDS) $(TOP_FLOW)/report_corner.tcl,$(TOP_ROUTE_THREADS))

$(TOP_FINAL_DEF): $(TOP_BUILD)/final.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_ECO) $(TOP_RESULTS)/5_route.odb
	cp $(TOP_ECO:.odb=.sdc) $(TOP_RESULTS)/5_route.sdc
	$(TOP_ROUTE_ORFS) do-finish > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	$(TOP_ROUTE_ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -40 $(@D)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)
	$(PYTHON) scripts/gds_dates.py fix $(TOP_RESULTS)/6_final.gds $(@D)/$(TOP).gds
	cp $(TOP_RESULTS)/6_final.v $(@D)/$(TOP).v
	@$(call top_reports,$(TOP_FINAL),$(@D),extracted)
	-$(call top_picture,$(TOP_RESULTS)/6_final.def,$(@D)/$(TOP).png)
	cp $(TOP_RESULTS)/6_final.def $@

# VT MIX
# Shares of SLVT and RVT among the logic cells of the final top under check (RELEASE), with the tiles and SRAMs left out.
TOP_VT_CHECK := $(PYTHON) scripts/vt_mix.py --max-slvt 25 --min-rvt 35 --macro $(TILE) --macro fakeregfile_128x64

check-vt-top: $(CHECKED_TOP_DEF)
	$(TOP_VT_CHECK) --def $(CHECKED_TOP_DEF)

# The check must refuse a top whose RVT cells are all SLVT, and for that reason.
check-vt-top-bad-input: $(CHECKED_TOP_DEF)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECKED_TOP_DEF) > $(CHECKED_TOP_BUILD)/final/vt_bad_input.def
	@if $(TOP_VT_CHECK) --def $(CHECKED_TOP_BUILD)/final/vt_bad_input.def > $(CHECKED_TOP_BUILD)/final/vt_bad_input.log 2>&1; then \
		cat $(CHECKED_TOP_BUILD)/final/vt_bad_input.log; echo "the check passed a top with no RVT cells"; exit 1; fi
	@grep -F "FAIL slvt" $(CHECKED_TOP_BUILD)/final/vt_bad_input.log && grep -F "FAIL rvt" $(CHECKED_TOP_BUILD)/final/vt_bad_input.log \
		|| { cat $(CHECKED_TOP_BUILD)/final/vt_bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# SPARE CELLS
# The top's clusters on its final DEF by region and cell type, against the plan. The tile's and SRAM's LEFs give
# the regions and keep-outs. The flow places clusters for a reach of 40 um at global placement, and
# legalization and repair move flops by up to 1 um after it, so the final DEF is held to 41 um.
TOP_SPARE_PLAN := --clusters west=3 --clusters south=7 --clusters centre=13 --clusters north=3 --reach 41 --keepout-reach 70

check-spares-top: $(CHECKED_TOP_DEF)
	$(SPARE_CHECK) $(TOP_SPARE_PLAN) --lef $(TOP_TILE_LEF) --lef $(TOP_SRAM_LEF) --def $(CHECKED_TOP_DEF)

# SIGN-OFF
signoff-top: $(TOP_FINAL_DEF)
	signoff run signoff/$(TOP).toml -j 4 --out build/signoff/$(TOP) $(SIGNOFF_ARGS) > $(TOP_BUILD)/signoff.log 2>&1; \
		status=$$?; tail -40 $(TOP_BUILD)/signoff.log; exit $$status

# Pictures come from OpenROAD, which reads the DEF beside the LEFs.
TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
top_picture = QT_QPA_PLATFORM=offscreen TOP_LEFS='$(TOP_PICTURE_LEFS)' TOP_DEF=$(1) TOP_IMAGE=$(2) \
	openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(dir $(2))picture.log 2>&1

# FLOORPLAN CHECK
# Utilization of both levels, channels, pin sides and orientations; TOP_CHECK_DEF may name a later DEF.
TOP_CHECK_DEF ?= $(TOP_FLOORPLAN_DEF)
# Floorplan figures of release 2.0 (run 022): the tiles counted as solid macros, and the top's own cells
# over the area that the tiles and SRAMs leave. The shared products of 2.0 left less logic on the fixed
# outline than at the RTL freeze (78.6% and 45.7%, run 008), so the figures were taken again. Release 2.1
# keeps them, since its top has 2.0's netlist and its own spares come after the floorplan.
TOP_SOLID_UTILIZATION := 0.760
TOP_FREE_UTILIZATION := 0.390
TOP_CHECK := $(PYTHON) scripts/report_utilization_top.py --tile-def $(TOP_TILE_DEF) \
	$(foreach lef,$(TOP_CELL_LEFS) $(TOP_TILE_LEF) $(TOP_SRAM_LEF),--lef $(lef)) \
	--die $(TOP_DIE) --utilization $(TOP_UTILIZATION) --tile-utilization $(TILE_UTILIZATION) \
	--solid-utilization $(TOP_SOLID_UTILIZATION) --free-utilization $(TOP_FREE_UTILIZATION)

check-floorplan-top: $(TOP_CHECK_DEF) $(TOP_TILE_DEF)
	$(TOP_CHECK) --def $(TOP_CHECK_DEF)

# The check must refuse a floorplan in which T5 is not mirrored, a die taller than the fixed one, and a top with
# about a tenth more cells of its own, which the blended figure alone lets through.
check-floorplan-top-bad-input: $(TOP_FLOORPLAN_DEF) $(TOP_TILE_DEF)
	mkdir -p $(TOP_BUILD)/bad_input
	sed 's/^\( *- u_tile5 pdm_tile + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' $(TOP_FLOORPLAN_DEF) > $(TOP_BUILD)/bad_input/$(TOP).def
	@if $(TOP_CHECK) --def $(TOP_BUILD)/bad_input/$(TOP).def > $(TOP_BUILD)/bad_input/check.log 2>&1; then \
		cat $(TOP_BUILD)/bad_input/check.log; echo "the check passed a floorplan with T5 in R0"; exit 1; \
	else grep "FAIL T5" $(TOP_BUILD)/bad_input/check.log && echo "refused as expected"; fi
	sed 's/^DIEAREA ( 0 0 ) ( 571968 96660 ) ;/DIEAREA ( 0 0 ) ( 571968 97200 ) ;/' $(TOP_FLOORPLAN_DEF) > $(TOP_BUILD)/bad_input/die.def
	@if $(TOP_CHECK) --def $(TOP_BUILD)/bad_input/die.def > $(TOP_BUILD)/bad_input/die.log 2>&1; then \
		cat $(TOP_BUILD)/bad_input/die.log; echo "the check passed a taller die"; exit 1; \
	else grep "FAIL the die is 571.968 x 97.200 um" $(TOP_BUILD)/bad_input/die.log && echo "refused as expected"; fi
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		{ print } inside && /^ *- / && !/ (pdm_tile|fakeregfile_128x64|TAPCELL_ASAP7_75t_[RL]+) / && NR % 10 == 0 { sub(/- [^ ]+/, "&_copy"); print }' \
		$(TOP_FLOORPLAN_DEF) > $(TOP_BUILD)/bad_input/grown.def
	@if $(TOP_CHECK) --def $(TOP_BUILD)/bad_input/grown.def > $(TOP_BUILD)/bad_input/grown.log 2>&1; then \
		cat $(TOP_BUILD)/bad_input/grown.log; echo "the check passed a top with a tenth more cells of its own"; exit 1; \
	else grep "FAIL the top's own cells fill" $(TOP_BUILD)/bad_input/grown.log && echo "refused as expected"; fi

clean-top:
	rm -rf $(TOP_BUILD)

# README PICTURE
# A small picture of the final top for the README, committed as doc/images/pdm_top.png.
.PHONY: picture-top
picture-top: $(CHECKED_TOP_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TOP_LEFS='$(TOP_PICTURE_LEFS)' TOP_DEF=$(CHECKED_TOP_DEF) TOP_IMAGE=doc/images/pdm_top.png \
		TOP_RESOLUTION=0.5 openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/readme_picture.log 2>&1


# Both levels with their spare clusters framed, for the integration notes
.PHONY: picture-spares
picture-spares: $(CHECKED_TOP_DEF) $(TILE_FINAL_DEF)
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(TILE_BUILD)/final/$(TILE).gds --def $(TILE_FINAL_DEF) \
		$(foreach lef,$(TOP_CELL_LEFS),--lef $(lef)) --width 900 --output doc/images/pdm_tile_spares.png
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(CHECKED_TOP_BUILD)/final/$(TOP).gds --def $(CHECKED_TOP_DEF) \
		$(foreach lef,$(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF),--lef $(lef)) --block $(TILE) \
		--block-def $(TILE_FINAL_DEF) --hide 70 --hide 75 --hide 80 --hide 85 --hide 90 --width 3000 \
		--output doc/images/pdm_top_spares.png

# DROP MAP
# Pictures of the static drop of both rails from the last sign-off run, 0 to 3% from blue to red:
# $(call drop_maps,STEM). A run record keeps its own copies under runs/images.
drop_maps = for net in VDD VSS; do $(PYTHON) scripts/drop_map.py --voltage $(CHECKED_TOP_SIGNOFF)/ir/$$net.voltage.csv \
	$$(test $$net = VSS && echo --ground) --die $(TOP_DIE) --output $(1)_$$net.png || exit 1; done

.PHONY: drop-map-top
drop-map-top:
	mkdir -p $(TOP_BUILD)/ir
	$(call drop_maps,$(TOP_BUILD)/ir/drop)
