# Spare cell check

SPARE_DEF ?= $(FINAL_DEF)
SPARE_PLACEMENT ?= $(RESULTS_DIR)/reports/spare_cells.txt

# Spare cells that an ECO used, one a line under the header "instance master group distance_um".
# Leave it empty for a layout without an ECO.
SPARE_USED ?=
SPARE_FAULT_DIR := $(CHECKS_DIR)/spares_fault

# Run the check on one layout: make check-spares-run SPARE_DEF=... SPARE_LOG=...
SPARE_LOG ?= $(CHECKS_DIR)/spares/spares.log

.PHONY: check-spares check-spares-run check-spares-fault-removed check-spares-fault-floating \
  check-spares-fault-unlisted

check-spares-run:
	@mkdir -p $(dir $(SPARE_LOG))
	SPARE_DEF=$(SPARE_DEF) SPARE_PLACEMENT=$(SPARE_PLACEMENT) FLOORPLAN_DEF=$(FLOORPLAN_DEF) SPARE_USED=$(SPARE_USED) \
	  $(OPENROAD_BIN) -no_init -exit scripts/check_spares.tcl 2>&1 | tee $(SPARE_LOG)

# groups, plan, distance, ties and chains on the final layout
check-spares:
	$(SUBMAKE) check-spares-run

# a copy of the final layout without one spare gate, which must fail on its count and place
check-spares-fault-removed:
	@mkdir -p $(SPARE_FAULT_DIR)/removed
	SPARE_DEF=$(SPARE_DEF) FAULT=removed FAULT_DEF=$(SPARE_FAULT_DIR)/removed/6_final.def \
	  $(OPENROAD_BIN) -no_init -exit tests/cases/spare_fault/damage_spares.tcl 2>&1 | tee $(SPARE_FAULT_DIR)/removed/damage.log
	! $(SUBMAKE) check-spares-run SPARE_DEF=$(SPARE_FAULT_DIR)/removed/6_final.def SPARE_LOG=$(SPARE_FAULT_DIR)/removed/spares.log
	cell=$$(sed -n 's/^Fault: removed \([^ ]*\) (\(.*\))$$/\1 \2/p' $(SPARE_FAULT_DIR)/removed/damage.log); \
	  set -- $$cell; [ -n "$$1" ] && \
	  grep -q "^spare.count.$$2 *FAIL" $(SPARE_FAULT_DIR)/removed/spares.log && \
	  grep -q "^spare.placement *FAIL .* 1 missing ($$1)" $(SPARE_FAULT_DIR)/removed/spares.log && \
	  grep -q '^Spares: FAIL, 3 of ' $(SPARE_FAULT_DIR)/removed/spares.log
	@echo "spares fault: the check failed on the removed cell's count, place and group, as it must"

# a copy of the final layout with one spare gate input taken off its tie, which must fail on that pin
check-spares-fault-floating:
	@mkdir -p $(SPARE_FAULT_DIR)/floating
	SPARE_DEF=$(SPARE_DEF) FAULT=floating FAULT_DEF=$(SPARE_FAULT_DIR)/floating/6_final.def \
	  $(OPENROAD_BIN) -no_init -exit tests/cases/spare_fault/damage_spares.tcl 2>&1 | tee $(SPARE_FAULT_DIR)/floating/damage.log
	! $(SUBMAKE) check-spares-run SPARE_DEF=$(SPARE_FAULT_DIR)/floating/6_final.def SPARE_LOG=$(SPARE_FAULT_DIR)/floating/spares.log
	pin=$$(sed -n 's/^Fault: floating \([^ ]*\)$$/\1/p' $(SPARE_FAULT_DIR)/floating/damage.log); \
	  [ -n "$$pin" ] && \
	  grep -q "^spare.inputs *FAIL .*($$pin floating)" $(SPARE_FAULT_DIR)/floating/spares.log && \
	  grep -q '^Spares: FAIL, 1 of ' $(SPARE_FAULT_DIR)/floating/spares.log
	@echo "spares fault: the check failed on the floating input alone, as it must"

# A copy of an ECO's layout with one more spare gate wired to the function but not in the ECO's
# list, which must fail on that cell alone. It needs SPARE_USED.
check-spares-fault-unlisted:
	@mkdir -p $(SPARE_FAULT_DIR)/unlisted
	SPARE_DEF=$(SPARE_DEF) SPARE_USED=$(SPARE_USED) FAULT=unlisted FAULT_DEF=$(SPARE_FAULT_DIR)/unlisted/final.def \
	  $(OPENROAD_BIN) -no_init -exit tests/cases/spare_fault/damage_spares.tcl 2>&1 | tee $(SPARE_FAULT_DIR)/unlisted/damage.log
	! $(SUBMAKE) check-spares-run SPARE_DEF=$(SPARE_FAULT_DIR)/unlisted/final.def SPARE_USED=$(SPARE_USED) \
	  SPARE_LOG=$(SPARE_FAULT_DIR)/unlisted/spares.log
	wiring=$$(sed -n 's|^Fault: connected \([^/]*\)/\([^ ]*\) to \([^ ]*\)$$|\1 \2 on \3|p' $(SPARE_FAULT_DIR)/unlisted/damage.log); \
	  [ -n "$$wiring" ] && \
	  grep '^spare.used.unlisted *FAIL ' $(SPARE_FAULT_DIR)/unlisted/spares.log | grep -qF "$$wiring" && \
	  grep -q '^Spares: FAIL, 1 of ' $(SPARE_FAULT_DIR)/unlisted/spares.log
	@echo "spares fault: the check failed on the unlisted connected cell alone, as it must"
