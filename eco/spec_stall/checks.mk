# Checks of release 2.1's layout

ECO_FLOW ?= $(ECO_DIR)/flow
ECO_DEF ?= $(ECO_FLOW)/7_final.def
ECO_GDS ?= $(ECO_FLOW)/7_final.gds
ECO_USED ?= $(ECO_FLOW)/reports/eco_spares.txt
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks

.PHONY: eco-check-spares eco-check-spares-fault eco-mask-list eco-mask-list-fault eco-picture

# spare cells that the ECO used, the unused ones as placed, and the cells left
eco-check-spares:
	$(SUBMAKE) check-spares-run SPARE_DEF=$(ECO_DEF) SPARE_USED=$(ECO_USED) \
	  SPARE_LOG=$(ECO_CHECKS_DIR)/spares/spares.log

# one more spare gate wired to the function but not listed, which must fail on that cell alone
eco-check-spares-fault:
	$(SUBMAKE) check-spares-fault-unlisted SPARE_DEF=$(ECO_DEF) SPARE_USED=$(ECO_USED) \
	  SPARE_FAULT_DIR=$(ECO_CHECKS_DIR)/spares_fault

# mask layers that differ between release 2.0's layout and the ECO's
MASK_OLD_GDS ?= $(FINAL_GDS)
MASK_NEW_GDS ?= $(ECO_GDS)
MASK_LAYERS ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_LIST ?= $(ECO_DIR)/mask_list.txt
MASK_THREADS ?= 4

eco-mask-list: $(MASK_OLD_GDS) $(MASK_NEW_GDS)
	@mkdir -p $(dir $(MASK_LIST))
	@rm -f $(MASK_LIST)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd old=$(MASK_OLD_GDS) -rd new=$(MASK_NEW_GDS) -rd layers=$(MASK_LAYERS) \
	  -rd report=$(MASK_LIST) -rd threads=$(MASK_THREADS) -r scripts/mask_list.py 2>&1 | tee $(MASK_LIST:.txt=.log)

# the ECO's GDS with a box added on the gate layer, which must fail on that layer
MASK_FAULT_DIR := $(ECO_CHECKS_DIR)/mask_fault
MASK_FAULT_LAYER := 7/0

eco-mask-list-fault: $(MASK_OLD_GDS) $(MASK_NEW_GDS)
	@mkdir -p $(MASK_FAULT_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(MASK_NEW_GDS) -rd layer=$(MASK_FAULT_LAYER) \
	  -rd target=$(MASK_FAULT_DIR)/fault.gds -r tests/cases/mask_fault/add_shape.py 2>&1 | tee $(MASK_FAULT_DIR)/add_shape.log
	! $(SUBMAKE) eco-mask-list MASK_NEW_GDS=$(MASK_FAULT_DIR)/fault.gds MASK_LIST=$(MASK_FAULT_DIR)/mask_list.txt
	grep -q '^Mask list: FAIL, layers outside .* ($(MASK_FAULT_LAYER), base)' $(MASK_FAULT_DIR)/mask_list.txt
	@echo "mask list fault: the list failed on the shape added on $(MASK_FAULT_LAYER), as it must"

# picture of release 2.1 with the spare cells that the ECO used and the groups left
ECO_PICTURE_DIR := $(ECO_DIR)/picture

eco-picture: $(ECO_DEF)
	@mkdir -p $(ECO_PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DEF) PICTURE_DIR=$(ECO_PICTURE_DIR) \
	  $(OPENROAD_BIN) -no_init -exit scripts/layout_picture.tcl 2>&1 \
	  | tee $(ECO_PICTURE_DIR)/picture.log | { grep -E '^Picture' || true; }
	QT_QPA_PLATFORM=offscreen klayout -z -rd source=$(ECO_PICTURE_DIR)/layout_raw.png -rd key=$(ECO_PICTURE_DIR)/layout_key.txt \
	  -rd width=800 -rd target=$(ECO_PICTURE_DIR)/layout.png -r scripts/small_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd source=$(ECO_PICTURE_DIR)/layout.png -rd key=$(ECO_PICTURE_DIR)/layout_key.txt \
	  -rd spares=$(ECO_PICTURE_DIR)/spare_key.txt -rd used=$(ECO_USED) -rd release=2.1 \
	  -rd target=$(ECO_PICTURE_DIR)/layout_eco.png -r scripts/eco_picture.py
	cp $(ECO_PICTURE_DIR)/layout_eco.png doc/layout_release_2.1.png
