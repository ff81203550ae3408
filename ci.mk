# Checks run by continuous integration (make ci) and by hand

CI_STEPS := model bench xsim flow ports early floorplan pins short-edges
CI_LOG   := build/ci

.PHONY: ci ci-model ci-bench ci-xsim ci-flow ci-ports ci-early ci-floorplan ci-pins ci-short-edges

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed+1)); echo "step $$step: PASS"; \
	  else failed=$$((failed+1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/prach_model.py --check

ci-bench:
	signoff run signoff/prach.toml --only lock,design,bench,mutants,coverage

ci-xsim:
	$(MAKE) --no-print-directory xsim

ci-flow:
	$(MAKE) --no-print-directory gpl

ci-ports:
	$(MAKE) --no-print-directory port-registers ODB=$(RESULTS)/1_synth.odb REPORT_DIR=$(CI_LOG)/reports

ci-early:
	signoff run signoff/prach.toml --early $(RESULTS)/3_3_place_gp.odb

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The pin file places every port, and pins.tcl refuses a pin whose width breaks
# the kit's width rules: seen on a copy with clk 0.048 um wide (M5.W.3).
ci-pins:
	@mkdir -p $(CI_LOG)
	PIN_PLACEMENT_FILE=flow/pins/release_1_1.txt openroad -exit flow/scripts/pins_test.tcl > $(CI_LOG)/pins_good.log 2>&1 || \
	  { cat $(CI_LOG)/pins_good.log; echo "ci-pins: the committed pin file was refused"; exit 1; }
	grep -q '^Pins: 273 placed' $(CI_LOG)/pins_good.log || { cat $(CI_LOG)/pins_good.log; exit 1; }
	sed 's/^clk  *M5  *[0-9.]*  *0.000  *[0-9.]*/clk M5 106.692 0.000 106.740/' flow/pins/release_1_1.txt > $(CI_LOG)/pins_bad.txt
	grep -q '^clk M5 106.692 0.000 106.740 ' $(CI_LOG)/pins_bad.txt
	! PIN_PLACEMENT_FILE=$(CI_LOG)/pins_bad.txt openroad -exit flow/scripts/pins_test.tcl > $(CI_LOG)/pins_bad.log 2>&1
	grep -q 'FLW-0933.*clk on M5 is 0.048 um across' $(CI_LOG)/pins_bad.log || { cat $(CI_LOG)/pins_bad.log; exit 1; }
	@echo "ci-pins: 273 pins placed; a 0.048 um clk pin refused"

# Gaps at short edges: the whole-die script and the sign-off run's own deck,
# each on a layout with every gap below its rule and on one with every gap at it.
ci-short-edges:
	python3 flow/scripts/short_edges_test.py --work $(CI_LOG)/short_edges
