# ==============================================================================
# mask_changes.mk
# Layer by layer XOR of two GDS and its case
# ==============================================================================

MASK_DIR     := $(BUILD)/mask_changes
MASK_BEFORE  ?=
MASK_AFTER   ?= $(FINAL_GDS)
MASK_REPORT  ?= $(MASK_DIR)/$(DESIGN)_mask_changes.txt
MASK_THREADS := 4

# Contact layers that may differ, each with the reason that the report prints.
# li1 itself must stay as it was.
MASK_ALLOW       ?= mcon
MASK_REASON_mcon ?= the router places the li1 to met1 contacts on the li1 pins of the cells, so a net routed again to a pin changes mcon
MASK_REASON_li1  ?=

# $(MASK_CHANGES) BEFORE AFTER
MASK_CHANGES = $(PYTHON_EXE) scripts/mask_changes.py --top $(DESIGN) --threads $(MASK_THREADS) \
               $(foreach layer,$(MASK_ALLOW),--allow-contact $(layer) "$(MASK_REASON_$(layer))")

.PHONY: mask-changes mask-changes-cases

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

# The GDS are taken as they stand, so that a change list never starts a layout
# run.
mask-changes:
	$(if $(MASK_BEFORE),,$(error mask-changes: set MASK_BEFORE to the GDS of the earlier release))
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_CHANGES) --report $(MASK_REPORT) $(MASK_BEFORE) $(MASK_AFTER)

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# A copy of MASK_BEFORE with one logic cell moved must be refused.
mask-changes-cases:
	$(if $(MASK_BEFORE),,$(error mask-changes-cases: set MASK_BEFORE to a routed GDS))
	PYTHON_EXE="$(PYTHON_EXE)" tests/cases/mask_change_moved_cell.sh $(MASK_BEFORE) $(MASK_DIR)/cases
