# Continuous integration: the model and its cases, the bench with mutants,
# the formal proof of the ingress survivor, then the flow through global
# placement with the early sign-off check and the floorplan check, for
# each grade, and the ECO configurations' lock check. CI runs this through
# .ci/run.

CI_STEPS := ci-model ci-signoff ci-formal ci-flow ci-pins ci-grade ci-eco

.PHONY: ci ci-model ci-signoff ci-formal ci-pins ci-grade ci-eco

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-formal: check-formal check-formal-fault

ci-signoff:
	signoff run signoff/sfa.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/sfa.ci

# sfa's placed pins against the pin file
ci-pins:
	$(MAKE) --no-print-directory check-pins PINS_STAGE=3_2_scan_stitch

# The 1.25 GHz grade's design description and constraints, its placement
# with the early check, and its pins against sfa's
ci-grade:
	signoff run signoff/sfa_1g25.toml --only lock,design -j $(NUM_CORES) --out build/signoff/sfa_1g25.ci
	$(MAKE) --no-print-directory ci-flow GRADE=sfa_1g25
	$(MAKE) --no-print-directory check-pins GRADE=sfa_1g25 PINS_STAGE=3_2_scan_stitch

# The ECO configurations against the locked limits
ci-eco:
	signoff run signoff/sfa_eco1.toml --only lock -j $(NUM_CORES) --out build/signoff/sfa_eco1.ci
	signoff run signoff/sfa_1g25_eco1.toml --only lock -j $(NUM_CORES) --out build/signoff/sfa_1g25_eco1.ci
