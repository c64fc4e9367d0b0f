# ==============================================================================
# HAND-OFF VIEWS
# ==============================================================================
# Views of both levels for the integration of the macro. They read the results of the last full pass
# (final-tile, final-top and the tile's abstract at each corner, as ci-tile-views writes them) and
# rebuild none of these. A stamp of their contents reruns a view when a source changes.
VIEWS_BUILD ?= build/views
VIEWS_THREADS := 4
VIEWS_CPUS := 12-14
VIEWS_CORNERS := SS TT FF
VIEWS_PNR = VIEWS_THREADS=$(VIEWS_THREADS) taskset -c $(VIEWS_CPUS) $(PNR_BATCH)
VIEWS_SRAM := fakeregfile_128x64

VIEWS_TOP := $(VIEWS_BUILD)/$(TOP)
VIEWS_TILE := $(VIEWS_BUILD)/$(TILE)
VIEWS_TOP_FINAL := $(dir $(CHECKED_TOP_DEF))
VIEWS_TILE_FINAL := $(dir $(TILE_FINAL_DEF))
VIEWS_TILE_ABSTRACT := $(TILE_BUILD)/abstract

# Corner names of the tile's abstract and the cells' libraries at each corner
views_abstract_SS := slow
views_abstract_TT := typical
views_abstract_FF := fast
views_cells_SS = $(call ss_liberty,RVT LVT SLVT)
views_cells_TT = $(call tt_liberty,RVT LVT SLVT)
views_cells_FF = $(call ff_liberty,RVT LVT SLVT)

VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/$(TOP),.gds .gds.black_boxes.txt .lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/$(TOP)_$(corner).lib $(VIEWS_TOP)/$(TOP)_$(corner).spef)
VIEWS_TILE_FILES := $(addprefix $(VIEWS_TILE)/$(TILE),.lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE)/$(TILE)_$(corner).lib $(VIEWS_TILE)/$(TILE)_$(corner).spef)

VIEWS_TILE_SOURCES := $(TILE_FINAL_DEF) $(VIEWS_TILE_FINAL)$(TILE).v $(VIEWS_TILE_ABSTRACT)/$(TILE).lef \
	$(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_TILE_ABSTRACT)/$(TILE)_$(views_abstract_$(corner)),.lib .spef)) \
	$(TILE_SDC) $(TILE_SHIFT_SDC)
VIEWS_TOP_SOURCES := $(CHECKED_TOP_ODB) $(CHECKED_TOP_DEF) $(VIEWS_TOP_FINAL)$(TOP).gds $(VIEWS_TOP_FINAL)$(TOP).v \
	$(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SRAM_LIB)

# Parasitics of the top's views: sign-off's SPEF of each corner (signoff), or the router's own extraction of
# the final layout (flow). Sign-off's is the default because the integration is timed against it.
VIEWS_PARASITICS ?= signoff
VIEWS_SIGNOFF_SPEF_DIR := $(CHECKED_TOP_SIGNOFF)/parasitics
VIEWS_SIGNOFF_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF_SPEF_DIR)/$(corner).spef)
VIEWS_UNANNOTATED_LIMIT := 10
ifeq ($(filter signoff flow,$(VIEWS_PARASITICS)),)
$(error VIEWS_PARASITICS is '$(VIEWS_PARASITICS)', signoff or flow expected)
endif
ifeq ($(VIEWS_PARASITICS),signoff)
VIEWS_TOP_SOURCES += $(VIEWS_SIGNOFF_SPEFS)
endif

.PHONY: views views-top views-tile check-views check-views-bad-input vt-report

views: views-top views-tile $(VIEWS_BUILD)/README.txt

views-top: $(VIEWS_TOP_FILES)

views-tile: $(VIEWS_TILE_FILES)

# A missing source stops the views: $(call views_require,FILES,TARGETS)
views_require = @for file in $(1); do test -s $$file || { echo "views: $$file is missing; make $(2) first"; exit 1; }; done

$(VIEWS_BUILD)/tile.sha: FORCE
	$(call views_require,$(VIEWS_TILE_SOURCES),final-tile ci-tile-views)
	$(call stamp,$(VIEWS_TILE_SOURCES),$(VIEWS_CORNERS))

# Sign-off's SPEF is never replaced by the extraction when it is missing or older than the final layout.
$(VIEWS_BUILD)/top.sha: FORCE
	$(call views_require,$(CHECKED_TOP_DEF),$(CHECKED_TOP_TARGET))
ifeq ($(VIEWS_PARASITICS),signoff)
	@for file in $(VIEWS_SIGNOFF_SPEFS); do \
		test -s $$file || { echo "views: sign-off's SPEF $$file is missing; run the top's sign-off into $(CHECKED_TOP_SIGNOFF) first," \
			"or write the views on the router's extraction with VIEWS_PARASITICS=flow"; exit 1; }; \
		test $$file -nt $(CHECKED_TOP_DEF) || { echo "views: sign-off's SPEF $$file is older than $(CHECKED_TOP_DEF)," \
			"so it was extracted from an earlier layout; run the top's sign-off again"; exit 1; }; done
endif
	$(call views_require,$(VIEWS_TOP_SOURCES),$(CHECKED_TOP_TARGET))
	$(call stamp,$(VIEWS_TOP_SOURCES) scripts/write_views.tcl scripts/write_views.py tools/tools.mk,\
		$(VIEWS_CORNERS) $(VIEWS_SRAM) $(VIEWS_PARASITICS) $(VIEWS_UNANNOTATED_LIMIT))

# PDM_TILE
# Copies of the tile's abstract, netlist and constraints, under the corner names of the hand-off
$(VIEWS_TILE)/$(TILE).lef: $(VIEWS_BUILD)/tile.sha
	mkdir -p $(@D) && cp $(VIEWS_TILE_ABSTRACT)/$(TILE).lef $@

$(VIEWS_TILE)/$(TILE).v: $(VIEWS_BUILD)/tile.sha
	mkdir -p $(@D) && cp $(VIEWS_TILE_FINAL)$(TILE).v $@

$(VIEWS_TILE)/$(TILE)_%.sdc: $(VIEWS_BUILD)/tile.sha
	mkdir -p $(@D) && cp constraints/$(TILE)_$*.sdc $@

$(VIEWS_TILE)/$(TILE)_%.lib: $(VIEWS_BUILD)/tile.sha
	mkdir -p $(@D) && cp $(VIEWS_TILE_ABSTRACT)/$(TILE)_$(views_abstract_$*).lib $@

$(VIEWS_TILE)/$(TILE)_%.spef: $(VIEWS_BUILD)/tile.sha
	mkdir -p $(@D) && cp $(VIEWS_TILE_ABSTRACT)/$(TILE)_$(views_abstract_$*).spef $@

# PDM_TOP LAYOUT
# The final GDS already holds the tiles' layout. The SRAMs have none, and the merge leaves their cell
# empty, so their placements are listed beside it.
$(VIEWS_TOP)/$(TOP).gds: $(VIEWS_BUILD)/top.sha
	mkdir -p $(@D) && cp $(VIEWS_TOP_FINAL)$(TOP).gds $@

$(VIEWS_TOP)/$(TOP).gds.black_boxes.txt: $(VIEWS_TOP)/$(TOP).gds
	$(PYTHON) scripts/write_views.py black-boxes --gds $< --top $(TOP) --expect $(VIEWS_SRAM) --output $@

$(VIEWS_TOP)/$(TOP).v: $(VIEWS_BUILD)/top.sha
	mkdir -p $(@D) && cp $(VIEWS_TOP_FINAL)$(TOP).v $@

$(VIEWS_TOP)/$(TOP)_%.sdc: $(VIEWS_BUILD)/top.sha
	mkdir -p $(@D) && cp constraints/$(TOP)_$*.sdc $@

# PDM_TOP TIMING
# The functional SDC without its driving cells, which would count into every arc. One session for each
# corner, since with several corners loaded a model takes the slow clock-to-output. Each session reads the
# SPEF of its corner, a copy of sign-off's, or extracts its own with VIEWS_PARASITICS=flow. The SRAMs have a
# typical view only, so every figure through them is an estimate, as the line added to each library says.
VIEWS_TOP_SDC := $(VIEWS_TOP)/$(TOP)_views.sdc
VIEWS_ESTIMATE := /* Estimate: paths through the SRAMs ($(VIEWS_SRAM)) rest on their typical view at every corner. */

$(VIEWS_TOP_SDC): $(VIEWS_BUILD)/top.sha
	mkdir -p $(@D) && grep -v '^set_driving_cell' $(TOP_SDC) > $@

views_write = VIEWS_LIBERTY='$(views_cells_$*) $(TOP_SRAM_LIB) $(VIEWS_TILE)/$(TILE)_$*.lib' VIEWS_ODB=$(CHECKED_TOP_ODB) \
		VIEWS_SDC=$(VIEWS_TOP_SDC) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_RC=$(PLATFORM_DIR)/setRC.tcl \
		VIEWS_RCX=$(TOP_RCX) VIEWS_SPEF=$(VIEWS_TOP)/$(TOP)_$*.spef VIEWS_UNANNOTATED_LIMIT=$(VIEWS_UNANNOTATED_LIMIT) \
		VIEWS_ANNOTATION=$(VIEWS_TOP)/$*_unannotated.txt VIEWS_LEF=$(if $(filter SS,$*),$(VIEWS_TOP)/$(TOP).abstract.lef) \
		VIEWS_LIB=$(VIEWS_TOP)/$(TOP)_$*.lib.new VIEWS_LIBRARY=$(TOP)_$* \
		$(VIEWS_PNR) scripts/write_views.tcl > $(VIEWS_TOP)/$*.log 2>&1 || { tail -20 $(VIEWS_TOP)/$*.log; exit 1; }; \
	{ head -1 $(VIEWS_TOP)/$(TOP)_$*.lib.new && echo '$(VIEWS_ESTIMATE)' && tail -n +2 $(VIEWS_TOP)/$(TOP)_$*.lib.new; } \
		> $(VIEWS_TOP)/$(TOP)_$*.lib && rm $(VIEWS_TOP)/$(TOP)_$*.lib.new

ifeq ($(VIEWS_PARASITICS),signoff)
$(VIEWS_TOP)/$(TOP)_%.spef: $(VIEWS_BUILD)/top.sha
	mkdir -p $(@D) && cp $(VIEWS_SIGNOFF_SPEF_DIR)/$*.spef $@

$(VIEWS_TOP)/$(TOP)_%.lib: $(VIEWS_TOP)/$(TOP)_%.spef $(VIEWS_BUILD)/top.sha $(VIEWS_TILE)/$(TILE)_%.lib $(VIEWS_TOP_SDC)
	$(views_write)
else
$(VIEWS_TOP)/$(TOP)_%.lib $(VIEWS_TOP)/$(TOP)_%.spef: $(VIEWS_BUILD)/top.sha $(VIEWS_TILE)/$(TILE)_%.lib $(VIEWS_TOP_SDC)
	$(views_write)
endif

# The abstract blocks M1 to M9 over the die. M9 holds only the supply pins, and its blockage is taken
# off so that the parent's grid can land on them.
$(VIEWS_TOP)/$(TOP).lef: $(VIEWS_TOP)/$(TOP)_SS.lib
	$(PYTHON) scripts/write_views.py free-layer --input $(VIEWS_TOP)/$(TOP).abstract.lef --layer M9 --output $@

# README
views_parasitics_signoff := Parasitics: $(TOP)_SS.spef, _TT.spef and _FF.spef are copies of sign-off's SPEF of each corner, \
	from $(VIEWS_SIGNOFF_SPEF_DIR), and $(TOP)_SS.lib, _TT.lib and _FF.lib were timed on them.
views_same_spef := The three files are the same, since sign-off extracts one RC corner.
views_parasitics_flow := Parasitics: $(TOP)_SS.spef, _TT.spef and _FF.spef are the router's own extraction of \
	$(CHECKED_TOP_ODB), and $(TOP)_SS.lib, _TT.lib and _FF.lib were timed on them. They are not sign-off's parasitics.
views_parasitics_tile := Inside the models of $(TOP), every tile is timed by the model of $(TILE) at the same corner. \
	$(TILE)_SS.lib, _TT.lib and _FF.lib and $(TILE)_SS.spef, _TT.spef and _FF.spef come from the tile's \
	abstract and rest on the router's extraction of $(TILE_FINAL), not on sign-off's.
$(VIEWS_BUILD)/README.txt: $(VIEWS_TOP_FILES) $(VIEWS_TILE_FILES)
	{ echo "Hand-off views of $(TOP) and $(TILE), written by make views"; echo; \
		echo "Sources: $(VIEWS_TOP_FINAL), $(VIEWS_TILE_FINAL) and $(VIEWS_TILE_ABSTRACT)"; \
		echo "Corners: SS, TT and FF of the ASAP7 cell libraries, functional mode"; echo; \
		echo "$(VIEWS_SRAM) has a typical Liberty view and no layout. Every timing figure through it, in"; \
		echo "$(TOP)_SS.lib, $(TOP)_TT.lib and $(TOP)_FF.lib, is an estimate. The GDS places it as an empty"; \
		echo "cell, listed in $(TOP).gds.black_boxes.txt."; \
		echo "The clock-to-output arcs of the models carry no derate, and their setup and hold carry the"; \
		echo "functional SDC's. Time them with its global derates (cell and net delays, late 1.05, early 0.95)."; \
		echo "The libraries of $(TILE) keep the library names of its abstract (pdm_tile_slow, _typical, _fast)."; echo; \
		{ echo "$(views_parasitics_$(VIEWS_PARASITICS))"; \
			cmp -s $(VIEWS_TOP)/$(TOP)_SS.spef $(VIEWS_TOP)/$(TOP)_TT.spef && cmp -s $(VIEWS_TOP)/$(TOP)_SS.spef \
				$(VIEWS_TOP)/$(TOP)_FF.spef && echo "$(views_same_spef)"; } | tr '\n' ' ' | fold -s -w 104 | sed 's/ *$$//'; echo; \
		echo "$(views_parasitics_tile)" | fold -s -w 104 | sed 's/ *$$//'; echo; \
		cd $(VIEWS_BUILD) && sha256sum $(patsubst $(VIEWS_BUILD)/%,%,$^); } > $@

# ==============================================================================
# VIEW CHECK
# ==============================================================================
# The LEF of each level against its DEF, and the Liberty model of the top, timed alone in a wrapper,
# against the flat macro at its ports at SS and FF. Both are timed with scripts/check_views.sdc, which
# puts every port at its clock edge, and the functional SDC's derates.
#
# The margin is 15 ps, about half the setup uncertainty of clk (28 ps), so that a model error stays well
# inside what the parent keeps for the clock. The flat side uses the same netlists and parasitics as the
# views (sign-off's SPEF of the top, or the extraction with VIEWS_PARASITICS=flow, and the SPEF of the tile's
# abstract in every copy), so what remains is the error of the model's tables.
VIEWS_CHECK := $(VIEWS_BUILD)/check
VIEWS_CHECK_CORNERS := SS FF
VIEWS_MARGIN := 15
VIEWS_CHECK_PY := $(PYTHON) scripts/check_views.py

VIEWS_LEF_CHECK_top = --macro $(TOP) --supply-layer M9 --obstruct M1 M2 M3 M4 M5 M6 M7 M8 --free-supply-layer
VIEWS_LEF_CHECK_tile = --macro $(TILE) --supply-layer M6 --obstruct M1 M2 M3 M4 M5 M6

# The flat macro: by default the final netlists with the SPEF of the views and of the tile's abstract.
# VIEWS_FLAT_FROM=signoff times it on the layouts and parasitics of the last sign-off runs instead, as
# flat-timing does. The tiles then carry sign-off's SPEF as well, while their models inside the top's rest
# on the abstract's extraction, so that comparison shows the tile extraction's share as well as the model's.
VIEWS_FLAT_FROM ?= views
VIEWS_FLAT := $(VIEWS_CHECK)/$(VIEWS_FLAT_FROM)
views_flat_liberty = $(views_cells_$(1)) $(TOP_SRAM_LIB)
views_flat_netlists_views = $(VIEWS_TOP)/$(TOP).v $(VIEWS_TILE)/$(TILE).v
views_flat_spef_views = $(VIEWS_TOP)/$(TOP)_$(1).spef
views_flat_tile_spefs_views = $(foreach tile,$(FLAT_TILES),$(tile)=$(VIEWS_TILE)/$(TILE)_$(1).spef)
views_flat_netlists_signoff = $(FLAT_NETLIST) $(FLAT_TILE_NETLIST)
views_flat_spef_signoff = $(call flat_top_spef,$(1))
views_flat_tile_spefs_signoff = $(call flat_tile_spefs,$(1))
views_flat_files = $(sort $(views_flat_netlists_$(VIEWS_FLAT_FROM)) $(call views_flat_spef_$(VIEWS_FLAT_FROM),$(1)) \
	$(foreach entry,$(call views_flat_tile_spefs_$(VIEWS_FLAT_FROM),$(1)),$(lastword $(subst =, ,$(entry)))))

# Port figures of one session: $(call views_figures,CORNER,DESIGN,LIBERTY,NETLISTS,SPEF,TILE_SPEFS,SDC,OUTPUT)
views_figures = mkdir -p $(dir $(8)) && VIEWS_CORNER=$(1) VIEWS_DESIGN=$(2) VIEWS_LIBERTY='$(strip $(3))' \
	VIEWS_NETLISTS='$(strip $(4))' VIEWS_SPEF='$(strip $(5))' VIEWS_TILE_SPEFS='$(strip $(6))' VIEWS_SDC='$(strip $(7))' \
	VIEWS_FIGURES=$(strip $(8)) \
	$(VIEWS_PNR) scripts/check_views.tcl > $(basename $(8)).log 2>&1 || { tail -20 $(basename $(8)).log; rm -f $(8); exit 1; }

# The models' clock-to-output arcs come without the SDC's derates, while their setup and hold have them
# built in. The model is therefore timed with the global derates, as the parent times it, and with those
# alone: a derate on a library cell that the wrapper lacks would match nothing and then apply to every cell.
$(VIEWS_CHECK)/derates_flat.sdc: $(TOP_SDC)
	mkdir -p $(@D) && grep '^set_timing_derate' $< > $@
	grep -q . $@ || { echo "no derates in $<"; exit 1; }

$(VIEWS_CHECK)/derates_model.sdc: $(VIEWS_CHECK)/derates_flat.sdc
	grep -v '\[' $< > $@

$(VIEWS_CHECK)/wrapper.v: $(VIEWS_BUILD)/top.sha scripts/check_views.py
	mkdir -p $(@D) && $(VIEWS_CHECK_PY) wrapper --def $(CHECKED_TOP_DEF) --macro $(TOP) --output $@

$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(VIEWS_FLAT)/flat_$(corner).txt: $(call views_flat_files,$(corner))))

$(VIEWS_FLAT)/flat_%.txt: $(VIEWS_CHECK)/derates_flat.sdc scripts/check_views.tcl scripts/check_views.sdc
	$(call views_figures,$*,$(TOP),$(call views_flat_liberty,$*),$(views_flat_netlists_$(VIEWS_FLAT_FROM)),\
		$(call views_flat_spef_$(VIEWS_FLAT_FROM),$*),$(call views_flat_tile_spefs_$(VIEWS_FLAT_FROM),$*),\
		scripts/check_views.sdc $(VIEWS_CHECK)/derates_flat.sdc,$@)

# The model of one corner, which may be any Liberty file: $(call views_model,CORNER,LIBERTY,OUTPUT)
views_model = $(call views_figures,$(1),$(TOP)_wrapper,$(2),$(VIEWS_CHECK)/wrapper.v,,,\
	scripts/check_views.sdc $(VIEWS_CHECK)/derates_model.sdc,$(3))

$(VIEWS_CHECK)/model_%.txt: $(VIEWS_TOP)/$(TOP)_%.lib $(VIEWS_CHECK)/wrapper.v $(VIEWS_CHECK)/derates_model.sdc \
	scripts/check_views.tcl scripts/check_views.sdc
	$(call views_model,$*,$<,$@)

views_compare = $(VIEWS_CHECK_PY) timing --flat $(VIEWS_FLAT)/flat_$(1).txt --model $(2) --corner $(1) --margin $(VIEWS_MARGIN)

check-views: views $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_FLAT)/flat_$(corner).txt $(VIEWS_CHECK)/model_$(corner).txt)
	@status=0; \
	$(VIEWS_CHECK_PY) lef --lef $(VIEWS_TOP)/$(TOP).lef --def $(CHECKED_TOP_DEF) $(VIEWS_LEF_CHECK_top) || status=1; \
	$(VIEWS_CHECK_PY) lef --lef $(VIEWS_TILE)/$(TILE).lef --def $(TILE_FINAL_DEF) $(VIEWS_LEF_CHECK_tile) || status=1; \
	$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_compare,$(corner),$(VIEWS_CHECK)/model_$(corner).txt) || status=1;) \
	exit $$status

# The check must refuse the top's LEF with out_valid moved from the north to the south edge, and the
# slow model handed off as the fast one, each for its reason. The views must stop when sign-off's SPEF is
# missing, and refuse the tile's sign-off SPEF handed over as the top's, which leaves most drivers bare.
VIEWS_BAD := $(VIEWS_CHECK)/bad_input
VIEWS_AGAIN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VIEWS_PARASITICS=signoff

check-views-bad-input: views $(VIEWS_FLAT)/flat_FF.txt $(VIEWS_CHECK)/wrapper.v $(VIEWS_CHECK)/derates_model.sdc
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(PYTHON) tests/cases/move_lef_pin.py --lef $(VIEWS_TOP)/$(TOP).lef --pin out_valid --output $(VIEWS_BAD)/$(TOP).lef
	@if $(VIEWS_CHECK_PY) lef --lef $(VIEWS_BAD)/$(TOP).lef --def $(CHECKED_TOP_DEF) $(VIEWS_LEF_CHECK_top) > $(VIEWS_BAD)/lef.log 2>&1; then \
		cat $(VIEWS_BAD)/lef.log; echo "the check passed a LEF with out_valid on the wrong edge"; exit 1; fi
	@grep -F "FAIL pins/side: out_valid on the south edge in the LEF, north edge in the DEF" $(VIEWS_BAD)/lef.log \
		&& [ $$(grep -c '^FAIL' $(VIEWS_BAD)/lef.log) = 1 ] \
		|| { cat $(VIEWS_BAD)/lef.log; echo "the check failed the LEF for another reason"; exit 1; }
	@$(call views_model,FF,$(VIEWS_TOP)/$(TOP)_SS.lib,$(VIEWS_BAD)/model_FF.txt)
	@if $(call views_compare,FF,$(VIEWS_BAD)/model_FF.txt) > $(VIEWS_BAD)/liberty.log 2>&1; then \
		cat $(VIEWS_BAD)/liberty.log; echo "the check passed the slow model as the fast one"; exit 1; fi
	@grep -E "^FAIL FF out_data clock_to_out_max: .* outside $(VIEWS_MARGIN)" $(VIEWS_BAD)/liberty.log \
		&& ! grep -E "^FAIL (input|FF ports)" $(VIEWS_BAD)/liberty.log \
		|| { cat $(VIEWS_BAD)/liberty.log; echo "the check failed the model for another reason"; exit 1; }
	@if $(VIEWS_AGAIN) VIEWS_BUILD=$(VIEWS_BAD)/missing VIEWS_SIGNOFF_SPEF_DIR=$(VIEWS_BAD)/none \
		$(VIEWS_BAD)/missing/top.sha > $(VIEWS_BAD)/missing.log 2>&1; then \
		cat $(VIEWS_BAD)/missing.log; echo "the views went on without sign-off's SPEF"; exit 1; fi
	@grep -F "views: sign-off's SPEF $(VIEWS_BAD)/none/SS.spef is missing" $(VIEWS_BAD)/missing.log \
		&& [ ! -e $(VIEWS_BAD)/missing/top.sha ] \
		|| { cat $(VIEWS_BAD)/missing.log; echo "the views stopped for another reason"; exit 1; }
	@mkdir -p $(VIEWS_BAD)/other_spef && for corner in $(VIEWS_CORNERS); do \
		cp build/signoff/$(TILE)/parasitics/$$corner.spef $(VIEWS_BAD)/other_spef/$$corner.spef || exit 1; done
	@if $(VIEWS_AGAIN) VIEWS_BUILD=$(VIEWS_BAD)/other VIEWS_SIGNOFF_SPEF_DIR=$(VIEWS_BAD)/other_spef \
		$(VIEWS_BAD)/other/$(TOP)/$(TOP)_FF.lib > $(VIEWS_BAD)/other.log 2>&1; then \
		cat $(VIEWS_BAD)/other.log; echo "the views passed the tile's SPEF as the top's"; exit 1; fi
	@grep -E "views: [0-9]+ drivers with loads lack parasitics in whole or in part" $(VIEWS_BAD)/other/$(TOP)/FF.log \
		&& [ ! -e $(VIEWS_BAD)/other/$(TOP)/$(TOP)_FF.lib ] \
		|| { tail -5 $(VIEWS_BAD)/other.log; echo "the views refused the tile's SPEF for another reason"; exit 1; }
	@echo "refused as expected"

# ==============================================================================
# VT MIX
# ==============================================================================
# Shares of each Vt among the logic cells of both final levels. Fillers, taps and decaps are left out,
# and so are the tiles and SRAMs in the top.
VIEWS_VT := $(PYTHON) scripts/vt_mix.py --max-slvt 25 --min-rvt 35

vt-report:
	@mkdir -p $(VIEWS_BUILD)
	@status=0; \
	$(VIEWS_VT) --def $(TILE_FINAL_DEF) --design $(TILE) --report $(VIEWS_BUILD)/vt_mix_$(TILE).txt > /dev/null || status=1; \
	$(VIEWS_VT) --def $(CHECKED_TOP_DEF) --design $(TOP) --macro $(TILE) --macro $(VIEWS_SRAM) \
		--report $(VIEWS_BUILD)/vt_mix_$(TOP).txt > /dev/null || status=1; \
	cat $(VIEWS_BUILD)/vt_mix_$(TILE).txt $(VIEWS_BUILD)/vt_mix_$(TOP).txt; exit $$status
