# MUTANT PROOF OF THE UPDATE PIPELINE RESET
# rst_n low for 24 cycles of clk reaches rst through its two-flop synchronizer as 22 edges or more, one
# edge being allowed for metastability at each end.
FORMAL_BUILD := build/formal/reset_stage
FORMAL_CPUS ?=
MUTANT_RESET_CYCLES := 22
MUTANT_PROOF = $(if $(FORMAL_CPUS),taskset -c $(FORMAL_CPUS) )tests/formal/reset_stage/run.sh

.PHONY: mutant-proof mutant-proof-bad-input

mutant-proof:
	@$(MUTANT_PROOF) $(FORMAL_BUILD)/proof $(MUTANT_RESET_CYCLES)

# The mutant needs nine edges of reset to empty its pipeline, so a reset of eight must end in a
# counterexample from the reset itself, not in an induction that fails to close.
mutant-proof-bad-input:
	@$(MUTANT_PROOF) $(FORMAL_BUILD)/bad_input 8; \
		status=$$?; \
		if [ $$status = 0 ]; then echo "the proof passed a reset of eight cycles"; exit 1; fi; \
		if [ $$status != 1 ]; then echo "the proof ended with $$status, not with a counterexample"; exit 1; fi
	@grep -q "returned FAIL for basecase" $(FORMAL_BUILD)/bad_input/sby.log \
		|| { echo "the counterexample does not start from the reset"; exit 1; }
	@echo "refused as expected"
