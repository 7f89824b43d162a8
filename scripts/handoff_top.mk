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

# A LEF with one signal pin removed, a model with underated output arcs, a model
# without reset checks, a missing shift model and constraints without port
# delays must each be refused.
handoff-top-cases: handoff
	STA="$(STA)" tests/cases/handoff_top_pin_missing.sh $(BUILD)/handoff/base
	STA="$(STA)" tests/cases/handoff_model_underated.sh $(BUILD)/handoff/eco
	STA="$(STA)" tests/cases/handoff_model_no_resets.sh $(BUILD)/handoff/base
	STA="$(STA)" tests/cases/handoff_model_shift_missing.sh $(BUILD)/handoff/eco
	STA="$(STA)" tests/cases/handoff_top_untimed.sh $(BUILD)/handoff/base

# ------------------------------------------------------------------------------
# Derivative
# ------------------------------------------------------------------------------

C10_HANDOFF_TOP_DIR := $(BUILD)/handoff_top_c10

.PHONY: c10-handoff-top c10-handoff-top-cases

c10-handoff-top: c10-handoff
	STA="$(STA)" scripts/handoff_top.sh $(C10_HANDOFF_TOP_DIR) $(BUILD)/handoff/c10

c10-handoff-top-cases: c10-handoff
	STA="$(STA)" tests/cases/handoff_top_pin_missing.sh $(BUILD)/handoff/c10
	STA="$(STA)" tests/cases/handoff_model_underated.sh $(BUILD)/handoff/c10
	STA="$(STA)" tests/cases/handoff_model_no_resets.sh $(BUILD)/handoff/c10
	STA="$(STA)" tests/cases/handoff_model_shift_missing.sh $(BUILD)/handoff/c10
	STA="$(STA)" tests/cases/handoff_top_untimed.sh $(BUILD)/handoff/c10

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

F90_HANDOFF_TOP_DIR := $(BUILD)/handoff_top_f90

.PHONY: f90-handoff-top f90-handoff-top-cases

f90-handoff-top: f90-handoff
	STA="$(STA)" scripts/handoff_top.sh $(F90_HANDOFF_TOP_DIR) $(BUILD)/handoff/f90

f90-handoff-top-cases: f90-handoff
	STA="$(STA)" tests/cases/handoff_top_pin_missing.sh $(BUILD)/handoff/f90
	STA="$(STA)" tests/cases/handoff_model_underated.sh $(BUILD)/handoff/f90
	STA="$(STA)" tests/cases/handoff_model_no_resets.sh $(BUILD)/handoff/f90
	STA="$(STA)" tests/cases/handoff_model_shift_missing.sh $(BUILD)/handoff/f90
	STA="$(STA)" tests/cases/handoff_top_untimed.sh $(BUILD)/handoff/f90
