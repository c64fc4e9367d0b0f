# MUTANT PROOF OF THE UPDATE PIPELINE RESET
# rst_n low for 24 cycles of clk reaches rst through its two-flop synchronizer as 22 edges or more, one
# edge being allowed for metastability at each end. Twelve edges after the reset every register of the
# mutant equals the original's, the last being the carrier's exp(-j psi) of the first update.
FORMAL_BUILD := build/formal/reset_flush
FORMAL_CPUS ?=
MUTANT_RESET_EDGES := 22
MUTANT_WINDOW_EDGES := 12
MUTANT_PROOF = $(if $(FORMAL_CPUS),taskset -c $(FORMAL_CPUS) )tests/formal/reset_flush/run.sh

.PHONY: mutant-proof mutant-proof-bad-input

mutant-proof:
	@$(MUTANT_PROOF) $(FORMAL_BUILD)/proof $(MUTANT_RESET_EDGES) $(MUTANT_WINDOW_EDGES)

# The mutant needs nine edges of reset to empty its pipeline. After a reset of eight it still holds an
# update, which its carrier schedule takes at the first edge without reset. The window run must end in
# that counterexample, at step 8, and not in a time-out.
mutant-proof-bad-input:
	@mkdir -p $(FORMAL_BUILD)
	@$(MUTANT_PROOF) $(FORMAL_BUILD)/bad_input 8 $(MUTANT_WINDOW_EDGES) > $(FORMAL_BUILD)/bad_input.log; \
		status=$$?; cat $(FORMAL_BUILD)/bad_input.log; \
		if [ $$status = 0 ]; then echo "the proof passed a reset of eight edges"; exit 1; fi; \
		if [ $$status != 1 ]; then echo "the proof ended with $$status, not with a counterexample"; exit 1; fi
	@grep -qx "failed assertion same\.u_carrier\.tone_load at step 8" $(FORMAL_BUILD)/bad_input.log \
		|| { echo "the counterexample is not the carrier taking the mutant's update at step 8"; exit 1; }
	@echo "refused as expected"

# TONE AMPLITUDE SWEEP
# Mutant 11 lowers the saturation threshold of the tone amplitude's imaginary part from 1023 to 991.
# The carrier turns vx onto the real axis by its own CORDIC angle, so the imaginary part is only the
# angle's residual and stays far below that. mutant-tone-proof below proves it. The sweep stays as a
# quick check by simulation: it drives every vector on the edge of the 19-bit square and four million
# random ones, and fails if any rounded imaginary part exceeds 991. With the angle's sign flipped, the
# bad input must reach the threshold.
SWEEP_BUILD := build/formal/tone_sweep
SWEEP_SOURCES := rtl/pdm_pkg.sv rtl/pdm_sine_table.sv rtl/pdm_trig.sv rtl/pdm_clock_gate.sv rtl/pdm_cordic.sv \
	rtl/pdm_carrier.sv tests/ICGx1_ASAP7_75t_R.sv tests/tone_sweep_tb.sv

.PHONY: mutant-sweep mutant-sweep-bad-input

mutant-sweep:
	@mkdir -p $(SWEEP_BUILD)
	@$(call run_sim,tone_sweep_tb,$(SWEEP_SOURCES),,,$(SWEEP_BUILD)/sweep.log); \
		status=$$?; tail -2 $(SWEEP_BUILD)/sweep.log; exit $$status

mutant-sweep-bad-input:
	@mkdir -p $(SWEEP_BUILD)
	@echo "+flip_angle" > $(SWEEP_BUILD)/flip.args
	@if $(call run_sim,tone_sweep_tb,$(SWEEP_SOURCES),,$(SWEEP_BUILD)/flip.args,$(SWEEP_BUILD)/bad_input.log); then \
		tail -2 $(SWEEP_BUILD)/bad_input.log; echo "the sweep passed with the angle's sign flipped"; exit 1; fi
	@grep -F "SWEEP FAIL" $(SWEEP_BUILD)/bad_input.log && echo "refused as expected"

# TONE AMPLITUDE PROOF
# Two lemmas. The bound holds for every 19-bit vector with the CORDIC and carrier settled, in 256
# cases of the angle's top eight bits. The alignment shows that in the loops every load of the tone
# amplitude reads data of one vector load, so the settled value is the one the design registers.
TONE_BUILD := build/formal/tone_amplitude
TONE_PROOF_DIR := tests/formal/tone_amplitude
TONE_THRESHOLD := 991
TONE_PIN = $(if $(FORMAL_CPUS),taskset -c $(FORMAL_CPUS) )

.PHONY: mutant-tone-proof mutant-tone-proof-bad-input

mutant-tone-proof:
	@$(TONE_PIN)$(TONE_PROOF_DIR)/run_core.sh $(TONE_BUILD)/bound $(TONE_THRESHOLD)
	@$(TONE_PIN)$(TONE_PROOF_DIR)/run_alignment.sh $(TONE_BUILD)/alignment

# With the angle's sign flipped the bound must end in a vector whose amplitude exceeds the threshold.
# With every clock gate forced on from cycle 16, after the first update has settled, the alignment
# must end in a counterexample at that cycle or later, where two vectors meet.
mutant-tone-proof-bad-input:
	@mkdir -p $(TONE_BUILD)
	@FLIP_ANGLE=1 $(TONE_PIN)$(TONE_PROOF_DIR)/run_core.sh $(TONE_BUILD)/bad_flip $(TONE_THRESHOLD) \
		> $(TONE_BUILD)/bad_flip.log; \
		status=$$?; cat $(TONE_BUILD)/bad_flip.log; \
		if [ $$status = 0 ]; then echo "the bound held with the angle's sign flipped"; exit 1; fi; \
		if [ $$status != 1 ]; then echo "the bound ended with $$status, not with a counterexample"; exit 1; fi
	@grep -oE "tone_im=-?[0-9]+" $(TONE_BUILD)/bad_flip.log | cut -d= -f2 \
		| awk '$$1 > $(TONE_THRESHOLD) { found = 1 } END { exit !found }' \
		|| { echo "no counterexample exceeds $(TONE_THRESHOLD)"; exit 1; }
	@$(TONE_PIN)$(TONE_PROOF_DIR)/run_alignment.sh $(TONE_BUILD)/bad_scan 16; \
		status=$$?; \
		if [ $$status = 0 ]; then echo "the alignment held with the clock gates forced on"; exit 1; fi; \
		if [ $$status != 1 ]; then echo "the alignment ended with $$status, not with a counterexample"; exit 1; fi
	@grep -qE "failed assertion .* at +step (1[6-9]|[2-9][0-9])$$" $(TONE_BUILD)/bad_scan/sby.log \
		|| { echo "the counterexample comes before the clock gates are forced on"; exit 1; }
	@echo "refused as expected"
