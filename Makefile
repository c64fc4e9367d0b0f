FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3

include tools/tools.mk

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
ff_liberty = $(foreach vt,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))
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
# The checks and the netlist writer read the placed tile and change nothing in it.
TILE_FLOW_SCRIPTS := $(filter-out $(TILE_FLOW)/check_placed.tcl $(TILE_FLOW)/write_netlist.tcl,$(wildcard $(TILE_FLOW)/*.tcl))
TILE_UTILIZATION := 0.58
TILE_HEIGHT := 90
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

.PHONY: synth-tile floorplan-tile place-tile abstract-tile equiv-tile equiv-place-tile check-place-tile \
	check-place-bad-input check-floorplan-tile check-floorplan-bad-input clean-tile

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
		scripts/floorplan_size.py scripts/layout_files.py tools/tools.mk,$(TILE_UTILIZATION) $(TILE_HEIGHT) $(TILE_PNR_DONT_USE))

$(TILE_FLOORPLAN): $(TILE_BUILD)/floorplan.sha
	rm -rf $(TILE_ORFS_HOME) $(@D) && mkdir -p $(TILE_RESULTS) $(@D)
	$(PYTHON) scripts/floorplan_size.py --netlist $(TILE_NETLIST) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --utilization $(TILE_UTILIZATION) \
		--height $(TILE_HEIGHT) --output $(TILE_ORFS_HOME)/floorplan_size.mk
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

# ABSTRACT
# LEF and Liberty of the placed tile for the top's trial. Each corner is written in a session of its own,
# since with several corners loaded a view takes the slow clock-to-output.
ABSTRACT_CORNER ?= slow
abstract_liberty_slow = $(call ss_liberty,RVT LVT SLVT)
abstract_liberty_fast = $(call ff_liberty,RVT LVT SLVT)
abstract_liberty_typical = $(call tt_liberty,RVT LVT SLVT)
TILE_ABSTRACT := $(TILE_BUILD)/abstract/$(TILE)_$(ABSTRACT_CORNER).lib

abstract-tile: $(TILE_ABSTRACT)

$(TILE_BUILD)/abstract-$(ABSTRACT_CORNER).sha: $(TILE_PLACED) FORCE
	$(call stamp,$(TILE_PLACED) $(TILE_SDC) $(TILE_FLOW)/abstract.tcl tools/tools.mk,$(ABSTRACT_CORNER))

$(TILE_ABSTRACT): $(TILE_BUILD)/abstract-$(ABSTRACT_CORNER).sha
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TILE_SDC) > $(@D)/$(TILE)_views.sdc
	TILE_ODB=$(TILE_PLACED) TILE_SDC=$(@D)/$(TILE)_views.sdc TILE_LEF=$(@D)/$(TILE).lef TILE_LIB=$@ \
		TILE_CORNER=$(ABSTRACT_CORNER) TILE_RC=$(TILE_RC) TILE_LIBERTY='$(abstract_liberty_$(ABSTRACT_CORNER))' \
		$(PNR_BATCH) $(TILE_FLOW)/abstract.tcl > $(@D)/$(ABSTRACT_CORNER).log 2>&1 \
		|| { tail -20 $(@D)/$(ABSTRACT_CORNER).log; exit 1; }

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
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --utilization $(TILE_UTILIZATION)

check-floorplan-tile: $(TILE_PLACED)
	$(TILE_CHECK) --def $(TILE_PLACED_DEF) --synth-area $(TILE_BUILD)/floorplan/size.mk \
		$(if $(TOP_DEF),--top-def $(TOP_DEF) --lef $(TILE_BUILD)/abstract/$(TILE).lef)

# The check must refuse a tile whose in_data[70] sits on the west edge, and for that reason.
check-floorplan-bad-input:
	@mkdir -p $(TILE_BUILD)
	@if $(TILE_CHECK) --def tests/cases/tile_pin_on_wrong_edge.def > $(TILE_BUILD)/bad_input.log 2>&1; then \
		cat $(TILE_BUILD)/bad_input.log; echo "the check passed a tile with a pin on the wrong edge"; exit 1; fi
	@grep -F "FAIL pins/side: in_data[70] on the west edge" $(TILE_BUILD)/bad_input.log \
		|| { cat $(TILE_BUILD)/bad_input.log; echo "the check failed for another reason"; exit 1; }
	@echo "refused as expected"

clean-tile:
	rm -rf $(TILE_BUILD)

# TOP LEVEL
include flow/pdm_top/top.mk

# ==============================================================================
# CI
# ==============================================================================
CI_DIR := build/ci
CI_JOBS := 4
CI_COMMANDS := signoff make $(PYTHON) verilator openroad $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# The function checks take longest, so they run in a lane of their own beside the flow, each lane on at
# most four threads.
CI_FUNCTION_STEPS := tile-function top-function
CI_FLOW_STEPS := tile-place tile-placed-check tile-placed-bad-input floorplan-check floorplan-bad-input \
	equiv-place-tile tile-early tile-views top-synth top-early

.PHONY: ci ci-tools $(addprefix ci-,$(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS))

ci:
	bash scripts/ci_steps.sh $(CI_DIR) '$(CI_FUNCTION_STEPS)' '$(CI_FLOW_STEPS)'

ci-tools:
	@missing=0; for command in $(CI_COMMANDS); do \
		if path=$$(command -v $$command); then echo "found $$command: $$path"; \
		else echo "ci: the command $$command is missing"; missing=1; fi; done; exit $$missing

# SIGN-OFF RUNS
# The command's own exit status is the verdict: PASS, PARTIAL and OPEN exit 0, FAIL and ERROR do not.
ci_signoff = signoff run $(1) $(2) -j $(CI_JOBS) --out $(CI_DIR)/$(3) > $(CI_DIR)/$(3).out 2>&1; \
	status=$$?; tail -25 $(CI_DIR)/$(3).out; exit $$status
CI_FUNCTION := --only lock,design,bench,mutants

ci-tile-function:
	$(call ci_signoff,signoff/$(TILE).toml,$(CI_FUNCTION),tile-function)

ci-top-function:
	$(call ci_signoff,signoff/$(TOP).toml,$(CI_FUNCTION),top-function)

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
ci-equiv-place-tile: equiv-place-tile
ci-top-synth: synth-top

# The top's sign-off reads the tile's views at every corner.
ci-tile-views:
	for corner in slow typical fast; do $(MAKE) --no-print-directory abstract-tile ABSTRACT_CORNER=$$corner || exit 1; done
