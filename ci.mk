# Continuous integration

CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-equiv ci-early ci-signoff ci-layout ci-rest

# reference model checks
ci-model:
	python3 model/check_eigen.py
	python3 model/check_imaging.py
	python3 model/check_float.py

# design, bench, coverage and mutants on the RTL at the 1.2 GHz grade's period, then design and bench at 1.0 GHz
ci-bench:
	$(SIGNOFF_CMD) run signoff/bfe_fast.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-bench
	$(SIGNOFF_CMD) run signoff/bfe.toml --only lock,design,bench --out $(CI_OUT)/signoff-bench-1g0

# the last netlist of the flow through placement against the RTL
ci-equiv: $(PLACED_ODB)
	$(EQUIV_CMD) $(RESULTS_DIR)/3_place.v

# constraints and taps on the placed database
ci-early: $(PLACED_ODB)
	$(SIGNOFF_CMD) run signoff/bfe_fast.toml --early $(PLACED_DEF) --out $(CI_OUT)/signoff-early

# Run the mutants beside the planted faults of the statistics clear, with each one's output kept
# together, because the two take most of CI's time and each uses about half of the cores
ci-signoff:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-bench tests-fault

# The layout steps through placement, each after the placed database
ci-layout: place ci-equiv ci-early check-floorplan check-floorplan-fault

# Run the directed tests, which simulate one run at a time, beside the layout steps, which take
# the flow's threads, so that the two share the cores
ci-rest:
	$(MAKE) --no-print-directory -j2 --output-sync=target tests ci-layout

ci: ci-model ci-signoff ci-rest
	@echo "CI: every step passed"
