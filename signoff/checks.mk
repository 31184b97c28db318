# Own sign-off checks

CHECKS_DIR := $(LAYOUT_BUILD)/checks
CHECK_THREADS := 4

# Take the routed netlist once the flow has written it, else the placed one
LAYOUT_NETLIST ?= $(or $(wildcard $(RESULTS_DIR)/6_final.v),$(RESULTS_DIR)/3_place.v)
SCAN_CHAIN_REPORT ?= $(RESULTS_DIR)/reports/scan_chains.txt

# cell libraries of the flow, without the macros, which have models of their own
MACRO_MODELS ?= $(wildcard tb/models/fake*.sv)
CELL_LIBERTY ?= $(filter-out $(foreach model,$(MACRO_MODELS),%/$(notdir $(model:.sv=.lib))),$(SLOW_LIB_FILES))

RESET_X_NETLISTS ?= $(SYNTH_NETLIST)
SLVT_NETLISTS ?= $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
SLVT_MAX_PCT ?= 32
SIGNOFF_REPORT ?= build/signoff/$(firstword $(SIGNOFF_CONFIGS))/report.json
MEMORY_CLOCK_REPORT ?= $(RESULTS_DIR)/reports/5_eco_memory_clocks.rpt
MEMORY_CLOCK_WINDOW := --low 0 --high 30 --pins $(MEMORY_CLOCK_PIN_COUNT)
# the fault case is release 1.0's report, which has 12 pins whatever the layout
MEMORY_CLOCK_FAULT_WINDOW := --low 0 --high 30 --pins 12
IR_FACTOR ?= 1.25
IR_MAX_PCT ?= 3

SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := check-scan check-reset-x check-slvt check-ir check-clock-leads check-spares
OWN_FAULTS := check-scan-fault check-reset-x-fault check-slvt-fault check-ir-fault check-clock-leads-fault \
  check-spares-fault-removed check-spares-fault-floating

.PHONY: check-own $(OWN_CHECKS) $(OWN_FAULTS) reset-x-run

# what the simulation scripts read from the environment
check-scan check-scan-fault reset-x-run: export LIBERTY = $(CELL_LIBERTY)
check-scan check-scan-fault reset-x-run: export MACRO_MODELS := $(MACRO_MODELS)
check-scan check-scan-fault: export VERILATE = $(VERILATE_CMD)
check-scan check-scan-fault: export THREADS = $(CHECK_THREADS)
reset-x-run: export SIM = $(SIM_CMD)
reset-x-run: export DESIGN_FILE := $(DESIGN_FILE)
reset-x-run: export PLUSARGS = $(RESET_X_PLUSARGS)

# Run every check and every fault demonstration, and list those that failed
check-own:
	@failed=""; \
	for target in $(OWN_CHECKS) $(OWN_FAULTS); do \
	  echo "== $$target"; \
	  $(SUBMAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# scan shift through every chain
check-scan:
	bash scripts/check_scan.sh $(LAYOUT_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECKS_DIR)/scan

# the same on a copy with one flop taken out of chain 3, which must fail on that chain alone
check-scan-fault:
	@mkdir -p $(CHECKS_DIR)/scan_fault
	python3 tests/cases/scan_fault/move_scan_in.py --chain 3 $(LAYOUT_NETLIST) $(CHECKS_DIR)/scan_fault/netlist.v
	! bash scripts/check_scan.sh $(CHECKS_DIR)/scan_fault/netlist.v $(SCAN_CHAIN_REPORT) $(CHECKS_DIR)/scan_fault
	grep -q '^chain  3 .* FAIL' $(CHECKS_DIR)/scan_fault/shift.log
	grep -q '^SCAN FAIL: 1 of 16 chains' $(CHECKS_DIR)/scan_fault/shift.log
	@echo "scan fault: the check failed on chain 3 alone, as it must"

# Run the simulator with the thread count of these checks
check-reset-x:
	$(SUBMAKE) THREADS=$(CHECK_THREADS) reset-x-run RESET_X_OUT=$(CHECKS_DIR)/reset_x

# the RTL with its resets released before the first clock edge, which must leave spec_ready unknown
check-reset-x-fault:
	! $(SUBMAKE) THREADS=$(CHECK_THREADS) reset-x-run RESET_X_OUT=$(CHECKS_DIR)/reset_x_fault \
	  RESET_X_NETLISTS= RESET_X_PLUSARGS=+release_early
	grep -q '^unknown: spec_ready' $(CHECKS_DIR)/reset_x_fault/rtl/sim.log
	@echo "reset-x fault: the check failed on spec_ready, as it must"

reset-x-run:
	bash scripts/check_reset_x.sh $(RESET_X_OUT) $(RESET_X_NETLISTS)

# SLVT share of the layout and synthesized netlists, with and without the spare cells
check-slvt:
	python3 scripts/vt_share.py --max-slvt-pct $(SLVT_MAX_PCT) --apart '$(SPARE_PREFIX)_*' $(SLVT_NETLISTS)

check-slvt-fault:
	@mkdir -p $(CHECKS_DIR)/slvt_fault
	python3 scripts/vt_share.py --max-slvt-pct $(SLVT_MAX_PCT) tests/cases/slvt_over/netlist.v \
	  > $(CHECKS_DIR)/slvt_fault/slvt.log; status=$$?; cat $(CHECKS_DIR)/slvt_fault/slvt.log; [ $$status -ne 0 ]
	grep -q 'FAIL, 40.0% SLVT' $(CHECKS_DIR)/slvt_fault/slvt.log
	@echo "slvt fault: the check failed at 40% SLVT, as it must"

# IR drop at the hand-off load, from the sign-off report
check-ir:
	@mkdir -p $(CHECKS_DIR)/ir
	python3 scripts/ir_handoff.py --factor $(IR_FACTOR) --max-pct $(IR_MAX_PCT) \
	  --out $(CHECKS_DIR)/ir/ir_handoff.txt $(SIGNOFF_REPORT)

check-ir-fault:
	@mkdir -p $(CHECKS_DIR)/ir_fault
	python3 scripts/ir_handoff.py --factor $(IR_FACTOR) --max-pct $(IR_MAX_PCT) tests/cases/ir_over/report.json \
	  > $(CHECKS_DIR)/ir_fault/over.log; status=$$?; cat $(CHECKS_DIR)/ir_fault/over.log; [ $$status -ne 0 ]
	grep -q 'FAIL: 1 of 2 rails over' $(CHECKS_DIR)/ir_fault/over.log
	python3 scripts/ir_handoff.py --factor $(IR_FACTOR) --max-pct $(IR_MAX_PCT) tests/cases/ir_missing/report.json \
	  > $(CHECKS_DIR)/ir_fault/missing.log; status=$$?; cat $(CHECKS_DIR)/ir_fault/missing.log; [ $$status -ne 0 ]
	grep -q 'holds no figure' $(CHECKS_DIR)/ir_fault/missing.log
	@echo "ir fault: the check failed on a rail over the limit and on a missing figure, as it must"

# memory clock leads on the final layout's extracted wires, inside the planned window
check-clock-leads:
	python3 scripts/check_clock_leads.py $(MEMORY_CLOCK_WINDOW) $(MEMORY_CLOCK_REPORT)

# release 1.0's report, with three pins up to 4 ps outside the window
check-clock-leads-fault:
	@mkdir -p $(CHECKS_DIR)/clock_leads_fault
	python3 scripts/check_clock_leads.py $(MEMORY_CLOCK_FAULT_WINDOW) tests/cases/clock_leads_outside/memory_clocks.rpt \
	  > $(CHECKS_DIR)/clock_leads_fault/leads.log 2>&1; status=$$?; cat $(CHECKS_DIR)/clock_leads_fault/leads.log; [ $$status -ne 0 ]
	grep -q 'CLOCK LEADS FAIL: 3 of 12 pins outside the window' $(CHECKS_DIR)/clock_leads_fault/leads.log
	@echo "clock leads fault: the check failed on the three pins outside the window, as it must"
