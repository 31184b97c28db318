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

# The abstract of this release must equal the reference that the SoC top has wired, below each file's title line.
# Release 3.0 drops into release 2.1's slot.
REFERENCE_LEF ?= handoff/release_2.1/bfe_top.lef

.PHONY: check-abstract-reference check-abstract-reference-fault

check-abstract-reference:
	@mkdir -p $(ABSTRACT_DIR)
	@if diff <(tail -n +2 $(REFERENCE_LEF)) <(tail -n +2 $(ABSTRACT_LEF)) > $(ABSTRACT_DIR)/reference.diff; then \
	  echo "Abstract: $(ABSTRACT_LEF) equals $(REFERENCE_LEF) below the title line"; \
	else \
	  echo "Abstract: FAIL, $(ABSTRACT_LEF) differs from $(REFERENCE_LEF):"; head -20 $(ABSTRACT_DIR)/reference.diff; exit 1; \
	fi

# the same comparison on a copy with one pin moved by 1 um, which must fail
check-abstract-reference-fault:
	@mkdir -p $(ABSTRACT_DIR)/reference_fault
	python3 tests/cases/abstract_fault/damage_abstract.py --move-only \
	  $(ABSTRACT_LEF) $(ABSTRACT_DIR)/reference_fault/moved_pin.lef $(ABSTRACT_DIR)/reference_fault/expected.txt
	@if $(MAKE) --no-print-directory check-abstract-reference ABSTRACT_LEF=$(ABSTRACT_DIR)/reference_fault/moved_pin.lef \
	    ABSTRACT_DIR=$(ABSTRACT_DIR)/reference_fault > $(ABSTRACT_DIR)/reference_fault/check.log 2>&1; then \
	  cat $(ABSTRACT_DIR)/reference_fault/check.log; echo "Abstract reference fault: FAIL, a moved pin passed"; exit 1; \
	fi
	@grep -q '^Abstract: FAIL' $(ABSTRACT_DIR)/reference_fault/check.log
	@grep -c 'RECT' $(ABSTRACT_DIR)/reference_fault/reference.diff | grep -qx 2
	@echo "Abstract reference fault: PASS, the comparison failed on the moved pin (spec_valid, 1 um north) alone"
