# Checks of the hand-off views

LIBERTY_CHECK_DIR ?= build/hcheck
LIBERTY_CORNERS ?= SS FF
LIBERTY_MODEL_DIR ?= $(HANDOFF_DIR)
LIBERTY_FLAT_LAYOUT ?= $(FINAL_ODB)
LIBERTY_FLAT_SPEF ?= $(HANDOFF_SPEF_SOURCE)
LIBERTY_CONFIG ?= signoff/bfe_fast.toml
LIBERTY_MODE ?= func
LIBERTY_SDC ?= $(SDC_FILE)
LIBERTY_GROUPS ?= spec_* map_* apb_p* scan_*
LIBERTY_THREADS ?= 4
LIBERTY_STA ?= sta

# Allow 3 ps between the model's and the flat slack of a port. On one layout and its parasitics the two
# differ by at most 1.8 ps, from the model's table interpolation and its pin capacitance standing in for
# the port wire, and 3 ps stays well under the 8 ps hold uncertainty.
LIBERTY_TOLERANCE ?= 3

# on-chip variation that the top applies to every cell, the model included
LIBERTY_OCV ?= 0.05

LIBERTY_LIMITS = $(LIBERTY_CHECK_DIR)/limits_$(LIBERTY_MODE).tcl
LIBERTY_FAULT_DIR = $(LIBERTY_CHECK_DIR)/fault

.PHONY: check-liberty check-liberty-fault liberty-limits

liberty-limits:
	@mkdir -p $(LIBERTY_CHECK_DIR)
	python3 scripts/check_liberty.py limits --mode $(LIBERTY_MODE) --out $(LIBERTY_LIMITS) $(LIBERTY_CONFIG)

# Time the flat layout at one corner: corner
define liberty_flat
	@mkdir -p $(LIBERTY_CHECK_DIR)/$(1)
	@LIBERTY_SIDE=flat LIBERTY_CORNER=$(1) LIBERTY_RESULT=$(LIBERTY_CHECK_DIR)/$(1)/flat.tsv \
	LIBERTY_GROUPS='$(LIBERTY_GROUPS)' LIBERTY_CELL_LIBS="$(HANDOFF_LIBS_$(1))" \
	LIBERTY_FLAT_LAYOUT=$(LIBERTY_FLAT_LAYOUT) LIBERTY_FLAT_SPEF=$(LIBERTY_FLAT_SPEF) LIBERTY_SDC=$(LIBERTY_SDC) \
	  $(PNR_EXE) -threads $(LIBERTY_THREADS) -exit scripts/check_liberty.tcl 2>&1 \
	  | tee $(LIBERTY_CHECK_DIR)/$(1)/flat.log | { grep -E '^Liberty|ERROR|^Error' || true; }
endef

# Time a model in its wrapper at one corner: corner, model, result
define liberty_model
	@mkdir -p $(dir $(3))
	@LIBERTY_SIDE=model LIBERTY_CORNER=$(1) LIBERTY_RESULT=$(3) LIBERTY_MODEL=$(2) LIBERTY_CELL=$(DESIGN_NAME) \
	LIBERTY_GROUPS='$(LIBERTY_GROUPS)' LIBERTY_CELL_LIBS="$(HANDOFF_LIBS_$(1))" LIBERTY_LIMITS=$(LIBERTY_LIMITS) \
	LIBERTY_FLAT_RESULT=$(LIBERTY_CHECK_DIR)/$(1)/flat.tsv LIBERTY_OCV=$(LIBERTY_OCV) \
	  $(LIBERTY_STA) -no_splash -threads $(LIBERTY_THREADS) -exit scripts/check_liberty.tcl 2>&1 \
	  | tee $(3:.tsv=.log) | { grep -E '^Liberty|^Error|^Warning' || true; }
endef

LIBERTY_CORNER_TARGETS = $(addprefix liberty-corner-,$(LIBERTY_CORNERS))
.PHONY: $(LIBERTY_CORNER_TARGETS)

# Copy the current model of a corner, and time it and the flat layout
$(LIBERTY_CORNER_TARGETS): liberty-corner-%: liberty-limits
	@mkdir -p $(LIBERTY_CHECK_DIR)/$*
	cp $(LIBERTY_MODEL_DIR)/$(DESIGN_NAME)_$*.lib $(LIBERTY_CHECK_DIR)/$(DESIGN_NAME)_$*.lib
	$(call liberty_flat,$*)
	$(call liberty_model,$*,$(LIBERTY_CHECK_DIR)/$(DESIGN_NAME)_$*.lib,$(LIBERTY_CHECK_DIR)/$*/model.tsv)

# model against flat slack of every port group at every corner
check-liberty: $(LIBERTY_CORNER_TARGETS)
	python3 scripts/check_liberty.py compare --tolerance $(LIBERTY_TOLERANCE) --groups '$(LIBERTY_GROUPS)' \
	  $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner):$(LIBERTY_CHECK_DIR)/$(corner)/flat.tsv:$(LIBERTY_CHECK_DIR)/$(corner)/model.tsv) \
	  | tee $(LIBERTY_CHECK_DIR)/compare.log

# Compare one model with the slow corner's flat timing: model result, log
define liberty_compare_slow
python3 scripts/check_liberty.py compare --tolerance $(LIBERTY_TOLERANCE) --groups '$(LIBERTY_GROUPS)' \
	  --corner SS:$(LIBERTY_CHECK_DIR)/SS/flat.tsv:$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

# The same check on the slow model with the map_tvalid clock-to-output tables scaled by 1.05, and with
# the spec_valid setup arc removed, each of which must fail on that port. The undamaged model must
# pass those two ports first, or the demonstration shows nothing.
check-liberty-fault: liberty-limits
	@mkdir -p $(LIBERTY_FAULT_DIR)
	cp $(LIBERTY_MODEL_DIR)/$(DESIGN_NAME)_SS.lib $(LIBERTY_FAULT_DIR)/$(DESIGN_NAME)_SS.lib
	$(call liberty_flat,SS)
	$(call liberty_model,SS,$(LIBERTY_FAULT_DIR)/$(DESIGN_NAME)_SS.lib,$(LIBERTY_FAULT_DIR)/intact/model.tsv)
	-$(call liberty_compare_slow,$(LIBERTY_FAULT_DIR)/intact/model.tsv,$(LIBERTY_FAULT_DIR)/intact.log)
	! grep -E '^FAIL .*(map_tvalid differs|spec_valid is timed)' $(LIBERTY_FAULT_DIR)/intact.log

	python3 tests/cases/liberty_fault/damage_model.py --pin map_tvalid --timing-type rising_edge --scale 1.05 \
	  $(LIBERTY_FAULT_DIR)/$(DESIGN_NAME)_SS.lib $(LIBERTY_FAULT_DIR)/scaled.lib
	$(call liberty_model,SS,$(LIBERTY_FAULT_DIR)/scaled.lib,$(LIBERTY_FAULT_DIR)/scaled/model.tsv)
	! $(call liberty_compare_slow,$(LIBERTY_FAULT_DIR)/scaled/model.tsv,$(LIBERTY_FAULT_DIR)/scaled.log)
	grep -q '^FAIL map_\* SS setup: map_tvalid differs' $(LIBERTY_FAULT_DIR)/scaled.log
	grep -q '^FAIL map_\* SS hold: map_tvalid differs' $(LIBERTY_FAULT_DIR)/scaled.log

	python3 tests/cases/liberty_fault/damage_model.py --pin spec_valid --timing-type setup_rising --remove \
	  $(LIBERTY_FAULT_DIR)/$(DESIGN_NAME)_SS.lib $(LIBERTY_FAULT_DIR)/removed.lib
	$(call liberty_model,SS,$(LIBERTY_FAULT_DIR)/removed.lib,$(LIBERTY_FAULT_DIR)/removed/model.tsv)
	! $(call liberty_compare_slow,$(LIBERTY_FAULT_DIR)/removed/model.tsv,$(LIBERTY_FAULT_DIR)/removed.log)
	grep -q '^FAIL spec_\* SS setup: spec_valid is timed flat and not through the model' $(LIBERTY_FAULT_DIR)/removed.log
	@echo "liberty fault: the check failed on the scaled map_tvalid arcs and on the removed spec_valid setup arc, as it must"
