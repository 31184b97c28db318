# Pomfret-BFE build

# Layout to build: bfe (two lanes, signed off at 1.2 and 1.0 GHz) or bfe_l4 (the four-lane derivative).
# Each has its own settings and build folder.
LAYOUT ?= bfe
LAYOUT_CONFIGS := bfe=flow/config.mk bfe_l4=flow/l4/config.mk
LAYOUT_CONFIG := $(patsubst $(LAYOUT)=%,%,$(filter $(LAYOUT)=%,$(LAYOUT_CONFIGS)))
ifeq ($(LAYOUT_CONFIG),)
$(error LAYOUT must be bfe or bfe_l4, not $(LAYOUT))
endif

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include flow/config.mk
ifneq ($(LAYOUT_CONFIG),flow/config.mk)
include $(LAYOUT_CONFIG)
endif
FLOW_CONFIG_FILES := $(sort flow/config.mk $(LAYOUT_CONFIG))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export SYNTH_NETLIST
OPENROAD_BIN ?= openroad
export RESULTS_DIR := $(LAYOUT_BUILD)/flow
LOGS := $(RESULTS_DIR)/logs
STAMPS := $(RESULTS_DIR)/stamps
FLOW_VARS := $(sort $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' $(FLOW_CONFIG_FILES)))
FLOW_SETTINGS := $(foreach name,$(FLOW_VARS),$(name)=$($(name)))

RTL_FILES := $(wildcard rtl/*.sv)
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
FLOORPLAN_DEF := $(RESULTS_DIR)/2_1_floorplan.def
PDN_ODB := $(RESULTS_DIR)/2_2_pdn.odb
PLACED_ODB := $(RESULTS_DIR)/3_place.odb
PLACED_DEF := $(RESULTS_DIR)/3_place.def
CTS_ODB := $(RESULTS_DIR)/4_cts.odb
ROUTED_ODB := $(RESULTS_DIR)/5_route.odb
ECO_ODB := $(RESULTS_DIR)/5_eco.odb
FINAL_ODB := $(RESULTS_DIR)/6_final.odb
FINAL_DEF := $(RESULTS_DIR)/6_final.def
FINAL_GDS := $(RESULTS_DIR)/6_final.gds

.PHONY: all synth floorplan place cts route eco finish gds signoff release check-floorplan check-floorplan-fault early picture \
  path-classes check-extract-fault \
  bench model FORCE
.DELETE_ON_ERROR:

all: check-floorplan

# Write a stamp only when the hash of its inputs and settings changes, so that a stage
# reruns on a change of content and never on a touched date.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1); echo '$(FLOW_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage script, keep its log and show its progress lines
define run_stage
	$(PNR_EXE) -exit $(1) 2>&1 | tee $(LOGS)/$(2).log | { grep -E '^(Floorplan|Power grid|Scan|Placement|Clock tree|Routing|Extraction|ECO|Finish|Timing|Path classes)|ERROR|^Error' || true; }
endef

# synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_FILE) $(SDC_FILES) $(wildcard tools/synth.tcl) $(TOOLS_MK))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(SYNTH_CMD)

synth: $(SYNTH_NETLIST)

# floorplan, taps, pins and the M7 reservation
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/load.tcl flow/floorplan.tcl flow/pins.tcl $(PIN_REFERENCE_LEF))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

# bump map for the die
$(BUMP_FILE): $(FLOORPLAN_DEF) scripts/make_bumps.tcl
	tclsh scripts/make_bumps.tcl $(FLOORPLAN_DEF) $(BUMP_PITCH) $(BUMP_PAD) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# power grid
$(STAMPS)/pdn.sha: $(FLOORPLAN_DEF) $(BUMP_FILE) FORCE
	$(call stamp,$(RESULTS_DIR)/2_1_floorplan.odb $(BUMP_FILE) $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/load.tcl flow/pdn.tcl)

$(PDN_ODB): $(STAMPS)/pdn.sha
	$(call run_stage,flow/pdn.tcl,2_2_pdn)

floorplan: $(PDN_ODB)

# scan, placement and repair
$(STAMPS)/place.sha: $(PDN_ODB) FORCE
	$(call stamp,$(PDN_ODB) $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/load.tcl flow/scan.tcl flow/spares.tcl flow/gates.tcl flow/place.tcl)

$(PLACED_ODB): $(STAMPS)/place.sha
	$(call run_stage,flow/place.tcl,3_place)

place: $(PLACED_ODB)

# clock trees, memory clocks and repair at both corners
$(STAMPS)/cts.sha: $(PLACED_ODB) FORCE
	$(call stamp,$(PLACED_ODB) $(SDC_FILES) $(TOOLS_MK) $(FLOW_CONFIG_FILES) flow/corners.tcl flow/gates.tcl flow/memory_clocks.tcl flow/report.tcl flow/spares.tcl flow/cts.tcl)

$(CTS_ODB): $(STAMPS)/cts.sha
	$(call run_stage,flow/cts.tcl,4_cts)

cts: $(CTS_ODB)

# global route, repair, decoupling cells and detailed route
$(STAMPS)/route.sha: $(CTS_ODB) FORCE
	$(call stamp,$(CTS_ODB) $(BUMP_FILE) $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/corners.tcl flow/gates.tcl flow/memory_clocks.tcl flow/report.tcl flow/route.tcl)

$(ROUTED_ODB): $(STAMPS)/route.sha
	$(call run_stage,flow/route.tcl,5_route)

route: $(ROUTED_ODB)

# repair on the extracted wires of the routed layout, with its figures before and after
$(STAMPS)/eco.sha: $(ROUTED_ODB) FORCE
	$(call stamp,$(ROUTED_ODB) $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/corners.tcl flow/gates.tcl flow/memory_clocks.tcl flow/report.tcl flow/extract.tcl \
	  flow/eco.tcl flow/eco_report.tcl)

$(ECO_ODB): $(STAMPS)/eco.sha
	EXTRACT_ODB=$(ROUTED_ODB) EXTRACT_SPEF=$(RESULTS_DIR)/5_route.spef $(call run_stage,flow/extract.tcl,5_eco_extract)
	$(call run_stage,flow/eco.tcl,5_eco)
	EXTRACT_ODB=$@ EXTRACT_SPEF=$(RESULTS_DIR)/5_eco.spef $(call run_stage,flow/extract.tcl,5_eco_extract_after)
	$(call run_stage,flow/eco_report.tcl,5_eco_report)

eco: $(ECO_ODB)

# fill, final database, DEF and netlist, and timing on extracted wires
$(STAMPS)/finish.sha: $(ECO_ODB) FORCE
	$(call stamp,$(ECO_ODB) $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/corners.tcl flow/gates.tcl flow/memory_clocks.tcl flow/report.tcl flow/finish.tcl)

$(FINAL_DEF): $(STAMPS)/finish.sha
	$(call run_stage,flow/finish.tcl,6_final)

finish: $(FINAL_DEF)

# GDS merged from the final DEF and the cells' layouts
$(STAMPS)/gds.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(FLOW_CONFIG_FILES) flow/gds.py)

$(FINAL_GDS): $(STAMPS)/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  2>&1 | tee $(LOGS)/6_gds.log | { grep -E '^GDS|ERROR|^Error' || true; }

gds: $(FINAL_GDS)

# Run the whole sign-off of both modes at every corner of both grades on one layout and views
# rebuilt from the sources, then the own checks, and fail when any fails
signoff: $(FINAL_GDS) handoff-views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_CMD) run signoff/$$config.toml $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_$$config.log || status=1; \
	done; \
	$(MAKE) --no-print-directory check-own 2>&1 | tee build/check_own.log || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see build/signoff_*.log and build/check_own.log"; fi; \
	exit $$status

# Run the release sign-off of both grades once on a layout and views rebuilt from the sources, then
# the own checks, the checks of the views against the layout and the IR report, and fail when any fails
RELEASE_CHECKS := check-own check-liberty check-liberty-fault check-abstract check-abstract-fault \
  check-abstract-reference check-abstract-reference-fault check-spares check-extract-fault handoff

release: $(FINAL_GDS) handoff-views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_CMD) run signoff/$$config.toml --release 2>&1 | tee build/release_$$config.log || status=1; \
	done; \
	for target in $(RELEASE_CHECKS); do \
	  echo "== $$target" | tee -a build/release_checks.log; \
	  $(MAKE) --no-print-directory $$target 2>&1 | tee -a build/release_checks.log || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "release: FAIL$${failed:+, checks failed:$$failed}"; exit 1; fi; \
	echo "release: sign-off, own checks, view checks, spare check and IR report passed"

# floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	  $(OPENROAD_BIN) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# the same check on a placement with a moved pin and a turned macro, which must fail
check-floorplan-fault: $(PLACED_ODB)
	$(OPENROAD_BIN) -no_init -exit tests/cases/floorplan_fault.tcl 2>&1 | tee $(LOGS)/floorplan_fault.log
	! FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(RESULTS_DIR)/fault/3_place.def \
	  $(OPENROAD_BIN) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_fault.log
	grep -q '^scan.clock_gates .* FAIL' $(LOGS)/check_floorplan_fault.log

# the flow's extraction on a database read from the final DEF without the layer resistances, which must stop
EXTRACT_FAULT_DIR := $(RESULTS_DIR)/fault
check-extract-fault: $(FINAL_DEF)
	@mkdir -p $(EXTRACT_FAULT_DIR)
	FAULT_ODB=$(EXTRACT_FAULT_DIR)/def_only.odb $(PNR_EXE) -exit tests/cases/extract_fault/def_only.tcl 2>&1 \
	  | tee $(LOGS)/extract_fault.log | grep '^Fault'
	! EXTRACT_ODB=$(EXTRACT_FAULT_DIR)/def_only.odb EXTRACT_SPEF=$(EXTRACT_FAULT_DIR)/def_only.spef \
	  $(PNR_EXE) -exit flow/extract.tcl > $(LOGS)/extract_fault_run.log 2>&1
	grep -q 'Extraction: .* has no resistance for M1, M2' $(LOGS)/extract_fault_run.log
	@echo "extract fault: the extraction stopped on the database without layer resistance, as it must"

# Path classes at placement: each register class's worst slack and its endpoints under the aim (ps),
# the port paths against their budgets, cells, area and SLVT share
PATH_CLASS_AIM ?= 85
path-classes: $(PLACED_ODB)
	PATH_CLASS_AIM=$(PATH_CLASS_AIM) PATH_CLASS_REPORT=$(RESULTS_DIR)/reports/3_place_classes.rpt \
	  $(call run_stage,flow/path_classes.tcl,3_place_classes)

# constraints and taps before routing
early: $(PLACED_ODB)
	$(SIGNOFF_CMD) run signoff/$(firstword $(SIGNOFF_CONFIGS)).toml --early $(PLACED_DEF)

PICTURE_DIR := $(LAYOUT_BUILD)/picture
PICTURE_FILE := $(if $(filter bfe,$(LAYOUT)),doc/layout.png,doc/layout_$(subst bfe_,,$(LAYOUT)).png)

# picture of the final layout for the documents
picture: $(FINAL_DEF)
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE_DIR=$(PICTURE_DIR) \
	  $(OPENROAD_BIN) -no_init -exit scripts/layout_picture.tcl 2>&1 \
	  | tee $(PICTURE_DIR)/picture.log | { grep -E '^Picture' || true; }
	QT_QPA_PLATFORM=offscreen klayout -z -rd source=$(PICTURE_DIR)/layout_raw.png -rd key=$(PICTURE_DIR)/layout_key.txt \
	  -rd width=800 -rd target=$(PICTURE_DIR)/layout.png -r scripts/small_picture.py
	cp $(PICTURE_DIR)/layout.png $(PICTURE_FILE)

bench:
	bash tests/run_bench.sh

model:
	bash model/run_models.sh

FORCE:

include ci.mk
include signoff/checks.mk
include flow/handoff.mk
include flow/abstract_check.mk
include flow/handoff_checks.mk
include tests/tests.mk
include signoff/spares.mk
