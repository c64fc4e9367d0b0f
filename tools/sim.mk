# SIMULATION RUNS
# Kept apart from tools.mk, which every layout stage hashes, so that a change here reruns no layout.
SIM_THREADS   := 4
SIM_OPTIONS   := --threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1

# Runs a bench in four states. The library files hold cell models, whose modules are never tops:
# $(call run_sim,TOP,SOURCES,LIBRARIES,PLUSARGS_FILE,LOG)
run_sim = $(SIM_RUN) $(SIM_OPTIONS) --top $(1) $(2) $(foreach file,$(3),-v $(file)) $(if $(4),-f $(4)) > $(5) 2>&1

# The same on a netlist, whose cell models then keep their function and drop their timing
run_sim_gates = $(call run_sim,$(1),-nospecify $(2),$(3),$(4),$(5))
