# Checks run by continuous integration (make ci) and by hand

CI_STEPS := model bench xsim flow ports early floorplan
CI_LOG   := build/ci

.PHONY: ci ci-model ci-bench ci-xsim ci-flow ci-ports ci-early ci-floorplan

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
