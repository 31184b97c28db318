# Hand-off views for the SoC top

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_SIGNOFF := build/signoff/bfe
HANDOFF_NAME := $(HANDOFF_DIR)/$(DESIGN_NAME)

# libraries of each corner
HANDOFF_LIBS_SS = $(SLOW_LIB_FILES)
HANDOFF_LIBS_TT = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
HANDOFF_LIBS_FF = $(FAST_LIB_FILES)

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SPEF := $(HANDOFF_LIBERTY:.lib=.spef)
HANDOFF_IR := $(HANDOFF_DIR)/ir_drop.txt $(HANDOFF_DIR)/ir_VDD.log $(HANDOFF_DIR)/ir_VSS.log
HANDOFF_FILES := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_NAME).v $(HANDOFF_SPEF) \
  $(HANDOFF_NAME).sdc $(HANDOFF_DIR)/bumps.csv $(HANDOFF_IR)

HANDOFF_SCRIPT_INPUTS := $(FINAL_DEF) flow/handoff_views.tcl $(SDC_FILES) flow/config.mk $(wildcard $(HANDOFF_SIGNOFF)/report.json)

.PHONY: handoff

# Check that every view is there and holds something
handoff: $(HANDOFF_FILES)
	@missing=0; \
	for file in $^; do \
	  if [ -s $$file ]; then \
	    printf 'Handoff: %-40s %12d bytes\n' $$file $$(stat -c %s $$file); \
	  else \
	    echo "Handoff: $$file is missing or empty"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "Handoff: FAIL, $$missing of $(words $^) views missing or empty"; exit 1; fi; \
	echo "Handoff: all $(words $^) views written to $(HANDOFF_DIR)"

# Run the view script in a session of its own: corner, views to write, log name
define handoff_session
	@mkdir -p $(HANDOFF_DIR)
	@echo "Handoff: $(2) at $(1)"
	@HANDOFF_CORNER=$(1) HANDOFF_VIEWS="$(2)" HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(FINAL_ODB) \
	HANDOFF_SDC=$(SDC_FILE) HANDOFF_SPEF_DIR=$(HANDOFF_SIGNOFF)/parasitics \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/$(3).log | { grep -E '^Handoff|ERROR|^Error' || true; }
endef

# timing model and parasitics, one corner a session
$(HANDOFF_NAME)_%.lib $(HANDOFF_NAME)_%.spef &: $(HANDOFF_SCRIPT_INPUTS)
	$(call handoff_session,$*,liberty,views_$*)

# abstract and delivered constraints, on the slow corner's parasitics
$(HANDOFF_NAME).lef $(HANDOFF_NAME).sdc &: $(HANDOFF_NAME)_SS.spef $(HANDOFF_SCRIPT_INPUTS)
	$(call handoff_session,SS,abstract constraints,views_top)

# layout and netlist as the flow wrote them
$(HANDOFF_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_NAME).v: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/6_final.v $@

$(HANDOFF_DIR)/bumps.csv: $(BUMP_FILE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# IR drop of both rails at the workload's power and at the hand-off load
$(HANDOFF_DIR)/ir_drop.txt: $(HANDOFF_SIGNOFF)/report.json scripts/ir_handoff.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/ir_handoff.py --factor $(IR_FACTOR) --max-pct $(IR_MAX_PCT) --out $@ $<

$(HANDOFF_DIR)/ir_%.log: $(HANDOFF_SIGNOFF)/ir/%.log
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
