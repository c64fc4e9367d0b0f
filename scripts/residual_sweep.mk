# RESIDUAL BIAS SWEEP
# The residual must average 0 on a static channel at every LOOP_AVG_SHIFT from 0 to 12. The sign-off
# bench runs only 8 and 12, so this target runs the bench's residual_bias test once for each shift
# and fails if any of them fails.
RESIDUAL_BUILD := $(CHECKS_BUILD)/residual-sweep
RESIDUAL_SHIFTS := 0 1 2 3 4 5 6 7 8 9 10 11 12
RESIDUAL_SOURCES = $(shell $(PYTHON) -c 'import json; design = json.load(open("designs/$(TOP).json")); \
	print(" ".join(design["files"] + design["bench"]["files"]))') tests/ICGx1_ASAP7_75t_R.sv

.PHONY: residual-sweep residual-sweep-bad-input

residual-sweep:
	@mkdir -p $(RESIDUAL_BUILD)
	@failed=""; for shift in $(RESIDUAL_SHIFTS); do \
		echo "+test=residual_bias +loop_avg_shift=$$shift" > $(RESIDUAL_BUILD)/shift$$shift.args; \
		$(call run_sim,pdm_tb,$(RESIDUAL_SOURCES),,$(RESIDUAL_BUILD)/shift$$shift.args,$(RESIDUAL_BUILD)/shift$$shift.log); \
		status=$$?; \
		grep -h "^residual_bias: LOOP_AVG_SHIFT" $(RESIDUAL_BUILD)/shift$$shift.log || tail -3 $(RESIDUAL_BUILD)/shift$$shift.log; \
		if [ $$status != 0 ] || ! grep -qx "BENCH PASS" $(RESIDUAL_BUILD)/shift$$shift.log; then failed="$$failed $$shift"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "residual sweep: LOOP_AVG_SHIFT$$failed failed"; exit 1; fi; \
	echo "residual sweep: all 13 shifts pass"

# A phase rate puts the data about 0.7 rad behind its estimate at D = 0, which the residual must show.
# LOOP_AVG_SHIFT 0 keeps the average itself out of the result.
residual-sweep-bad-input:
	@mkdir -p $(RESIDUAL_BUILD)
	@echo "+test=residual_bias +loop_avg_shift=0 +phase_rate=0.002" > $(RESIDUAL_BUILD)/bad_input.args
	@if $(call run_sim,pdm_tb,$(RESIDUAL_SOURCES),,$(RESIDUAL_BUILD)/bad_input.args,$(RESIDUAL_BUILD)/bad_input.log); then \
		tail -3 $(RESIDUAL_BUILD)/bad_input.log; echo "the residual check passed a channel with a phase rate"; exit 1; fi
	@grep -F "BENCH FAIL residual_bias: residual biased" $(RESIDUAL_BUILD)/bad_input.log \
		|| { tail -3 $(RESIDUAL_BUILD)/bad_input.log; echo "the residual check failed for another reason"; exit 1; }
	@echo "refused as expected"
