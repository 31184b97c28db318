# Continuous integration

CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-equiv ci-early ci-eco

# reference model checks
ci-model:
	python3 model/check_eigen.py
	python3 model/check_imaging.py
	python3 model/check_float.py

# design, bench, coverage and mutants on the RTL
ci-bench:
	$(SIGNOFF_CMD) run signoff/bfe.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-bench

# the last netlist of the flow through placement against the RTL
ci-equiv: $(PLACED_ODB)
	$(EQUIV_CMD) $(RESULTS_DIR)/3_place.v

# constraints and taps on the placed database
ci-early: $(PLACED_ODB)
	$(SIGNOFF_CMD) run signoff/bfe.toml --early $(PLACED_DEF) --out $(CI_OUT)/signoff-early

# release 1.1: design, bench and coverage on the patched RTL, and the directed tests of the change
ci-eco: eco-tests
	$(SIGNOFF_CMD) run $(ECO_CONFIG) --only lock,design,bench,coverage --out $(CI_OUT)/signoff-eco-bench

ci: ci-model ci-bench tests place ci-equiv ci-early check-floorplan check-floorplan-fault ci-eco
	@echo "CI: every step passed"
