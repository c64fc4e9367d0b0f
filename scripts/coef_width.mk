# COEFFICIENT WIDTHS
# The macro is built at COEF_WIDTH 11, and the sign-off bench runs only that width. These runs build
# the bench and the model at every COEF_WIDTH that the package allows, each from a copy of the
# package with that width, and fail if any run fails. The reads and output words of every run are
# compared with the model.
WIDTH_BUILD := $(CHECKS_BUILD)/coef-width
WIDTH_VALUES := 8 9 10 11
WIDTH_TESTS := residual_scale workload offsets carrier rounding ahb reset_transfer reset_traffic loop retarder \
	shift_limit test_mode drift lms_truncation cleared_bundle residual_bias offset_tone acquisition_slip
WIDTH_SOURCES = $(shell $(PYTHON) -c 'import json; design = json.load(open("designs/$(TOP).json")); \
	print(" ".join(design["files"] + design["bench"]["files"]))') tests/ICGx1_ASAP7_75t_R.sv

# The package at one width: $(call width_package,WIDTH,FILE)
width_package = mkdir -p $(dir $(2)) && \
	sed -E "s/^(  localparam int COEF_WIDTH = )11;/\1$(1);/" rtl/pdm_pkg.sv > $(2) && \
	grep -q "^  localparam int COEF_WIDTH = $(1);" $(2) \
	|| { echo "coef-width: the package does not set COEF_WIDTH 11 where expected"; exit 1; }

# One test at one width on the given sources: $(call width_run,WIDTH,TEST,SOURCES,DIR)
width_run = echo "+test=$(2)" > $(4)/$(2).args; \
	$(call run_sim,pdm_tb,$(3),,$(4)/$(2).args,$(4)/$(2).log); \
	status=$$?; \
	if [ $$status = 0 ] && grep -qx "BENCH PASS" $(4)/$(2).log; then \
		echo "COEF_WIDTH $(1) $(2): pass $$(grep -h -m 1 '^residual_scale: COEF_WIDTH' $(4)/$(2).log)"; \
	else \
		echo "COEF_WIDTH $(1) $(2): FAIL $$(grep -h -m 1 'BENCH FAIL' $(4)/$(2).log || tail -1 $(4)/$(2).log)"; \
		failed="$$failed $(1)/$(2)"; \
	fi

.PHONY: coef-width coef-width-bad-input

coef-width:
	@failed=""; for width in $(WIDTH_VALUES); do \
		dir=$(WIDTH_BUILD)/width$$width; \
		$(call width_package,$$width,$$dir/pdm_pkg.sv); \
		sources="$(patsubst rtl/pdm_pkg.sv,$$dir/pdm_pkg.sv,$(WIDTH_SOURCES))"; \
		for test in $(WIDTH_TESTS); do \
			$(call width_run,$$width,$$test,$$sources,$$dir); \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "coef-width: failed$$failed"; exit 1; fi; \
	echo "coef-width: all $(words $(WIDTH_TESTS)) tests pass at COEF_WIDTH $(WIDTH_VALUES)"

# The residual scaled by a fixed 2 bits in both the RTL and the model, right only at COEF_WIDTH 11,
# must fail the check of PHASE in residual_scale at COEF_WIDTH 8.
WIDTH_PATCHED := rtl/pdm_pkg.sv rtl/pdm_delay_loop.sv model/pdm_model.sv

coef-width-bad-input:
	@dir=$(WIDTH_BUILD)/bad-input; rm -rf $$dir; mkdir -p $$dir/rtl $$dir/model; \
	cp rtl/pdm_delay_loop.sv $$dir/rtl/ && cp model/pdm_model.sv $$dir/model/ && \
		patch -s -p1 -d $$dir < tests/cases/residual_fixed_shift.patch || exit 1; \
	$(call width_package,8,$$dir/rtl/pdm_pkg.sv); \
	sources="$(foreach file,$(WIDTH_SOURCES),$(if $(filter $(file),$(WIDTH_PATCHED)),$$dir/$(file),$(file)))"; \
	failed=""; $(call width_run,8,residual_scale,$$sources,$$dir); \
	if [ -z "$$failed" ]; then echo "the width check passed a residual scaled by a fixed 2 bits"; exit 1; fi; \
	grep -F "BENCH FAIL residual_scale: PHASE" $$dir/residual_scale.log \
		|| { tail -3 $$dir/residual_scale.log; echo "the width check failed for another reason"; exit 1; }; \
	echo "refused as expected"
