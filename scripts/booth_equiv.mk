# BOOTH FUNCTIONS OF THE PACKAGE
# The carrier, the delay loop and the Jones tracker once held their own Booth recoding and products. The RTL
# of BOOTH_BASE, the last commit with those copies, and the RTL of the work tree are both synthesized, and
# each netlist is proved equal to the other RTL.
BOOTH_BUILD := build/booth
BOOTH_BASE ?= 717f444ca5119dce27800e2f5af18d70caff1a8f
BOOTH_LIBERTY = $(call ss_liberty,$(TOP_SYNTH_VT)) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
BOOTH_BEFORE_RTL = $(patsubst rtl/%,$(BOOTH_BUILD)/before/rtl/%,$(TOP_RTL))

.PHONY: booth-synth booth-equiv booth-equiv-after booth-equiv-before booth-equiv-bad-input

# SYNTHESIS
# As synth-top, into folders of their own.
booth-synth: $(BOOTH_BUILD)/before/synth/$(TOP).v $(BOOTH_BUILD)/after/synth/$(TOP).v
	@$(call synth_summary,$(BOOTH_BUILD)/before/synth)
	@$(call synth_summary,$(BOOTH_BUILD)/after/synth)

$(BOOTH_BUILD)/before/rtl.sha: FORCE
	@mkdir -p $(BOOTH_BUILD)/before/rtl
	@for file in $(TOP_RTL); do git show $(BOOTH_BASE):$$file > $(BOOTH_BUILD)/before/rtl/$$(basename $$file) || exit 1; done
	$(call stamp,$(BOOTH_BEFORE_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH_VT) $(TOP_SYNTH_DONT_USE))

$(BOOTH_BUILD)/after/rtl.sha: $(TOP_TILE_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH_VT) $(TOP_SYNTH_DONT_USE))

$(BOOTH_BUILD)/before/synth/$(TOP).v: $(BOOTH_BUILD)/before/rtl.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth,$(TOP),$(BOOTH_BEFORE_RTL),$(TOP_SDC),$(BOOTH_LIBERTY),$(TOP_SYNTH_DONT_USE),$(@D))

$(BOOTH_BUILD)/after/synth/$(TOP).v: $(BOOTH_BUILD)/after/rtl.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synth,$(TOP),$(TOP_RTL),$(TOP_SDC),$(BOOTH_LIBERTY),$(TOP_SYNTH_DONT_USE),$(@D))

# EQUIVALENCE
# Each RTL against the netlist of the other. Where the two netlists are also the same file, as the last line
# of booth-equiv reports, the two RTL versions are equal.
# $(call booth_proof,RTL,NETLIST,STAGES,OUTDIR)
booth_proof = EQUIV_CLOCKS="clk hclk" $(call run_equiv,$(TOP),$(1),$(2),$(3),$(BOOTH_LIBERTY),$(4)) > $(4).log 2>&1; \
	status=$$?; tail -3 $(4).log; exit $$status

booth-equiv: booth-equiv-after booth-equiv-before
	@$(call synth_summary,$(BOOTH_BUILD)/before/synth) | sed 's/^/before: /'
	@$(call synth_summary,$(BOOTH_BUILD)/after/synth) | sed 's/^/after: /'
	@cmp -s $(BOOTH_BUILD)/before/synth/$(TOP).v $(BOOTH_BUILD)/after/synth/$(TOP).v \
		&& echo "the two netlists are the same file" || echo "the two netlists differ in text"

booth-equiv-after: $(BOOTH_BUILD)/before/synth/$(TOP).v
	@mkdir -p $(BOOTH_BUILD)/equiv
	@$(call booth_proof,$(TOP_RTL),$<,$(BOOTH_BUILD)/before/synth/stages,$(BOOTH_BUILD)/equiv/rtl_after)

booth-equiv-before: $(BOOTH_BUILD)/after/synth/$(TOP).v
	@mkdir -p $(BOOTH_BUILD)/equiv
	@$(call booth_proof,$(BOOTH_BEFORE_RTL),$<,$(BOOTH_BUILD)/after/synth/stages,$(BOOTH_BUILD)/equiv/rtl_before)

# The proof must refuse the package with the sign of NEGATE dropped from its product, and as not equal.
# Run it on two threads or more. On one, the search gave up after 20 minutes with no answer (exit 2).
BOOTH_BAD_PACKAGE := $(BOOTH_BUILD)/bad_input/rtl/pdm_pkg.sv

booth-equiv-bad-input: $(BOOTH_BUILD)/before/synth/$(TOP).v
	@rm -rf $(BOOTH_BUILD)/bad_input && mkdir -p $(BOOTH_BUILD)/bad_input/rtl
	@cp $(TOP_RTL) $(BOOTH_BUILD)/bad_input/rtl/
	@sed -i 's/negative = digits\[3\*k+2\] ^ negate;/negative = digits[3*k+2];/' $(BOOTH_BAD_PACKAGE)
	@! cmp -s rtl/pdm_pkg.sv $(BOOTH_BAD_PACKAGE) || { echo "the package was not changed"; exit 1; }
	@($(call booth_proof,$(patsubst rtl/%,$(BOOTH_BUILD)/bad_input/rtl/%,$(TOP_RTL)),$<,$(BOOTH_BUILD)/before/synth/stages,$(BOOTH_BUILD)/bad_input/proof)); \
		status=$$?; \
		if [ $$status = 0 ]; then echo "the proof passed a changed product"; exit 1; fi; \
		if [ $$status != 1 ]; then echo "the proof ended with $$status, not as not equal"; exit 1; fi
	@echo "refused as expected"
