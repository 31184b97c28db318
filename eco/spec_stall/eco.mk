# Metal-only ECO: EVENTS.SPEC_STALL and the revision in ID

ECO_NAME := spec_stall
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_CONFIG := signoff/bfe_spec_stall.toml
ECO_SIGNOFF_DIR := build/signoff/bfe-spec-stall

.PHONY: eco-source

# Copy the project without its build and history, apply the patches, and keep the copy's
# unchanged files as they were, so that content stamps downstream see only real changes
eco-source:
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	rsync -a --exclude=/build --exclude=/.git ./ $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	rsync -a --checksum --delete --exclude=/build $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); p = "$(ECO_SRC)/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; \
	  json.dump(d, open("$(ECO_DIR)/design.json", "w"), indent=2)'
	@echo "eco: $(ECO_SRC) holds the project with $(words $(ECO_PATCHES)) patches applied"

-include eco/$(ECO_NAME)/tests.mk

# The ECO's layout starts from release 2.0's final DEF, which must equal the release run's
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LOGS := $(ECO_FLOW)/logs
ECO_START_DEF := $(FINAL_DEF)
ECO_START_DIGEST := eco/$(ECO_NAME)/release_2.0_final_def.sha256
ECO_CONNECT_DEF := $(ECO_FLOW)/7_1_connect.def
ECO_DEF := $(ECO_FLOW)/7_final.def
ECO_ODB := $(ECO_FLOW)/7_final.odb
ECO_GDS := $(ECO_FLOW)/7_final.gds
ECO_NETLIST := $(ECO_FLOW)/7_final.v
ECO_SPEF := $(ECO_FLOW)/7_final.spef
ECO_USED := $(ECO_FLOW)/reports/eco_spares.txt

# The change is routed on M2 to M4 alone, so that it changes as few masks as it can, and
# branches start from a piece of the existing wire on those layers
ECO_SETTINGS := ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M4 ECO_ANCHOR_LAYERS="M2 M3 M4"

export ECO_RESULTS := $(ECO_FLOW)

.PHONY: eco-connect eco-layout eco-start-check-fault

# Write a stamp only when the hash of its inputs and settings changes
define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@{ sha256sum $(1); echo '$(FLOW_SETTINGS) $(ECO_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one ECO script, keep its log and show its progress lines
define eco_run
	$(ECO_SETTINGS) $(PNR_EXE) -exit $(1) 2>&1 | tee $(ECO_LOGS)/$(2).log | { grep -E '^(ECO|Extraction|Finish|Timing)|ERROR|^Error' || true; }; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# connections and routes of the change
$(ECO_STAMPS)/change.sha: $(FINAL_DEF) FORCE
	$(call eco_stamp,$(ECO_START_DEF) $(ECO_START_DIGEST) flow/config.mk flow/eco_spec_stall.tcl flow/eco_assemble.py)

$(ECO_DEF): SHELL := /bin/bash
$(ECO_DEF): $(ECO_STAMPS)/change.sha
	ECO_START_DEF=$(ECO_START_DEF) ECO_START_DIGEST=$(ECO_START_DIGEST) $(call eco_run,flow/eco_spec_stall.tcl,7_1_change)
	python3 flow/eco_assemble.py --connected $(ECO_CONNECT_DEF) --routed $(ECO_FLOW)/7_2_route.def \
	  --nets $(ECO_FLOW)/7_1_nets.txt --out $@

# database, netlist and extraction of release 2.1
$(ECO_ODB): SHELL := /bin/bash
$(ECO_ODB): $(ECO_DEF) flow/eco_spec_stall_final.tcl flow/extract.tcl
	$(call eco_run,flow/eco_spec_stall_final.tcl,7_3_final)
	EXTRACT_ODB=$(ECO_ODB) EXTRACT_SPEF=$(ECO_SPEF) $(call eco_run,flow/extract.tcl,7_4_extract)

# GDS merged from the ECO's DEF
$(ECO_STAMPS)/gds.sha: $(ECO_DEF) FORCE
	$(call eco_stamp,$(ECO_DEF) flow/config.mk flow/gds.py)

$(ECO_GDS): $(ECO_STAMPS)/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def_file=$(ECO_DEF) -rd gds_file=$@ \
	  2>&1 | tee $(ECO_LOGS)/7_5_gds.log | { grep -E '^GDS|ERROR|^Error' || true; }

eco-connect: $(ECO_DEF)

eco-layout: $(ECO_ODB) $(ECO_GDS)

# A start DEF with one changed byte must stop the ECO before it reads anything
ECO_FAULT_DIR := $(ECO_DIR)/start_fault
eco-start-check-fault: SHELL := /bin/bash
eco-start-check-fault:
	@mkdir -p $(ECO_FAULT_DIR)
	sed '0,/^DESIGN /s//DESIGN  /' $(ECO_START_DEF) > $(ECO_FAULT_DIR)/6_final.def
	! ECO_RESULTS=$(ECO_FAULT_DIR) ECO_START_DEF=$(ECO_FAULT_DIR)/6_final.def ECO_START_DIGEST=$(ECO_START_DIGEST) \
	  $(PNR_EXE) -exit flow/eco_spec_stall.tcl > $(ECO_FAULT_DIR)/change.log 2>&1
	grep -q "is not release 2.0's final DEF" $(ECO_FAULT_DIR)/change.log
	@echo "eco start check: the ECO stopped on a changed start DEF, as it must"

# Synthesis of the patched RTL in the copy, with its own build folder there
ECO_SYNTH_NETLIST := $(ECO_SRC)/build/synth/bfe_top.synth.v

.PHONY: eco-synth

eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth

# timing of release 2.1 on its extracted wires, with the paths through the change
ECO_REPORT := $(ECO_FLOW)/reports/7_eco_paths.rpt

$(ECO_REPORT): SHELL := /bin/bash
$(ECO_REPORT): $(ECO_ODB) flow/eco_spec_stall_report.tcl flow/corners.tcl flow/report.tcl $(SDC_FILES)
	$(call eco_run,flow/eco_spec_stall_report.tcl,7_6_report)

.PHONY: eco-report

eco-report: $(ECO_REPORT)

# Hand-off views of release 2.1, from the ECO's final layout, each timing view in a session of
# its own corner as for release 2.0
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_NAME := $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)
ECO_HANDOFF_COMMITTED := handoff/release_2.1
ECO_HANDOFF_TITLE := generated by make eco-handoff from the final layout of release 2.1
ECO_HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_NAME)_$(corner).lib)
ECO_HANDOFF_SMALL := $(ECO_HANDOFF_NAME).lef $(ECO_HANDOFF_LIBERTY) $(ECO_HANDOFF_NAME).sdc $(ECO_HANDOFF_DIR)/bumps.csv
ECO_HANDOFF_LARGE := $(ECO_HANDOFF_NAME).gds $(ECO_HANDOFF_NAME).v $(ECO_HANDOFF_NAME).spef
ECO_HANDOFF_INPUTS := $(ECO_ODB) flow/handoff_views.tcl scripts/tidy_view.py $(SDC_FILES) flow/config.mk

.PHONY: eco-handoff eco-handoff-commit eco-handoff-ir

# Run the view script in a session of its own: corner, views to write, log name
define eco_handoff_session
	@mkdir -p $(ECO_HANDOFF_DIR)/raw
	@echo "Handoff: $(2) at $(1)"
	@HANDOFF_CORNER=$(1) HANDOFF_VIEWS="$(2)" HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	HANDOFF_DIR=$(ECO_HANDOFF_DIR)/raw HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(ECO_ODB) \
	HANDOFF_SDC=$(SDC_FILE) HANDOFF_SPEF=$(ECO_SPEF) \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl 2>&1 \
	  | tee $(ECO_HANDOFF_DIR)/$(3).log | { grep -E '^Handoff|ERROR|^Error' || true; }
endef

$(ECO_HANDOFF_NAME)_%.lib: $(ECO_HANDOFF_INPUTS)
	$(call eco_handoff_session,$*,liberty,views_$*)
	python3 scripts/tidy_view.py --title "$(ECO_HANDOFF_TITLE)" lib $(ECO_HANDOFF_DIR)/raw/$(notdir $@) $@

$(ECO_HANDOFF_NAME).lef $(ECO_HANDOFF_NAME).sdc &: $(ECO_HANDOFF_INPUTS)
	$(call eco_handoff_session,SS,abstract constraints,views_top)
	python3 scripts/tidy_view.py --title "$(ECO_HANDOFF_TITLE)" lef $(ECO_HANDOFF_DIR)/raw/$(DESIGN_NAME).lef $(ECO_HANDOFF_NAME).lef
	python3 scripts/tidy_view.py --title "$(ECO_HANDOFF_TITLE)" sdc $(ECO_HANDOFF_DIR)/raw/$(DESIGN_NAME).sdc $(ECO_HANDOFF_NAME).sdc

$(ECO_HANDOFF_NAME).gds: $(ECO_GDS)
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

$(ECO_HANDOFF_NAME).v: $(ECO_ODB)
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_NETLIST) $@

$(ECO_HANDOFF_NAME).spef: $(ECO_ODB)
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_SPEF) $@

$(ECO_HANDOFF_DIR)/bumps.csv: $(BUMP_FILE)
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

eco-handoff: $(ECO_HANDOFF_SMALL) $(ECO_HANDOFF_LARGE)
	$(call check_views,$^)
	@echo "Handoff: $(words $^) views of release 2.1 written to $(ECO_HANDOFF_DIR)"

# IR drop of both rails at the workload's power and at the hand-off load, from the last whole
# sign-off run of release 2.1, named by the commit that it ran on
ECO_HANDOFF_IR := $(ECO_HANDOFF_DIR)/ir_drop.txt

$(ECO_HANDOFF_IR): $(ECO_SIGNOFF_DIR)/report.json scripts/ir_handoff.py
	@mkdir -p $(ECO_HANDOFF_DIR)
	python3 scripts/ir_handoff.py --factor $(IR_FACTOR) --max-pct $(IR_MAX_PCT) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!handoff' || echo ' with changes')" \
	  --out $@ $<

eco-handoff-ir: $(ECO_HANDOFF_IR)

# Copy the small views and the IR report into their own committed folder
eco-handoff-commit: $(ECO_HANDOFF_SMALL) $(ECO_HANDOFF_IR)
	@mkdir -p $(ECO_HANDOFF_COMMITTED)
	cp $^ $(ECO_HANDOFF_COMMITTED)/

# Own checks on release 2.1's layout, run in the copy so that the four-state reset run takes
# the patched RTL, its synthesis and the ECO's netlist. The scan chains, the clock tree and
# the spare groups are release 2.0's, which the ECO keeps.
ECO_CHECKS_DIR := $(abspath $(ECO_DIR)/checks)
ECO_OWN_CHECKS := check-scan check-scan-fault check-reset-x check-reset-x-fault check-slvt check-slvt-fault \
  check-ir check-ir-fault check-clock-leads check-clock-leads-fault

.PHONY: eco-check-own eco-check-views eco-signoff eco-release

eco-check-own: eco-source $(ECO_REPORT)
	@failed=""; \
	for target in $(ECO_OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) $$target CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    LAYOUT_NETLIST=$(abspath $(ECO_NETLIST)) SCAN_CHAIN_REPORT=$(abspath $(RESULTS_DIR)/reports/scan_chains.txt) \
	    SIGNOFF_REPORT=$(abspath $(ECO_SIGNOFF_DIR)/report.json) \
	    RESET_X_NETLISTS="$(abspath $(ECO_SYNTH_NETLIST)) $(abspath $(ECO_NETLIST))" \
	    MEMORY_CLOCK_REPORT=$(abspath $(ECO_FLOW)/reports/7_eco_memory_clocks.rpt) || failed="$$failed $$target"; \
	done; \
	for target in eco-check-spares eco-check-spares-fault; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco own checks failed:$$failed"; exit 1; fi; \
	echo "eco own checks passed"

# Release 2.1's views against its layout, and its abstract against release 2.0's
eco-check-views:
	$(MAKE) --no-print-directory check-liberty check-liberty-fault LIBERTY_CHECK_DIR=$(ECO_DIR)/hcheck \
	  LIBERTY_MODEL_DIR=$(ECO_HANDOFF_DIR) LIBERTY_FLAT_LAYOUT=$(ECO_ODB) LIBERTY_FLAT_SPEF=$(ECO_SPEF) \
	  LIBERTY_CONFIG=$(ECO_CONFIG)
	$(MAKE) --no-print-directory check-abstract check-abstract-fault ABSTRACT_DIR=$(ECO_DIR)/abscheck \
	  ABSTRACT_LEF=$(ECO_HANDOFF_NAME).lef FINAL_DEF=$(ECO_DEF)
	$(MAKE) --no-print-directory check-abstract-reference ABSTRACT_DIR=$(ECO_DIR)/abscheck \
	  ABSTRACT_LEF=$(ECO_HANDOFF_NAME).lef REFERENCE_LEF=$(HANDOFF_COMMITTED)/$(DESIGN_NAME).lef

# Sign off release 2.1 on a layout and views rebuilt from the sources, then the own checks
eco-signoff: eco-synth $(ECO_GDS) $(ECO_REPORT) eco-handoff
	@status=0; \
	$(SIGNOFF_CMD) run $(ECO_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/eco_signoff.log || status=1; \
	$(MAKE) --no-print-directory eco-check-own 2>&1 | tee build/eco_check_own.log || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-signoff: FAIL, see build/eco_signoff.log and build/eco_check_own.log"; fi; \
	exit $$status

# Release sign-off of release 2.1, then the own checks, the checks of its views, the mask list,
# the start check and the tests of the change on the patched copy
ECO_RELEASE_CHECKS := eco-check-own eco-check-views eco-mask-list eco-mask-list-fault eco-start-check-fault \
  eco-tests eco-tests-fault eco-tests-release2 eco-tests-netlist eco-tests-netlist-fault eco-handoff-ir

eco-release: eco-synth $(ECO_GDS) $(ECO_REPORT) eco-handoff
	@status=0; rm -f build/eco_release_checks.log; \
	$(SIGNOFF_CMD) run $(ECO_CONFIG) --release 2>&1 | tee build/eco_release.log || status=1; \
	for target in $(ECO_RELEASE_CHECKS); do \
	  echo "== $$target" | tee -a build/eco_release_checks.log; \
	  $(MAKE) --no-print-directory $$target 2>&1 | tee -a build/eco_release_checks.log || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-release: FAIL$${failed:+, checks failed:$$failed}"; exit 1; fi; \
	echo "eco-release: sign-off, own checks, view checks, mask list and tests of the change passed"

-include eco/$(ECO_NAME)/checks.mk
-include eco/$(ECO_NAME)/netlist.mk
