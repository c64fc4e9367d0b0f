# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth_tile.tcl
SYNTH_THREADS := 4

# Runs the synthesis script: $(call run_synth,TOP,RTL,SDC,LIBERTY,DONT_USE,OUTDIR)
run_synth = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBERTY='$(4)' SYNTH_DONT_USE='$(5)' \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(6) > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }

# Prints the cell count line of a synthesis log: $(call synth_summary,OUTDIR)
synth_summary = grep -h "FLOW-040" $(1)/synth.log

# PLACE AND ROUTE
# The stock flow runs on it through OPENROAD_EXE. Its .odb files open only in it.
PNR           := /usr/local/bin/laypnr
PNR_BATCH     := $(PNR) -no_init -exit
PNR_ORFS_VARS := OPENROAD_EXE=$(PNR)

# SIMULATION
SIM           := poppy
SIM_RUN       := $(SIM) sim

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_SCRIPT  := tools/equiv.sh

# Proves a netlist against its RTL: $(call run_equiv,TOP,RTL,NETLIST,STAGES,LIBERTY,OUTDIR)
run_equiv = SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' EQUIV_THREADS=$(EQUIV_THREADS) \
	bash $(EQUIV_SCRIPT) '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)'
