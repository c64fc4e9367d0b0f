# SRAM LIBERTY FOR POWER
# The top's power run reads this copy at the typical corner, so that each SRAM draws the 2 mW of the limits alone.
SRAM_POWER_LIB := build/signoff_inputs/fakeregfile_128x64.lib

.PHONY: sram-power-lib
sram-power-lib: $(SRAM_POWER_LIB)

$(SRAM_POWER_LIB): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib scripts/sram_power_lib.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_power_lib.py $< $@

# Timing runs of the top load the typical corner, and with it this copy.
signoff-top ci-top-early drop-least-feed drop-least-feed-bad-input: $(SRAM_POWER_LIB)
