# Sign-off targets, included by the root Makefile

SIGNOFF_CONFIG ?= signoff/prach.toml
SIGNOFF_JOBS ?= 4
PLACED_ODB ?= build/flow-run/results/asap7/prach/base/3_3_place_gp.odb

.PHONY: signoff signoff-run signoff-early check

# Constraints and taps on the placed database
signoff-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)

# What CI runs on every landing
check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench

# The whole sign-off on the final layout
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# From a clean checkout: the flow to GDS, the command, our own checks and the
# hand-off views.  Every step runs even when an earlier one fails, and make
# fails at the end if any did.
SIGNOFF_STEPS ?= signoff-run views clock-final cell-report scan-sim xsim

# Clock table on the extracted layout (the kit has one set of extraction rules,
# so both corners read the same SPEF)
.PHONY: clock-final
clock-final:
	$(MAKE) --no-print-directory clock-reports SPEF=$(VIEWS_DIR)/prach_slow.spef
signoff: final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all steps passed"
