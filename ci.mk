# Continuous integration

CI_OUT := $(LAYOUT_BUILD)/ci

# Threads of each layout's flow in CI, where the two layouts are placed side by side
CI_LAYOUT_THREADS ?= 6

.PHONY: ci ci-model ci-bench ci-bench-l4 ci-equiv ci-early ci-layout ci-layouts ci-flows ci-short

# reference model checks
ci-model:
	python3 model/check_eigen.py
	python3 model/check_imaging.py
	python3 model/check_float.py

# design, bench, coverage and mutants on the RTL at the 1.2 GHz grade's period, then design and bench at 1.0 GHz
ci-bench:
	$(SIGNOFF_CMD) run signoff/bfe_fast.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-bench
	$(SIGNOFF_CMD) run signoff/bfe.toml --only lock,design,bench --out $(CI_OUT)/signoff-bench-1g0

# the derivative's lock, design and bench with its own package, and the package against the locked one
ci-bench-l4: check-bench-package check-bench-package-fault
	$(SIGNOFF_CMD) run signoff/bfe_l4.toml --only lock,design,bench --out $(CI_OUT)/signoff-bench-l4

# the last netlist of the flow through placement against the RTL
ci-equiv: $(PLACED_ODB)
	$(EQUIV_CMD) $(RESULTS_DIR)/3_place.v $(LAYOUT_BUILD)/eqcheck

# constraints and taps on the placed database
ci-early: $(PLACED_ODB)
	$(SIGNOFF_CMD) run signoff/$(firstword $(SIGNOFF_CONFIGS)).toml --early $(PLACED_DEF) --out $(CI_OUT)/signoff-early

# The layout steps through placement, each after the placed database
ci-layout: place ci-equiv ci-early check-floorplan check-floorplan-fault

# Both layouts through placement side by side, each on its own build folder and share of the threads
ci-layouts:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-layout-bfe ci-layout-bfe_l4

ci-layout-%:
	$(MAKE) --no-print-directory LAYOUT=$* THREADS=$(CI_LAYOUT_THREADS) ci-layout

# the mutants and bench runs, then both layouts once the mutants have freed their cores
ci-flows:
	$(MAKE) --no-print-directory ci-bench
	$(MAKE) --no-print-directory ci-layouts

# the directed tests, then the derivative's bench
ci-short:
	$(MAKE) --no-print-directory tests
	$(MAKE) --no-print-directory ci-bench-l4

# Run the planted faults of the statistics clear, which take most of CI's time on a few threads, beside
# the mutants and layouts and beside the directed tests, each with its output kept together
ci: ci-model
	$(MAKE) --no-print-directory -j3 --output-sync=target tests-fault ci-flows ci-short
	@echo "CI: every step passed"
