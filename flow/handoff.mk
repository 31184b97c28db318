# Hand-off views for the SoC top

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_NAME := $(HANDOFF_DIR)/$(DESIGN_NAME)
# Parasitics of the final layout as the sign-off extracts them, so that the views and the sign-off read the
# same extraction. Its three corner files are equal, because the kit has one set of extraction rules.
HANDOFF_EXTRACT_DIR := build/signoff/extract
HANDOFF_SPEF_SOURCE := $(HANDOFF_EXTRACT_DIR)/parasitics/SS.spef
HANDOFF_SIGNOFF := build/signoff/bfe_fast

# committed copies of the small views, which the sign-off holds equal to those just built
HANDOFF_COMMITTED := handoff/release_4.0

# libraries of each corner
HANDOFF_LIBS_SS = $(SLOW_LIB_FILES)
HANDOFF_LIBS_TT = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
HANDOFF_LIBS_FF = $(FAST_LIB_FILES)

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SMALL := $(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_NAME).sdc $(HANDOFF_NAME)_fast.sdc $(HANDOFF_DIR)/bumps.csv
HANDOFF_LARGE := $(HANDOFF_NAME).gds $(HANDOFF_NAME).v $(HANDOFF_NAME).spef
HANDOFF_IR := $(HANDOFF_DIR)/ir_drop.txt

HANDOFF_SCRIPT_INPUTS := $(FINAL_DEF) $(HANDOFF_SPEF_SOURCE) flow/handoff_views.tcl scripts/tidy_view.py $(SDC_FILES) \
  flow/config.mk

.PHONY: handoff handoff-views handoff-commit

# Check that every view is there and holds something
define check_views
	@missing=0; \
	for file in $(1); do \
	  if [ -s $$file ]; then \
	    printf 'Handoff: %-40s %12d bytes\n' $$file $$(stat -c %s $$file); \
	  else \
	    echo "Handoff: $$file is missing or empty"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "Handoff: FAIL, $$missing of $(words $(1)) views missing or empty"; exit 1; fi
endef

# views of the final layout, which the sign-off run compares with the committed ones
handoff-views: $(HANDOFF_SMALL) $(HANDOFF_LARGE)
	$(call check_views,$^)
	@echo "Handoff: $(words $^) views of the final layout written to $(HANDOFF_DIR)"

# every view, with the IR report of the last whole sign-off run
handoff: handoff-views $(HANDOFF_IR)
	$(call check_views,$(HANDOFF_IR))
	@echo "Handoff: all views and the IR report written to $(HANDOFF_DIR)"

# Copy the small views and the IR report into the committed folder
handoff-commit: $(HANDOFF_SMALL) $(HANDOFF_IR)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/

# Run the view script in a session of its own: corner, views to write, log name, and the constraints
# (the layout's by default)
define handoff_session
	@mkdir -p $(HANDOFF_DIR)
	@echo "Handoff: $(2) at $(1)"
	@HANDOFF_CORNER=$(1) HANDOFF_VIEWS="$(2)" HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	HANDOFF_DIR=$(HANDOFF_DIR)/raw$(4) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(FINAL_ODB) \
	HANDOFF_SDC=$(or $(5),$(SDC_FILE)) HANDOFF_SPEF=$(HANDOFF_SPEF_SOURCE) \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/$(3).log | { grep -E '^Handoff|ERROR|^Error' || true; }
endef

# the sign-off's extraction of the final layout
$(HANDOFF_SPEF_SOURCE): $(FINAL_DEF)
	$(SIGNOFF_CMD) run signoff/bfe_fast.toml --only parasitics --out $(HANDOFF_EXTRACT_DIR)

# timing model, one corner a session
$(HANDOFF_NAME)_%.lib: $(HANDOFF_SCRIPT_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/raw
	$(call handoff_session,$*,liberty,views_$*)
	python3 scripts/tidy_view.py lib $(HANDOFF_DIR)/raw/$(notdir $@) $@

# abstract and the constraints of the 1.2 GHz grade, which the layout was built with
$(HANDOFF_NAME).lef $(HANDOFF_NAME)_fast.sdc &: $(HANDOFF_SCRIPT_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/raw
	$(call handoff_session,SS,abstract constraints,views_top)
	python3 scripts/tidy_view.py lef $(HANDOFF_DIR)/raw/$(DESIGN_NAME).lef $(HANDOFF_NAME).lef
	python3 scripts/tidy_view.py sdc $(HANDOFF_DIR)/raw/$(DESIGN_NAME).sdc $(HANDOFF_NAME)_fast.sdc

# constraints of the 1.0 GHz grade
$(HANDOFF_NAME).sdc: $(HANDOFF_SCRIPT_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/raw_1g0
	$(call handoff_session,SS,constraints,views_sdc_1g0,_1g0,$(SDC_FILE_1G0))
	python3 scripts/tidy_view.py sdc $(HANDOFF_DIR)/raw_1g0/$(DESIGN_NAME).sdc $@

# layout, netlist and parasitics as the flow wrote them
$(HANDOFF_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_NAME).v: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/6_final.v $@

$(HANDOFF_NAME).spef: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF_SOURCE) $@

$(HANDOFF_DIR)/bumps.csv: $(BUMP_FILE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# IR drop of both rails at the workload's power and at the hand-off load, from the last
# whole sign-off run, named by the commit that it ran on
$(HANDOFF_IR): $(HANDOFF_SIGNOFF)/report.json scripts/ir_handoff.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/ir_handoff.py --factor $(IR_FACTOR) --max-pct $(IR_MAX_PCT) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!handoff' || echo ' with changes')" \
	  --out $@ $<
