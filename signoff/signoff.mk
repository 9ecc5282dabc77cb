# MAKE SIGNOFF
# The two layouts are built side by side, to the GDS of each, and the levels are then judged one after another, the
# grade first: a sign-off run takes most of the machine's memory, so two never run together, whatever -j is given.
# Each level runs even when the one before it failed. SIGNOFF_FLAGS goes to each sign-off run: --record after a
# change that moves the recorded figures, whose file is then committed.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := grade-signoff h2c-signoff

.PHONY: signoff signoff-layouts
signoff-layouts: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final_timing.rpt $(PNR_DIR)/6_final_corners.log grade-finish

signoff: signoff-layouts
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "=== $$level ($$(date +%T))"; \
	  $(MAKE) --no-print-directory -j1 $$level || failed="$$failed $$level"; \
	done; \
	echo "=== make signoff ($$(date +%T)): $${failed:+failed:}$${failed:-every level passed}"; \
	test -z "$$failed"
