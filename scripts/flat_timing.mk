# FLAT TIMING
# The whole macro timed flat, each corner in a session of its own. The inputs are the layouts and parasitics
# that sign-off runs leave, and the folders of another run can be named instead.
FLAT_BUILD := build/own-checks/flat-timing
FLAT_RUN ?= macro
FLAT_DESIGN ?= $(TOP)
FLAT_TOP_DIR ?= $(CHECKED_TOP_SIGNOFF)
FLAT_TILE_DIR ?= build/signoff/$(TILE)
FLAT_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_DIR)/layout/final.v
FLAT_TILES ?= $(addprefix u_tile,0 1 2 3 4 5 6 7)
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_THREADS := 4
FLAT_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Drivers with loads that may lack parasitics. A complete set reads 0, as the tile alone does and the macro
# did with the top's parasitics estimated from its global routes, while a copy without its SPEF leaves some
# 16,600 and the top without its own some 76,000. The few allowed are nets whose pins touch with no wire
# between them, which pin loads alone time correctly. Every one is listed in unannotated.txt.
FLAT_UNANNOTATED_LIMIT ?= 10

flat_liberty_SS = $(call ss_liberty,RVT LVT SLVT) $(FLAT_SRAM_LIB)
flat_liberty_FF = $(call ff_liberty,RVT LVT SLVT) $(FLAT_SRAM_LIB)
# A copy's SPEF or a mode's SDC can be named on its own, as FLAT_SPEF_u_tile5=FILE or FLAT_SDC_func=FILE.
flat_top_spef = $(if $(FLAT_TOP_DIR),$(FLAT_TOP_DIR)/parasitics/$(1).spef)
flat_tile_spefs = $(foreach tile,$(FLAT_TILES),$(tile)=$(or $(FLAT_SPEF_$(tile)),$(FLAT_TILE_DIR)/parasitics/$(1).spef))
flat_sdcs = $(foreach mode,$(FLAT_MODES),$(mode)=$(or $(FLAT_SDC_$(mode)),constraints/$(FLAT_DESIGN)_$(mode).sdc))

# One corner in a session of its own, then its summary: $(call flat_corner,CORNER,OUTDIR)
flat_corner = mkdir -p $(2) && FLAT_DESIGN=$(FLAT_DESIGN) FLAT_CORNER=$(1) FLAT_REPORTS=$(2) \
	FLAT_LIBERTY='$(flat_liberty_$(1))' FLAT_NETLISTS='$(FLAT_NETLIST) $(FLAT_TILE_NETLIST)' FLAT_SDCS='$(flat_sdcs)' \
	FLAT_SPEF='$(call flat_top_spef,$(1))' FLAT_TILE_CELL='$(if $(FLAT_TILES),$(TILE))' \
	FLAT_TILE_SPEFS='$(call flat_tile_spefs,$(1))' FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_THREADS=$(FLAT_THREADS) $(PNR_BATCH) scripts/flat_timing.tcl > $(2)/flat.log 2>&1; \
	status=$$?; cat $(2)/summary.txt 2>/dev/null || tail -20 $(2)/flat.log; \
	grep -h '\.sdc line [0-9]' $(2)/flat.log | sort -u | sed 's/^/  /'; \
	if grep '^\[ERROR' $(2)/flat.log; then status=1; fi; \
	grep -qx 'flat-timing $(1): PASS' $(2)/summary.txt 2>/dev/null && [ $$status = 0 ]

# Flat, the tiles' pins are hierarchical, and an exception that ends on them ends nowhere. The functional
# constraints are read with those exceptions naming the pins as a through point.
FLAT_FUNC_SDC := $(FLAT_BUILD)/$(TOP)_func.sdc
FLAT_SDC_func ?= $(FLAT_FUNC_SDC)

$(FLAT_FUNC_SDC): constraints/$(TOP)_func.sdc
	mkdir -p $(@D)
	sed 's|-to \[get_pins {u_tile\*/|-through [get_pins {u_tile*/|' $< > $@
	grep -q -e '-through \[get_pins {u_tile' $@ || { echo "no exception ends on the tiles' pins in $<"; exit 1; }

.PHONY: flat-timing flat-timing-bad-input

flat-timing: $(FLAT_FUNC_SDC)
	@failed=; $(foreach corner,$(FLAT_CORNERS),($(call flat_corner,$(corner),$(FLAT_BUILD)/$(FLAT_RUN)/$(corner))) \
		|| failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL at$$failed, $(FLAT_DESIGN) in $(FLAT_BUILD)/$(FLAT_RUN)"; exit 1; fi; \
	echo "flat-timing: PASS at $(FLAT_CORNERS) in modes $(FLAT_MODES), $(FLAT_DESIGN) in $(FLAT_BUILD)/$(FLAT_RUN)"

# The check must refuse the macro with the SPEF of u_tile5 missing, and for that reason. It must also refuse
# the tile alone with its clock cut from 941 to 900 ps, for the setup of the slow corner alone.
FLAT_BAD := $(FLAT_BUILD)/bad_input
FLAT_TILE_ALONE = FLAT_DESIGN=$(TILE) FLAT_TOP_DIR=$(FLAT_TILE_DIR) FLAT_TILE_NETLIST= FLAT_TILES=

FLAT_AGAIN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing

flat-timing-bad-input:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@if $(FLAT_AGAIN) FLAT_RUN=bad_input/copy FLAT_SPEF_u_tile5=$(FLAT_BAD)/u_tile5.spef > $(FLAT_BAD)/copy.log 2>&1; then \
		cat $(FLAT_BAD)/copy.log; echo "the check passed a macro with a copy's SPEF missing"; exit 1; fi
	@for corner in $(FLAT_CORNERS); do grep -F "FAIL parasitics: missing SPEF for u_tile5 " $(FLAT_BAD)/copy/$$corner/summary.txt \
		|| { cat $(FLAT_BAD)/copy.log; echo "the check failed the copy case for another reason"; exit 1; }; done
	@sed 's/-period 941 /-period 900 /' constraints/$(TILE)_func.sdc > $(FLAT_BAD)/$(TILE)_func.sdc
	@grep -q -- '-period 900 ' $(FLAT_BAD)/$(TILE)_func.sdc || { echo "the tile's SDC no longer sets a period of 941 ps"; exit 1; }
	@if $(FLAT_AGAIN) FLAT_RUN=bad_input/period $(FLAT_TILE_ALONE) FLAT_SDC_func=$(FLAT_BAD)/$(TILE)_func.sdc \
		> $(FLAT_BAD)/period.log 2>&1; then cat $(FLAT_BAD)/period.log; echo "the check passed a tile clocked at 900 ps"; exit 1; fi
	@grep -F "FAIL setup func: " $(FLAT_BAD)/period/SS/summary.txt && [ $$(grep -c '^FAIL' $(FLAT_BAD)/period.log) = 1 ] \
		|| { cat $(FLAT_BAD)/period.log; echo "the check failed the period case for another reason"; exit 1; }
	@echo "refused as expected"
