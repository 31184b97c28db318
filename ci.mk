# Continuous integration

CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-equiv ci-early ci-eco-bench ci-signoff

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

# release 1.1: the same checks on the patched RTL
ci-eco-bench: eco-source
	$(SIGNOFF_CMD) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-eco-bench

# Run both releases' checks side by side, each with its output kept together, because the mutant
# runs take most of CI's time and each uses about half of the cores
ci-signoff: eco-source
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-bench ci-eco-bench

ci: ci-model ci-signoff tests eco-tests place ci-equiv ci-early check-floorplan check-floorplan-fault
	@echo "CI: every step passed"
