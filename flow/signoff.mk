# Sign-off targets, included by the root Makefile

SIGNOFF_CONFIG ?= signoff/prach.toml
SIGNOFF_JOBS ?= 4
PLACED_ODB ?= build/flow-run/results/asap7/prach/base/3_3_place_gp.odb

.PHONY: signoff-early check

# Constraints and taps on the placed database
signoff-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)

# What CI runs on every landing
check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench
