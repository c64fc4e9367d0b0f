# RESULTS OF A PROOF
# Each call reads the report of one proof in OUTDIR, adds a line with its verdict, compare points, time and memory
# to TABLE, and passes only on the verdict expected.
ifndef EQUIV_NETLISTS_SCRIPT
include tools/equiv_netlists.mk
endif
EQUIV_RESULT_SCRIPT := tools/equiv_result.py
EQUIV_RESULT_FILES := $(EQUIV_SCRIPT) $(EQUIV_NETLISTS_SCRIPT) $(EQUIV_RESULT_SCRIPT) tools/equiv_netlists.mk \
	tools/equiv_result.mk tools/tools.mk

# Equal, with the certificate checked: $(call equiv_passed,LABEL,OUTDIR,TABLE[,STATUS])
equiv_passed = $(PYTHON) $(EQUIV_RESULT_SCRIPT) --label '$(1)' --report $(2)/report.json --table $(3) \
	$(if $(4),--status $(4))

# Not equal, and only at the compare points named: $(call equiv_refused,LABEL,OUTDIR,TABLE,STATUS,POINTS)
equiv_refused = $(PYTHON) $(EQUIV_RESULT_SCRIPT) --label '$(1)' --report $(2)/report.json --table $(3) --status $(4) \
	$(foreach point,$(5),--refused-at '$(point)')
