FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3
# A Python with the layout viewer's module, for pictures
PYTHON_EXE ?= python3

include tools/tools.mk
include tools/sim.mk

.PHONY: all FORCE
all: place-tile

FORCE:

# CONTENT STAMPS
# A stage's stamp holds the sha256 of its inputs and settings, and is rewritten only when they change.
# Make then reruns the stage on a change of content, never on a file that was only touched.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' '$(2)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# LIBRARIES
ss_liberty = $(foreach vt,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
# The platform ships two versions of the SIMPLE RVT fast library; the flow reads the older one, as at the other corners.
ff_liberty = $(filter-out %_250407.lib.gz,$(foreach vt,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
tt_liberty = $(foreach vt,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

# Cells without a scan twin stay out, as do latches and the scan flops, which come in by the swap.
TILE_SYNTH_VT := RVT LVT
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*
TILE_PNR_DONT_USE := $(TILE_SYNTH_DONT_USE) ICG*

# ==============================================================================
# PDM_TILE
# ==============================================================================
TILE := pdm_tile
TILE_BUILD := build/pdm_tile
TILE_RTL := rtl/pdm_pkg.sv $(sort $(wildcard rtl/pdm_tile*.sv)) rtl/pdm_trig.sv rtl/pdm_sine_table.sv \
	rtl/pdm_clock_gate.sv
TILE_SDC := constraints/pdm_tile_func.sdc
TILE_FLOW := flow/pdm_tile
TILE_CONFIG := $(TILE_FLOW)/config.mk
# Scripts of the stages through placement. The checks, the netlist writer and the later stages read the placed
# tile and change nothing in it.
TILE_FLOW_SCRIPTS := $(addprefix $(TILE_FLOW)/,pdn.tcl picture.tcl pins.tcl report_place.tcl scan_stitch.tcl \
	scan_swap.tcl spare_clusters.tcl tapcell.tcl write_def.tcl) flow/common/spares.tcl
# The outline is fixed from the RTL freeze on. The utilization that it gives is measured, 58% at the freeze.
TILE_DIE := 45.846 81.810
TILE_UTILIZATION := 0.58
TILE_THREADS := 4

TILE_NETLIST := $(TILE_BUILD)/synth/$(TILE).v
TILE_FLOORPLAN := $(TILE_BUILD)/floorplan/$(TILE).odb
TILE_PLACED := $(TILE_BUILD)/place/$(TILE).odb
TILE_PLACED_DEF := $(TILE_BUILD)/place/$(TILE).def
TILE_PLACED_VERILOG := $(TILE_BUILD)/place/$(TILE).v

TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_RC := $(PLATFORM_DIR)/setRC.tcl

TILE_ORFS_HOME := $(CURDIR)/$(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS_HOME)/results/asap7/$(TILE)/base
TILE_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_ORFS_HOME) FLOW_VARIANT=base \
	NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_PNR_DONT_USE)' $(PNR_ORFS_VARS)

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile eco-tile final-tile signoff-tile abstract-tile \
	equiv-tile equiv-place-tile check-place-tile check-place-bad-input check-floorplan-tile check-floorplan-bad-input \
	check-vt-tile check-vt-bad-input check-spares-tile check-spares-bad-input check-pins-tile check-pins-tile-bad-input \
	clean-tile

# SYNTHESIS
synth-tile: $(TILE_NETLIST)

$(TILE_BUILD)/synth.sha: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TILE_SYNTH_VT) $(TILE_SYNTH_DONT_USE))

$(TILE_NETLIST): $(TILE_BUILD)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth,$(TILE),$(TILE_RTL),$(TILE_SDC),$(call ss_liberty,$(TILE_SYNTH_VT)),$(TILE_SYNTH_DONT_USE),$(@D))
	@$(call synth_summary,$(@D))

# FLOORPLAN
# Size, pins, scan swap, taps and power grid.
floorplan-tile: $(TILE_FLOORPLAN)

$(TILE_BUILD)/floorplan.sha: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) $(TILE_FLOW_SCRIPTS) \
		scripts/floorplan_size.py scripts/layout_files.py tools/tools.mk,$(TILE_DIE) $(TILE_PNR_DONT_USE))

$(TILE_FLOORPLAN): $(TILE_BUILD)/floorplan.sha
	rm -rf $(TILE_ORFS_HOME) $(@D) && mkdir -p $(TILE_RESULTS) $(@D)
	$(PYTHON) scripts/floorplan_size.py --netlist $(TILE_NETLIST) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --die $(TILE_DIE) \
		--output $(TILE_ORFS_HOME)/floorplan_size.mk
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(TILE_ORFS_HOME)/floorplan_size.mk $(@D)/size.mk
	TILE_ODB=$(TILE_RESULTS)/2_floorplan.odb TILE_DEF=$(@D)/$(TILE).def \
		$(PNR_BATCH) $(TILE_FLOW)/write_def.tcl > $(@D)/def.log 2>&1
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# PLACEMENT
# Global placement, scan stitching, repair, detailed placement and the slow-corner report.
place-tile: $(TILE_PLACED)

$(TILE_BUILD)/place.sha: $(TILE_FLOORPLAN) FORCE
	$(call stamp,$(TILE_FLOORPLAN) $(TILE_SDC) $(TILE_CONFIG) $(TILE_FLOW_SCRIPTS) tools/tools.mk,$(TILE_PNR_DONT_USE))

$(TILE_PLACED): $(TILE_BUILD)/place.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_FLOORPLAN) $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_DEF=$(@D)/$(TILE).def \
		$(PNR_BATCH) $(TILE_FLOW)/write_def.tcl > $(@D)/def.log 2>&1
	TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(@D) TILE_RC=$(TILE_RC) \
		TILE_LIBERTY='$(call ss_liberty,RVT LVT SLVT)' $(PNR_BATCH) $(TILE_FLOW)/report_place.tcl > $(@D)/report.log 2>&1
	QT_QPA_PLATFORM=offscreen TILE_LEFS='$(TILE_LEFS)' TILE_DEF=$(@D)/$(TILE).def TILE_IMAGE=$(@D)/$(TILE).png \
		openroad -no_init -exit $(TILE_FLOW)/picture.tcl > $(@D)/picture.log 2>&1
	cp $(TILE_RESULTS)/3_place.odb $@
	@cat $(@D)/summary.txt

# STAGES AFTER PLACEMENT
# Both corners are loaded from here on, from route.mk, and the flow runs on a fixed set of cores.
TILE_ROUTE_CONFIG := $(TILE_FLOW)/route.mk
TILE_ROUTE_THREADS := 8
TILE_ROUTE_CPUS := 0-7
TILE_ROUTE_ORFS := taskset -c $(TILE_ROUTE_CPUS) $(TILE_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TILE_ROUTE_CONFIG) \
	NUM_CORES=$(TILE_ROUTE_THREADS)
TILE_RCX := $(PLATFORM_DIR)/rcx_patterns.rules
TILE_SHIFT_SDC := constraints/pdm_tile_shift.sdc

tile_liberty_slow = $(call ss_liberty,RVT LVT SLVT)
tile_liberty_fast = $(call ff_liberty,RVT LVT SLVT)
tile_liberty_typical = $(call tt_liberty,RVT LVT SLVT)

# Timing of a stage at one corner, in a session of its own: $(call tile_report,ODB,REPORTS,PARASITICS,SDC,CORNER,LABEL)
tile_report = TILE_ODB=$(1) TILE_REPORTS=$(2) TILE_PARASITICS=$(3) TILE_SDC=$(4) TILE_CORNER=$(5) TILE_LABEL=$(6) \
	TILE_RC=$(TILE_RC) TILE_RCX=$(TILE_RCX) TILE_LIBERTY='$(tile_liberty_$(5))' \
	$(PNR_BATCH) $(TILE_FLOW)/report_corner.tcl > $(2)/report_$(6).log 2>&1 || { tail -20 $(2)/report_$(6).log; exit 1; }
tile_reports = $(call tile_report,$(1),$(2),$(3),$(TILE_SDC),slow,func_slow) && \
	$(call tile_report,$(1),$(2),$(3),$(TILE_SDC),fast,func_fast) && \
	$(call tile_report,$(1),$(2),$(3),$(TILE_SHIFT_SDC),fast,shift_fast) && \
	for label in func_slow func_fast shift_fast; do echo "$$label"; sed 's/^/  /' $(2)/summary_$$label.txt; done

tile_picture = TILE_ODB=$(1) TILE_DEF=$(2) $(PNR_BATCH) $(TILE_FLOW)/write_def.tcl > $(dir $(2))def.log 2>&1 && \
	QT_QPA_PLATFORM=offscreen TILE_LEFS='$(TILE_LEFS)' TILE_DEF=$(2) TILE_IMAGE=$(3) \
	openroad -no_init -exit $(TILE_FLOW)/picture.tcl > $(dir $(3))picture.log 2>&1

TILE_CTS := $(TILE_BUILD)/cts/$(TILE).odb
TILE_GRT := $(TILE_BUILD)/grt/$(TILE).odb
TILE_ROUTED := $(TILE_BUILD)/route/$(TILE).odb
TILE_FINAL := $(TILE_BUILD)/final/$(TILE).odb
TILE_FINAL_DEF := $(TILE_BUILD)/final/$(TILE).def

# CLOCK TREE
# A tree of RVT buffers with bounded skew, the constraints read again on it, then setup and hold repair.
cts-tile: $(TILE_CTS)

$(TILE_BUILD)/cts.sha: $(TILE_PLACED) FORCE
	$(call stamp,$(TILE_PLACED) $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_CONFIG) $(TILE_ROUTE_CONFIG) \
		$(TILE_FLOW)/cts_wires.tcl $(TILE_FLOW)/cts_repair.tcl $(TILE_FLOW)/report_corner.tcl tools/tools.mk,$(TILE_PNR_DONT_USE) $(TILE_ROUTE_THREADS))

$(TILE_CTS): $(TILE_BUILD)/cts.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_PLACED) $(TILE_RESULTS)/3_place.odb
	$(TILE_ROUTE_ORFS) do-cts > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	@$(call tile_reports,$(TILE_RESULTS)/4_cts.odb,$(@D),estimated)
	cp $(TILE_RESULTS)/4_cts.sdc $(@D)/$(TILE).sdc
	cp $(TILE_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
# Routing with repair of slews, loads, setup and hold on the routes' parasitics. The flow stops on overflow.
grt-tile: $(TILE_GRT)

$(TILE_BUILD)/grt.sha: $(TILE_CTS) FORCE
	$(call stamp,$(TILE_CTS) $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_CONFIG) $(TILE_ROUTE_CONFIG) $(TILE_FLOW)/report_corner.tcl \
		tools/tools.mk,$(TILE_PNR_DONT_USE) $(TILE_ROUTE_THREADS))

$(TILE_GRT): $(TILE_BUILD)/grt.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_CTS) $(TILE_RESULTS)/4_cts.odb
	cp $(TILE_CTS:.odb=.sdc) $(TILE_RESULTS)/4_cts.sdc
	$(TILE_ROUTE_ORFS) do-grt > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(TILE_ORFS_HOME)/reports/asap7/$(TILE)/base/congestion*.rpt $(@D)/ 2>/dev/null || true
	@$(call tile_reports,$(TILE_RESULTS)/5_1_grt.odb,$(@D),routed)
	-@$(call tile_picture,$(TILE_RESULTS)/5_1_grt.odb,$(@D)/$(TILE).def,$(@D)/$(TILE).png)
	cp $(TILE_RESULTS)/5_1_grt.sdc $(@D)/$(TILE).sdc
	cp $(TILE_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
# Detailed routing of the global routes and filler cells in every gap of the rows.
route-tile: $(TILE_ROUTED)

$(TILE_BUILD)/route.sha: $(TILE_GRT) FORCE
	$(call stamp,$(TILE_GRT) $(TILE_CONFIG) $(TILE_ROUTE_CONFIG) tools/tools.mk,$(TILE_ROUTE_THREADS))

$(TILE_ROUTED): $(TILE_BUILD)/route.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_GRT) $(TILE_RESULTS)/5_1_grt.odb
	cp $(TILE_GRT:.odb=.sdc) $(TILE_RESULTS)/5_1_grt.sdc
	$(TILE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 \
		|| { tail -40 $(@D)/flow.log; exit 1; }
	cp $(TILE_ORFS_HOME)/reports/asap7/$(TILE)/base/5_route_drc.rpt* $(@D)/ 2>/dev/null || true
	cp $(TILE_RESULTS)/5_route.sdc $(@D)/$(TILE).sdc
	cp $(TILE_RESULTS)/5_route.odb $@

# HOLD ECO
# Hold repair on extracted parasitics of the routed tile at both corners, then routing of the changed nets and
# new filler. Estimates before routing read the fast corner's hold a few ps better than extraction does.
TILE_ECO := $(TILE_BUILD)/eco/$(TILE).odb
TILE_ECO_HOLD_MARGIN := 10
TILE_ECO_SETUP_MARGIN := 5
TILE_FILL_CELLS := $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

eco-tile: $(TILE_ECO)

$(TILE_BUILD)/eco.sha: $(TILE_ROUTED) FORCE
	$(call stamp,$(TILE_ROUTED) $(TILE_SDC) $(TILE_FLOW)/eco_hold.tcl tools/tools.mk,$(TILE_PNR_DONT_USE) \
		$(TILE_ECO_HOLD_MARGIN) $(TILE_ECO_SETUP_MARGIN) $(TILE_FILL_CELLS) $(TILE_ROUTE_THREADS))

$(TILE_ECO): $(TILE_BUILD)/eco.sha
	rm -rf $(@D) && mkdir -p $(@D)
	TILE_ODB=$(TILE_ROUTED) TILE_ECO_ODB=$@ TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(@D) TILE_RC=$(TILE_RC) TILE_RCX=$(TILE_RCX) \
		TILE_LIBERTY_SLOW='$(tile_liberty_slow)' TILE_LIBERTY_FAST='$(tile_liberty_fast)' \
		TILE_DONT_USE='$(TILE_PNR_DONT_USE)' TILE_SIGNAL_LAYERS=M2-M6 TILE_CLOCK_LAYERS=M4-M6 \
		TILE_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) TILE_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) \
		TILE_FILL_CELLS='$(TILE_FILL_CELLS)' TILE_THREADS=$(TILE_ROUTE_THREADS) \
		taskset -c $(TILE_ROUTE_CPUS) $(PNR_BATCH) $(TILE_FLOW)/eco_hold.tcl > $(@D)/eco.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/eco.log; exit 1; }
	@grep -A2 -E '^(before|after):' $(@D)/eco.log
	cp $(TILE_ROUTED:.odb=.sdc) $(@D)/$(TILE).sdc

# FINAL
# Final database, DEF, netlist and GDS, then timing on extracted parasitics at each corner. The GDS writer
# stamps the library and every structure with the time of writing, so the copy in final/ has those dates
# set to zero, and a rebuild of the same layout gives the same GDS byte for byte.
final-tile: $(TILE_FINAL_DEF)

$(TILE_BUILD)/final.sha: $(TILE_ECO) FORCE
	$(call stamp,$(TILE_ECO) $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_CONFIG) $(TILE_ROUTE_CONFIG) \
		$(TILE_FLOW)/report_corner.tcl scripts/gds_dates.py tools/tools.mk,$(TILE_ROUTE_THREADS))

$(TILE_FINAL_DEF): $(TILE_BUILD)/final.sha
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_ECO) $(TILE_RESULTS)/5_route.odb
	cp $(TILE_ECO:.odb=.sdc) $(TILE_RESULTS)/5_route.sdc
	$(TILE_ROUTE_ORFS) do-finish > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	$(TILE_ROUTE_ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -40 $(@D)/gds.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)
	$(PYTHON) scripts/gds_dates.py fix $(TILE_RESULTS)/6_final.gds $(@D)/$(TILE).gds
	cp $(TILE_RESULTS)/6_final.v $(@D)/$(TILE).v
	@$(call tile_reports,$(TILE_FINAL),$(@D),extracted)
	-QT_QPA_PLATFORM=offscreen TILE_LEFS='$(TILE_LEFS)' TILE_DEF=$(TILE_RESULTS)/6_final.def TILE_IMAGE=$(@D)/$(TILE).png \
		openroad -no_init -exit $(TILE_FLOW)/picture.tcl > $(@D)/picture.log 2>&1
	cp $(TILE_RESULTS)/6_final.def $@

$(TILE_BUILD)/final/$(TILE).gds: $(TILE_FINAL_DEF)

# VT MIX
# Shares of SLVT and RVT among the logic cells of the final tile.
TILE_VT_CHECK := $(PYTHON) scripts/vt_mix.py --max-slvt 25 --min-rvt 35

check-vt-tile: $(TILE_FINAL_DEF)
	$(TILE_VT_CHECK) --def $(TILE_FINAL_DEF)

# The check must refuse a tile whose RVT cells are all SLVT, and for that reason.
check-vt-bad-input: $(TILE_FINAL_DEF)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TILE_FINAL_DEF) > $(TILE_BUILD)/final/vt_bad_input.def
	@if $(TILE_VT_CHECK) --def $(TILE_BUILD)/final/vt_bad_input.def > $(TILE_BUILD)/final/vt_bad_input.log 2>&1; then \
		cat $(TILE_BUILD)/final/vt_bad_input.log; echo "the check passed a tile with no RVT cells"; exit 1; fi
	@grep -F "FAIL slvt" $(TILE_BUILD)/final/vt_bad_input.log && grep -F "FAIL rvt" $(TILE_BUILD)/final/vt_bad_input.log \
		|| { cat $(TILE_BUILD)/final/vt_bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# SPARE CELLS
# Clusters of spare cells on the final DEF by region and cell type, against the plan.
SPARE_CHECK := $(PYTHON) scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TILE_SPARE_PLAN := --clusters core=8 --reach 30
SPARES_BAD := $(TILE_BUILD)/spares_bad_input

check-spares-tile: $(TILE_FINAL_DEF)
	$(SPARE_CHECK) $(TILE_SPARE_PLAN) --def $(TILE_FINAL_DEF)

# The check must refuse the placed tile with one cluster missing, with one spare input off its tie and with
# one spare output on a net, each for its reason.
check-spares-bad-input: $(TILE_PLACED)
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@for fault in missing untied driving; do \
		$(PYTHON) tests/cases/break_spares.py --def $(TILE_PLACED_DEF) --cluster lane0_tone --fault $$fault \
			--output $(SPARES_BAD)/$$fault.def || exit 1; \
		if $(SPARE_CHECK) $(TILE_SPARE_PLAN) --def $(SPARES_BAD)/$$fault.def > $(SPARES_BAD)/$$fault.log 2>&1; then \
			cat $(SPARES_BAD)/$$fault.log; echo "the check passed a tile with a spare cluster $$fault"; exit 1; fi; \
	done
	@grep -Fx "FAIL plan/core: 7 whole clusters in the region, 8 planned" $(SPARES_BAD)/missing.log \
		&& grep -Fx "FAIL cluster/lane0_tone/inputs: inputs off the tie: ['spare_lane0_tone_nand20/A']" $(SPARES_BAD)/untied.log \
		&& grep -F "FAIL cluster/lane0_tone/outputs: outputs on a net: ['spare_lane0_tone_nand20/Y on" $(SPARES_BAD)/driving.log \
		|| { cat $(SPARES_BAD)/*.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# TILE PINS
# The final tile's pins and its LEF abstract give the tables that the integration notes publish.
TILE_PIN_CHECK := $(PYTHON) scripts/check_pin_tables.py --notes doc/integration.rst

check-pins-tile: $(TILE_FINAL_DEF) $(TILE_BUILD)/abstract/$(TILE).lef
	$(TILE_PIN_CHECK) --def $(TILE_FINAL_DEF)
	$(TILE_PIN_CHECK) --lef $(TILE_BUILD)/abstract/$(TILE).lef

# The check must refuse the tile's LEF with clk moved 1 um along the south edge, and for that reason.
check-pins-tile-bad-input: $(TILE_BUILD)/abstract/$(TILE).lef
	@mkdir -p $(TILE_BUILD)/pins_bad_input
	@awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0 } { print }' \
		$(TILE_BUILD)/abstract/$(TILE).lef > $(TILE_BUILD)/pins_bad_input/$(TILE).lef
	@if $(TILE_PIN_CHECK) --lef $(TILE_BUILD)/pins_bad_input/$(TILE).lef > $(TILE_BUILD)/pins_bad_input/check.log 2>&1; then \
		cat $(TILE_BUILD)/pins_bad_input/check.log; echo "the check passed a tile with clk moved"; exit 1; fi
	@grep -F "FAIL signal pins: 1 rows differ from doc/integration.rst, first: south  clk" $(TILE_BUILD)/pins_bad_input/check.log \
		|| { cat $(TILE_BUILD)/pins_bad_input/check.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# SIGN-OFF
# A run after a change that moves the main figures takes SIGNOFF_ARGS=--record, and runs/signoff.csv is committed.
SIGNOFF_ARGS ?=

signoff-tile: $(TILE_FINAL_DEF)
	signoff run signoff/$(TILE).toml -j 8 --out build/signoff/$(TILE) $(SIGNOFF_ARGS) > $(TILE_BUILD)/signoff.log 2>&1; \
		status=$$?; tail -40 $(TILE_BUILD)/signoff.log; exit $$status

# ABSTRACT
# LEF and Liberty of the routed tile for the top. Each corner is written in a session of its own,
# since with several corners loaded a view takes the slow clock-to-output.
ABSTRACT_CORNER ?= slow
TILE_ABSTRACT := $(TILE_BUILD)/abstract/$(TILE)_$(ABSTRACT_CORNER).lib

abstract-tile: $(TILE_ABSTRACT)

# The views are written from the functional SDC without its driving cells, which would count into every
# arc, and with scan_en and test_mode left free, so that the shift paths through the tile keep their arcs.
TILE_VIEW_SDC_DROP := ^set_driving_cell|^set_case_analysis .* \[get_ports (scan_en|test_mode)\]

$(TILE_BUILD)/abstract-$(ABSTRACT_CORNER).sha: $(TILE_FINAL_DEF) FORCE
	$(call stamp,$(TILE_FINAL) $(TILE_SDC) $(TILE_FLOW)/abstract.tcl tools/tools.mk,$(ABSTRACT_CORNER) $(TILE_VIEW_SDC_DROP))

$(TILE_ABSTRACT): $(TILE_BUILD)/abstract-$(ABSTRACT_CORNER).sha
	mkdir -p $(@D)
	grep -v -E '$(TILE_VIEW_SDC_DROP)' $(TILE_SDC) > $(@D)/$(TILE)_views.sdc
	TILE_ODB=$(TILE_FINAL) TILE_SDC=$(@D)/$(TILE)_views.sdc TILE_LEF=$(@D)/$(TILE).lef TILE_LIB=$@ \
		TILE_CORNER=$(ABSTRACT_CORNER) TILE_RC=$(TILE_RC) TILE_RCX=$(TILE_RCX) \
		TILE_LIBERTY='$(tile_liberty_$(ABSTRACT_CORNER))' \
		$(PNR_BATCH) $(TILE_FLOW)/abstract.tcl > $(@D)/$(ABSTRACT_CORNER).log 2>&1 \
		|| { tail -20 $(@D)/$(ABSTRACT_CORNER).log; exit 1; }

# SYNTHESIS VIEW FOR THE TOP
# The top is synthesized against the slow view of the tile without spares, which is release 2.0's tile,
# so that the top's logic stays that of 2.0 cell for cell. Layout and sign-off time the top against the
# views of the tile with its spares.
TILE_BUDGET_BUILD := build/pdm_tile_budget
TILE_BUDGET_LIB := $(TILE_BUDGET_BUILD)/abstract/$(TILE)_slow.lib

.PHONY: tile-budget-view
tile-budget-view:
	SPARE_CLUSTERS_TCL= $(MAKE) --no-print-directory abstract-tile ABSTRACT_CORNER=slow TILE_BUILD=$(TILE_BUDGET_BUILD) \
		TILE_BUDGET_RUN=1

ifneq ($(TILE_BUDGET_RUN),1)
$(TILE_BUDGET_LIB): tile-budget-view
endif

# EQUIVALENCE
# The synthesized netlist against the RTL.
equiv-tile: $(TILE_BUILD)/equiv/report.json

$(TILE_BUILD)/equiv.sha: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_RTL) $(TILE_NETLIST) $(EQUIV_SCRIPT) tools/tools.mk,)

$(TILE_BUILD)/equiv/report.json: $(TILE_BUILD)/equiv.sha
	$(call run_equiv,$(TILE),$(TILE_RTL),$(TILE_NETLIST),$(TILE_BUILD)/synth/stages,$(call ss_liberty,$(TILE_SYNTH_VT)),$(@D)) \
		> $(TILE_BUILD)/equiv.log 2>&1 || { rm -f $@; tail -20 $(TILE_BUILD)/equiv.log; exit 1; }
	@tail -3 $(TILE_BUILD)/equiv.log

# PLACED NETLIST
# The scan-stitched netlist of the placed tile, without taps and other physical cells.
$(TILE_PLACED_VERILOG): $(TILE_PLACED) $(TILE_FLOW)/write_netlist.tcl
	TILE_ODB=$(TILE_PLACED) TILE_VERILOG=$@ $(PNR_BATCH) $(TILE_FLOW)/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -20 $(@D)/netlist.log; exit 1; }

# The placed netlist against the RTL. The stitched scan outputs have no counterpart in the RTL, which ties
# them low, so they leave both sides.
equiv-place-tile: $(TILE_BUILD)/equiv-place/report.json

$(TILE_BUILD)/equiv-place.sha: $(TILE_PLACED_VERILOG) FORCE
	$(call stamp,$(TILE_RTL) $(TILE_PLACED_VERILOG) $(EQUIV_SCRIPT) tools/tools.mk,scan_out)

$(TILE_BUILD)/equiv-place/report.json: $(TILE_BUILD)/equiv-place.sha
	EQUIV_REMOVE_PORTS=scan_out $(call run_equiv,$(TILE),$(TILE_RTL),$(TILE_PLACED_VERILOG),$(TILE_BUILD)/synth/stages,$(call ss_liberty,RVT LVT SLVT),$(@D)) \
		> $(TILE_BUILD)/equiv-place.log 2>&1 || { rm -f $@; tail -20 $(TILE_BUILD)/equiv-place.log; exit 1; }
	@tail -3 $(TILE_BUILD)/equiv-place.log

# PLACED CHECK
# Constraints of each mode, SDC names, legal placement and supply pins of the placed tile.
TILE_MODES := func shift
tile_check_placed = mkdir -p $(2) && TILE_ODB=$(TILE_PLACED) TILE_SDC=$(1) TILE_REPORTS=$(2) \
	TILE_LIBERTY='$(call ss_liberty,RVT LVT SLVT)' $(PNR_BATCH) $(TILE_FLOW)/check_placed.tcl > $(2)/check.log 2>&1
tile_check_results = grep -E '^(PASS|FAIL|  - |check_placed)' $(1)/check.log || tail -20 $(1)/check.log

check-place-tile: $(TILE_PLACED)
	@status=0; for mode in $(TILE_MODES); do echo "mode $$mode"; \
		$(call tile_check_placed,constraints/$(TILE)_$$mode.sdc,$(TILE_BUILD)/check_place/$$mode) || status=1; \
		$(call tile_check_results,$(TILE_BUILD)/check_place/$$mode); done; exit $$status

# The check must refuse an SDC that names a port the tile lacks, and for that reason.
check-place-bad-input: $(TILE_PLACED)
	@if $(call tile_check_placed,tests/cases/tile_missing_port.sdc,$(TILE_BUILD)/check_place/bad_input); then \
		$(call tile_check_results,$(TILE_BUILD)/check_place/bad_input); echo "the check passed an SDC with a missing port"; exit 1; fi
	@grep -F "FAIL sdc_unmatched: 1 " $(TILE_BUILD)/check_place/bad_input/check.log \
		&& grep -F "port 'coef_gain' not found" $(TILE_BUILD)/check_place/bad_input/check.log \
		|| { $(call tile_check_results,$(TILE_BUILD)/check_place/bad_input); echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# FLOORPLAN CHECK
# CI's check of the placed tile against the floorplan and scan targets.
TILE_CHECK := $(PYTHON) scripts/check_floorplan.py --config $(TILE_CONFIG) \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --utilization $(TILE_UTILIZATION) --die $(TILE_DIE)

check-floorplan-tile: $(TILE_PLACED)
	$(TILE_CHECK) --def $(TILE_PLACED_DEF) --synth-area $(TILE_BUILD)/floorplan/size.mk \
		$(if $(TOP_DEF),--top-def $(TOP_DEF) --lef $(TILE_BUILD)/abstract/$(TILE).lef)

# The check must refuse a tile whose in_data[70] sits on the west edge, and one on a wider die, each for its reason.
check-floorplan-bad-input: $(TILE_PLACED)
	@mkdir -p $(TILE_BUILD)
	@if $(TILE_CHECK) --def tests/cases/tile_pin_on_wrong_edge.def > $(TILE_BUILD)/bad_input.log 2>&1; then \
		cat $(TILE_BUILD)/bad_input.log; echo "the check passed a tile with a pin on the wrong edge"; exit 1; fi
	@grep -F "FAIL pins/side: in_data[70] on the west edge" $(TILE_BUILD)/bad_input.log \
		|| { cat $(TILE_BUILD)/bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"
	@sed 's/^DIEAREA ( 0 0 ) ( 45846 81810 ) ;/DIEAREA ( 0 0 ) ( 46440 81810 ) ;/' $(TILE_PLACED_DEF) > $(TILE_BUILD)/bad_die.def
	@if $(TILE_CHECK) --def $(TILE_BUILD)/bad_die.def > $(TILE_BUILD)/bad_die.log 2>&1; then \
		cat $(TILE_BUILD)/bad_die.log; echo "the check passed a tile on a wider die"; exit 1; fi
	@grep -F "FAIL floorplan/die: die 46.440 x 81.810 um" $(TILE_BUILD)/bad_die.log \
		|| { cat $(TILE_BUILD)/bad_die.log; echo "the check failed for another reason"; exit 1; }
	@echo "wider die refused as expected"

clean-tile:
	rm -rf $(TILE_BUILD)

# TOP LEVEL
include flow/pdm_top/top.mk

# TOP UNDER CHECK
# The own checks, the views and make signoff read the top's own final layout and its sign-off run.
CHECKED_TOP_BUILD := $(TOP_BUILD)
CHECKED_TOP_CONFIG := $(TOP)
CHECKED_TOP_TARGET := final-top
CHECKED_TOP_DEF := $(CHECKED_TOP_BUILD)/final/$(TOP).def
CHECKED_TOP_ODB := $(CHECKED_TOP_BUILD)/final/$(TOP).odb
CHECKED_TOP_SIGNOFF := build/signoff/$(CHECKED_TOP_CONFIG)
include scripts/booth_equiv.mk

# ==============================================================================
# OWN CHECKS
# ==============================================================================
CHECKS_BUILD := build/own-checks

# GDS DATES
# The final GDS of both levels carry the fixed dates that their final stages write.
GDS_DATES := $(PYTHON) scripts/gds_dates.py check

.PHONY: check-gds-dates check-gds-dates-bad-input
check-gds-dates:
	$(GDS_DATES) $(TILE_BUILD)/final/$(TILE).gds $(CHECKED_TOP_BUILD)/final/$(TOP).gds

# The check must refuse the tile's GDS as the flow wrote it, with the time of writing in every header, and for
# that reason.
check-gds-dates-bad-input:
	@mkdir -p $(CHECKS_BUILD)
	@if $(GDS_DATES) $(TILE_RESULTS)/6_final.gds > $(CHECKS_BUILD)/gds_dates_bad_input.log 2>&1; then \
		cat $(CHECKS_BUILD)/gds_dates_bad_input.log; echo "the check passed a GDS with the time of writing"; exit 1; fi
	@grep -E '^FAIL .*/6_final.gds: 1 library and ([0-9]+) of \1 structure dates set' $(CHECKS_BUILD)/gds_dates_bad_input.log \
		|| { cat $(CHECKS_BUILD)/gds_dates_bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# LEAST FEED
# Sign-off's drop check on the final top with the least feed that the specification allows (Power grid),
# against the same 2% as with every group. The run has a folder of its own, since every run empties it.
LEAST_FEED_OUT := build/signoff/pdm_top_sparse_feed

.PHONY: drop-least-feed drop-least-feed-bad-input
drop-least-feed: $(CHECKED_TOP_DEF)
	signoff run signoff/pdm_top_sparse_feed.toml --only ir -j 4 --out $(LEAST_FEED_OUT)

# With every fourth group of each row of the full feed the drop must exceed 2%, and the run must fail on the
# drop.
drop-least-feed-bad-input: $(CHECKED_TOP_DEF)
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/thin_feed.py signoff/$(TOP).toml --keep 4 > $(CHECKS_BUILD)/thin_feed.toml
	@if signoff run $(CHECKS_BUILD)/thin_feed.toml --only ir -j 4 --out $(CHECKS_BUILD)/thin_feed \
		> $(CHECKS_BUILD)/thin_feed.log 2>&1; then \
		tail -5 $(CHECKS_BUILD)/thin_feed.log; echo "the drop check passed every fourth group"; exit 1; fi
	@grep -E '^FAIL +ir ' $(CHECKS_BUILD)/thin_feed.log \
		|| { tail -5 $(CHECKS_BUILD)/thin_feed.log; echo "the run failed for another reason"; exit 1; }
	@echo "refused as expected"

# PIN TABLES
# The final top's signal and supply pins as the integration notes publish them.
PIN_CHECK := $(PYTHON) scripts/check_pin_tables.py --notes doc/integration.rst

.PHONY: check-pins-top check-pins-top-bad-input
check-pins-top: $(CHECKED_TOP_DEF)
	$(PIN_CHECK) --def $(CHECKED_TOP_DEF)

# The check must refuse the final top with in_valid moved 10 um along the south edge, and for that reason.
check-pins-top-bad-input: $(CHECKED_TOP_DEF)
	@mkdir -p $(CHECKS_BUILD)
	@sed 's/^\(        + FIXED ( \)291420 42\( ) N ;\)$$/\1301420 42\2/' $(CHECKED_TOP_DEF) > $(CHECKS_BUILD)/pins_moved.def
	@if $(PIN_CHECK) --def $(CHECKS_BUILD)/pins_moved.def > $(CHECKS_BUILD)/pins_bad_input.log 2>&1; then \
		cat $(CHECKS_BUILD)/pins_bad_input.log; echo "the check passed a top with in_valid moved"; exit 1; fi
	@grep -F "FAIL signal pins: 1 rows differ from doc/integration.rst, first: south  in_valid" $(CHECKS_BUILD)/pins_bad_input.log \
		|| { cat $(CHECKS_BUILD)/pins_bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

.PHONY: four-state four-state-netlist four-state-final four-state-final-bad-input four-state-bad-input scan-shift-tile \
	scan-shift-bad-input

# CELL MODELS
# The kit models its RVT cells only, so the LVT and SLVT models are copies with the names changed.
CELL_MODELS_RVT := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS_STAMP := $(CHECKS_BUILD)/cells/stamp
cell_models = $(CELL_MODELS_RVT) $(wildcard $(CHECKS_BUILD)/cells/*.v)

$(CELL_MODELS_STAMP): $(CELL_MODELS_RVT)
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(CELL_MODELS_RVT); do for vt in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); done; done
	touch $@

# FOUR-STATE SIMULATION
# pdm_top from unknown, with both resets at their minimum lengths and random samples. No control
# output may be unknown once the resets have passed, and out_data only while out_valid is low.
FOUR_STATE_BUILD := $(CHECKS_BUILD)/four-state
FOUR_STATE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
FOUR_STATE_BENCH := model/fakeregfile_128x64.sv tests/four_state_tb.sv
four_state_result = grep -E '^(FAIL|four-state)' $(1) || tail -20 $(1)

# Runs the bench: $(call four_state,SOURCES,LIBRARIES,LOG)
four_state = mkdir -p $(dir $(3)); $(call run_sim,four_state_tb,$(1) $(FOUR_STATE_BENCH),$(2),,$(3)); \
	status=$$?; $(call four_state_result,$(3)); exit $$status

four-state:
	@$(call four_state,$(FOUR_STATE_RTL) tests/ICGx1_ASAP7_75t_R.sv,,$(FOUR_STATE_BUILD)/rtl.log)

# The top's synthesized netlist with the kit's cell models, and the tiles as RTL.
four-state-netlist: $(TOP_NETLIST) $(CELL_MODELS_STAMP)
	@$(call four_state,$(TILE_RTL) $(TOP_NETLIST),$(cell_models),$(FOUR_STATE_BUILD)/netlist.log)

# The final netlists of both levels, the routed tile's in all eight copies.
FOUR_STATE_FINAL = rtl/pdm_pkg.sv $(dir $(TILE_FINAL_DEF))$(TILE).v $(dir $(CHECKED_TOP_DEF))$(TOP).v

four-state-final: $(CHECKED_TOP_DEF) $(TILE_FINAL_DEF) $(CELL_MODELS_STAMP)
	@$(call four_state,$(FOUR_STATE_FINAL),$(cell_models),$(FOUR_STATE_BUILD)/final.log)

# The check must refuse the final top with one SRAM clocked behind a clock gate, and for that reason.
four-state-final-bad-input: $(CHECKED_TOP_DEF) $(TILE_FINAL_DEF) $(CELL_MODELS_STAMP)
	@mkdir -p $(FOUR_STATE_BUILD)/gated_sram
	@$(PYTHON) tests/cases/gate_sram_clock.py $(dir $(CHECKED_TOP_DEF))$(TOP).v $(FOUR_STATE_BUILD)/gated_sram/$(TOP).v
	@if ($(call four_state,$(filter-out %/$(TOP).v,$(FOUR_STATE_FINAL)) $(FOUR_STATE_BUILD)/gated_sram/$(TOP).v,$(cell_models),$(FOUR_STATE_BUILD)/gated_sram/sim.log)) \
		> $(FOUR_STATE_BUILD)/gated_sram.log; then cat $(FOUR_STATE_BUILD)/gated_sram.log; echo "the check passed a gated SRAM clock"; exit 1; fi
	@grep -m 1 -F 'FAIL out_valid unknown' $(FOUR_STATE_BUILD)/gated_sram.log \
		|| { cat $(FOUR_STATE_BUILD)/gated_sram.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

# A copy of the RTL with one reset taken out: $(call four_state_refusal,CASE,EXPECTED)
four_state_refusal = rm -rf $(FOUR_STATE_BUILD)/$(1) && mkdir -p $(FOUR_STATE_BUILD)/$(1) && cp -r rtl $(FOUR_STATE_BUILD)/$(1)/ && \
	patch -s -p1 -d $(FOUR_STATE_BUILD)/$(1) < tests/cases/four_state_$(1).patch || exit 1; \
	if ($(call four_state,$(patsubst rtl/%,$(FOUR_STATE_BUILD)/$(1)/rtl/%,$(FOUR_STATE_RTL)) tests/ICGx1_ASAP7_75t_R.sv,,$(FOUR_STATE_BUILD)/$(1)/sim.log)) \
		> $(FOUR_STATE_BUILD)/$(1).log; then cat $(FOUR_STATE_BUILD)/$(1).log; echo "the check passed the case $(1)"; exit 1; fi; \
	grep -m 1 -F '$(2)' $(FOUR_STATE_BUILD)/$(1).log \
		|| { cat $(FOUR_STATE_BUILD)/$(1).log; echo "the check failed the case $(1) for another reason"; exit 1; }

# The check must refuse an RTL whose compute reset leaves the configured flag or the tiles' valid
# pipeline unknown, and for that reason.
four-state-bad-input:
	@$(call four_state_refusal,configured_reset,FAIL out_valid unknown)
	@$(call four_state_refusal,valid_reset,FAIL out_valid during reset)
	@echo "refused as expected"

# SCAN SHIFT
# Every chain of the placed tile shifts a pattern at 200 MHz in test mode. The bench expects it at
# scan_out after the length that the stitcher reported, with the polarity of the chain as traced
# through the netlist.
SCAN_BUILD := $(CHECKS_BUILD)/scan-shift
SCAN_NETLIST := $(SCAN_BUILD)/$(TILE).v

$(SCAN_NETLIST): $(TILE_PLACED) $(TILE_FLOW)/write_netlist.tcl
	mkdir -p $(@D)
	TILE_ODB=$(TILE_PLACED) TILE_VERILOG=$@ $(PNR_BATCH) $(TILE_FLOW)/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -20 $(@D)/netlist.log; exit 1; }

# Trace and shift of one netlist: $(call scan_shift,NETLIST,OUTDIR)
scan_shift = mkdir -p $(2); $(PYTHON) scripts/scan_chains.py --netlist $(1) $(foreach lef,$(TILE_LEFS),--lef $(lef)) \
	--config $(TILE_CONFIG) --stitch-log $(dir $(TILE_PLACED))flow.log --plusargs $(2)/chains.args > $(2)/trace.log 2>&1; \
	trace=$$?; cat $(2)/trace.log; \
	$(call run_sim_gates,scan_shift_tb,rtl/pdm_pkg.sv $(1) tests/scan_shift_tb.sv,$(cell_models),$(2)/chains.args,$(2)/sim.log); \
	shift=$$?; grep -E '^(FAIL|chain|scan-shift)' $(2)/sim.log || tail -20 $(2)/sim.log; [ $$trace = 0 ] && [ $$shift = 0 ]

scan-shift-tile: $(SCAN_NETLIST) $(CELL_MODELS_STAMP)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD)/tile)

# The check must refuse the netlist with the scan inputs of two neighbouring flops swapped, which
# closes one flop on itself, and for that reason.
scan-shift-bad-input: $(SCAN_NETLIST) $(CELL_MODELS_STAMP)
	@mkdir -p $(SCAN_BUILD)/bad_input
	@$(PYTHON) tests/cases/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_BUILD)/bad_input/$(TILE).v
	@if ($(call scan_shift,$(SCAN_BUILD)/bad_input/$(TILE).v,$(SCAN_BUILD)/bad_input)) > $(SCAN_BUILD)/bad_input.log; then \
		cat $(SCAN_BUILD)/bad_input.log; echo "the check passed a netlist with two scan inputs swapped"; exit 1; fi
	@grep -F "FAIL scan flops on no chain: 1 " $(SCAN_BUILD)/bad_input.log \
		&& grep -E "^scan-shift: .*, 1 failed$$" $(SCAN_BUILD)/bad_input.log \
		|| { cat $(SCAN_BUILD)/bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

include scripts/scan_top.mk
include scripts/flat_timing.mk
include scripts/views.mk
include scripts/clock_report.mk
include scripts/signoff_inputs.mk
include scripts/formal.mk
include scripts/residual_sweep.mk
include scripts/coef_width.mk
include eco/eco.mk
include scripts/equiv_final.mk

# ==============================================================================
# CI
# ==============================================================================
CI_DIR := build/ci
CI_JOBS := 4
CI_COMMANDS := signoff make $(PYTHON) verilator openroad $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# The function checks take longest, so the tile's and the top's run in lanes of their own beside the flow,
# each lane on at most four threads. The bench's own sweeps share one lane.
CI_FUNCTION_STEPS := tile-function top-function
CI_SWEEP_STEPS := residual-sweep coef-width
CI_FLOW_STEPS := tile-place tile-placed-check tile-placed-bad-input floorplan-check floorplan-bad-input \
	spares-bad-input equiv-place-tile tile-early tile-views top-synth top-early

.PHONY: ci ci-tools $(addprefix ci-,$(CI_FUNCTION_STEPS) $(CI_SWEEP_STEPS) $(CI_FLOW_STEPS))

ci:
	bash scripts/ci_steps.sh $(CI_DIR) $(CI_FUNCTION_STEPS) '$(CI_SWEEP_STEPS)' '$(CI_FLOW_STEPS)'

ci-tools:
	@missing=0; for command in $(CI_COMMANDS); do \
		if path=$$(command -v $$command); then echo "found $$command: $$path"; \
		else echo "ci: the command $$command is missing"; missing=1; fi; done; exit $$missing

# SIGN-OFF RUNS
# The command's own exit status is the verdict: PASS, PARTIAL and OPEN exit 0, FAIL and ERROR do not.
ci_signoff = signoff run $(1) $(2) -j $(CI_JOBS) --out $(CI_DIR)/$(3) > $(CI_DIR)/$(3).out 2>&1; \
	status=$$?; tail -25 $(CI_DIR)/$(3).out; exit $$status
CI_FUNCTION := --only lock,design,bench,mutants,coverage

ci-tile-function:
	$(call ci_signoff,signoff/$(TILE).toml,$(CI_FUNCTION),tile-function)

ci-top-function:
	$(call ci_signoff,signoff/$(TOP).toml,$(CI_FUNCTION),top-function)

ci-residual-sweep: residual-sweep residual-sweep-bad-input
ci-coef-width: coef-width coef-width-bad-input

ci-tile-early: $(TILE_PLACED)
	$(call ci_signoff,signoff/$(TILE).toml,--early $(TILE_PLACED_DEF),tile-early)

ci-top-early: ci-tile-views synth-top
	$(call ci_signoff,signoff/$(TOP).toml,--early $(TOP_NETLIST),top-early)

# FLOW STEPS
ci-tile-place: place-tile
ci-tile-placed-check: check-place-tile
ci-tile-placed-bad-input: check-place-bad-input
ci-floorplan-check: check-floorplan-tile
ci-floorplan-bad-input: check-floorplan-bad-input
ci-spares-bad-input: check-spares-bad-input
ci-equiv-place-tile: equiv-place-tile
ci-top-synth: synth-top

# The top's sign-off reads the tile's views at every corner.
ci-tile-views:
	for corner in slow typical fast; do $(MAKE) --no-print-directory abstract-tile ABSTRACT_CORNER=$$corner || exit 1; done

# ==============================================================================
# SIGN-OFF OF THE MACRO
# ==============================================================================
# Both levels from the checkout to GDS, the sign-off command on each, and every own check. A miss fails
# the target unless signoff/pending lists it. SIGNOFF_ARGS goes to the command, --record by default.
.PHONY: signoff
signoff:
	bash scripts/make_signoff.sh
