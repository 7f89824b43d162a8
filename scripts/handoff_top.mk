# ==============================================================================
# handoff_top.mk
# Hand-off LEF and Liberty read back at a two-copy top
# ==============================================================================

HANDOFF_TOP_DIR := $(BUILD)/handoff_top

.PHONY: handoff-top handoff-top-cases

# ------------------------------------------------------------------------------
# Read-back of both revisions
# ------------------------------------------------------------------------------

handoff-top: handoff
	STA="$(STA)" scripts/handoff_top.sh $(HANDOFF_TOP_DIR) $(BUILD)/handoff/base $(BUILD)/handoff/eco

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A LEF with one signal pin removed must be refused.
handoff-top-cases: handoff
	STA="$(STA)" tests/cases/handoff_top_pin_missing.sh $(BUILD)/handoff/base
