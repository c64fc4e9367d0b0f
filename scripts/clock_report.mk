# CLOCK REPORT
# Insertion delay, skew, clock slew and clock power of a top database at SS and FF, each corner in a session
# of its own. CLOCK_REPORT_PARASITICS_<corner> names a SPEF, or "placement" or "global_route" for the timer's
# own estimate on the database.
CLOCK_REPORT_ODB ?= $(CHECKED_TOP_ODB)
CLOCK_REPORT_SDC ?= $(TOP_SDC)
CLOCK_REPORT_PARASITICS_SS ?= $(CHECKED_TOP_SIGNOFF)/parasitics/SS.spef
CLOCK_REPORT_PARASITICS_FF ?= $(CHECKED_TOP_SIGNOFF)/parasitics/FF.spef
CLOCK_REPORT_DIR ?= build/own-checks/clock-report
CLOCK_REPORT_CORNERS ?= SS FF

# Bars. The tile pins keep to the tree's own skew bound. Sign-off holds register clock pins to 60 ps on ASAP7
# at the typical corner, which is held here at SS and FF as well, every other pin to the Liberty limit of
# 320 ps, and port registers to 5% of their clock's period from its mean arrival.
CLOCK_TILE_SKEW_PS ?= 25
CLOCK_SINK_SLEW_PS ?= 60
CLOCK_TREE_SLEW_PS ?= 320
CLOCK_PORT_SKEW_PCT ?= 5
# Resets and test ports, whose paths are bounded without clock latency or held by case analysis
CLOCK_ASYNC_PORTS ?= rst_n hresetn scan_en test_mode

clock_report_liberty_SS = $(call ss_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
clock_report_liberty_FF = $(call ff_liberty,RVT LVT SLVT) $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)
clock_report_tile_lib_SS = $(TOP_TILE_LIB)
clock_report_tile_lib_FF = $(TOP_TILE_FAST_LIB)

# One corner: $(call clock_report,ODB,PARASITICS,CORNER,OUTDIR)
clock_report = mkdir -p $(4) && CLOCK_ODB=$(1) CLOCK_PARASITICS=$(2) CLOCK_CORNER=$(3) CLOCK_REPORTS=$(4) \
	CLOCK_LIBERTY='$(clock_report_liberty_$(3))' CLOCK_TILE_LIB=$(clock_report_tile_lib_$(3)) \
	CLOCK_SDC=$(CLOCK_REPORT_SDC) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_TILE_SKEW_PS=$(CLOCK_TILE_SKEW_PS) \
	CLOCK_SINK_SLEW_PS=$(CLOCK_SINK_SLEW_PS) CLOCK_TREE_SLEW_PS=$(CLOCK_TREE_SLEW_PS) \
	CLOCK_PORT_SKEW_PCT=$(CLOCK_PORT_SKEW_PCT) CLOCK_ASYNC_PORTS='$(CLOCK_ASYNC_PORTS)' $(PNR_BATCH) scripts/clock_report.tcl > $(4)/clock_$(3).log 2>&1; \
	status=$$?; cat $(4)/clock_$(3).txt 2>/dev/null || tail -20 $(4)/clock_$(3).log; \
	if grep '^\[ERROR' $(4)/clock_$(3).log; then status=1; fi; \
	grep -qx 'clock-report $(3): PASS' $(4)/clock_$(3).txt 2>/dev/null && [ $$status = 0 ]

.PHONY: clock-report-top clock-report-top-bad-input

clock-report-top:
	@failed=0; $(foreach corner,$(CLOCK_REPORT_CORNERS),\
		$(call clock_report,$(CLOCK_REPORT_ODB),$(CLOCK_REPORT_PARASITICS_$(corner)),$(corner),$(CLOCK_REPORT_DIR)) \
		|| failed=1;) exit $$failed

# The report must refuse a top whose tile T0 is clocked through eight more buffers, and for its skew.
CLOCK_BAD_DIR := $(CLOCK_REPORT_DIR)/bad-input
clock-report-top-bad-input:
	mkdir -p $(CLOCK_BAD_DIR)
	CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_ODB_OUT=$(CLOCK_BAD_DIR)/$(TOP).odb \
		$(PNR_BATCH) scripts/clock_bad_input.tcl > $(CLOCK_BAD_DIR)/make.log 2>&1 || { tail -20 $(CLOCK_BAD_DIR)/make.log; exit 1; }
	@if $(call clock_report,$(CLOCK_BAD_DIR)/$(TOP).odb,placement,SS,$(CLOCK_BAD_DIR)); then \
		echo "the report passed a top with a late tile clock"; exit 1; fi
	@grep -F "FAIL tile_skew SS" $(CLOCK_BAD_DIR)/clock_SS.txt || { echo "the report failed for another reason"; exit 1; }
	@echo "refused as expected"
