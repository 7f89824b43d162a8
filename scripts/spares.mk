# ==============================================================================
# spares.mk
# Spare cell check and list of the routed base
# ==============================================================================

# The prefix is read where the flow sets it. Every logic cell must lie within
# SPARE_REACH um of a group, and the spares must number SPARE_SHARE percent of
# the logic cells.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix  *//p' flow/settings.tcl flow/spares.tcl | head -1)
SPARE_REACH  := 200
SPARE_SHARE  := 1.0 2.0
SPARE_ENV     = SPARE_PREFIX=$(SPARE_PREFIX) SPARE_REACH=$(SPARE_REACH) SPARE_SHARE="$(SPARE_SHARE)"

# $(SPARE_LIST) --out LIST DEF
SPARE_LIST    = python3 scripts/spare_list.py --prefix "$(SPARE_PREFIX)"

.PHONY: check-spares check-spares-cases spare-list

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

check-spares: $(FINAL_DEF)
	DEF_FILE=$(FINAL_DEF) $(SPARE_ENV) openroad -exit -no_splash scripts/check_spares.tcl

# The layout less the group that alone reaches some cells must be refused.
check-spares-cases: $(FINAL_DEF)
	$(SPARE_ENV) tests/cases/spares_group_removed.sh $(FINAL_DEF) $(FLOW_DIR)/spare_cases

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

spare-list: $(FINAL_DEF)
	$(SPARE_LIST) --out $(FINAL_DIR)/nleq_spares.txt $(FINAL_DEF)
