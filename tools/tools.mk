# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth_tile.tcl
SYNTH_THREADS := 4

# Runs the synthesis script: $(call run_synth,TOP,RTL,SDC,LIBERTY,DONT_USE,OUTDIR)
run_synth = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBERTY='$(4)' SYNTH_DONT_USE='$(5)' \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(6) > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }

# The same with the record of choices, and built like an earlier run where LIKE names its record:
# $(call run_synth_like,TOP,RTL,SDC,LIBERTY,DONT_USE,OUTDIR,LIKE)
SYNTH_LIKE_SCRIPT := tools/synth_like.tcl
run_synth_like = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBERTY='$(4)' SYNTH_DONT_USE='$(5)' \
	SYNTH_LIKE='$(7)' SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_LIKE_SCRIPT) $(6) > $(6)/synth.log 2>&1 \
	|| { tail -20 $(6)/synth.log; exit 1; }
# Prints how many operators followed the earlier run: $(call synth_like_summary,OUTDIR)
synth_like_summary = grep -h "FLOW-063" $(1)/synth.log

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
