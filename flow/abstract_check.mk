# Abstract check against the final layout

HANDOFF_DIR ?= build/handoff
FINAL_DEF ?= build/flow/6_final.def
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
ABSTRACT_DIR := build/abscheck

# one manufacturing grid of the kit, in um
ABSTRACT_TOLERANCE := 0.001
ABSTRACT_BAND_LAYER := M7
ABSTRACT_CLOSED_LAYERS := M1 M2 M3 M4 M5 M6

ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(FINAL_DEF) --tolerance $(ABSTRACT_TOLERANCE) \
  --band-layer $(ABSTRACT_BAND_LAYER) --closed-layers "$(ABSTRACT_CLOSED_LAYERS)"

.PHONY: check-abstract check-abstract-fault

# Compare the views as they stand, because a rule here that rebuilt them could start the whole flow.
# Run make handoff first after the layout changes.
check-abstract:
	@mkdir -p $(ABSTRACT_DIR)
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_LEF) 2>&1 | tee $(ABSTRACT_DIR)/check_abstract.log

# the same check on a copy with a moved pin, a renamed pin and a shifted band, which must fail on exactly those
check-abstract-fault:
	@mkdir -p $(ABSTRACT_DIR)
	python3 tests/cases/abstract_fault/damage_abstract.py $(ABSTRACT_LEF) $(ABSTRACT_DIR)/fault.lef \
	  $(ABSTRACT_DIR)/fault_expected.txt
	@$(ABSTRACT_CHECK) --lef $(ABSTRACT_DIR)/fault.lef > $(ABSTRACT_DIR)/check_abstract_fault.log 2>&1; \
	status=$$?; cat $(ABSTRACT_DIR)/check_abstract_fault.log; \
	if [ $$status -ne 1 ]; then echo "Abstract fault: FAIL, the check exited with $$status, not 1 for mismatches"; exit 1; fi
	@LC_ALL=C sort $(ABSTRACT_DIR)/fault_expected.txt > $(ABSTRACT_DIR)/fault_expected.sorted
	@sed -n 's/^Abstract: MISMATCH \([^:]*\):.*/\1/p' $(ABSTRACT_DIR)/check_abstract_fault.log | LC_ALL=C sort -u \
	  > $(ABSTRACT_DIR)/fault_found.txt
	@if diff $(ABSTRACT_DIR)/fault_expected.sorted $(ABSTRACT_DIR)/fault_found.txt; then \
	  echo "Abstract fault: PASS, the check failed on exactly the damaged items ($$(paste -sd, $(ABSTRACT_DIR)/fault_found.txt))"; \
	else \
	  echo "Abstract fault: FAIL, the check's mismatches differ from the damage (expected <, found >)"; exit 1; \
	fi
