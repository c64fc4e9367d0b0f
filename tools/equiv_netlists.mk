# EQUIVALENCE OF TWO NETLISTS
# Proves one gate netlist equal to another with the same register names, register by register:
# $(call run_equiv_netlists,TOP,GOLDEN,CANDIDATE,LIBERTY,OUTDIR)
EQUIV_NETLISTS_SCRIPT := tools/equiv_netlists.sh
run_equiv_netlists = EQUIV='$(EQUIV)' EQUIV_THREADS=$(EQUIV_THREADS) \
	bash $(EQUIV_NETLISTS_SCRIPT) '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'
