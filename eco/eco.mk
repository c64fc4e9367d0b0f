# ==============================================================================
# RELEASE 1.2 ECO
# ==============================================================================
# The frozen sources stay as they are. The patches in eco/ apply, in name order, to a copy of rtl/, model/ and
# tb/ under ECO_SRC, from which the ECO's synthesis, bench and sign-off read.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_STAMP := $(ECO_SRC)/applied

.PHONY: eco-src eco-synth
eco-src: $(ECO_STAMP)

build/eco/src.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_STAMP): build/eco/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as the frozen top, on the patched copy.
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
