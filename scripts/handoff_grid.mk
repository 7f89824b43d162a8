# ==============================================================================
# handoff_grid.mk
# Chip met5 grid checked over the two-copy top
# ==============================================================================

HANDOFF_GRID_DIR := $(BUILD)/handoff_grid

.PHONY: handoff-grid handoff-grid-cases

# ------------------------------------------------------------------------------
# Grid of the integration notes on both revisions
# ------------------------------------------------------------------------------

# The straps are drawn over the two-copy tops that handoff-top writes.
handoff-grid: handoff-top
	STA="$(STA)" scripts/handoff_grid.sh $(HANDOFF_GRID_DIR) $(HANDOFF_TOP_DIR) $(BUILD)/handoff/base $(BUILD)/handoff/eco

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A grid shifted by half a pitch must be refused on both revisions.
handoff-grid-cases: handoff-top
	STA="$(STA)" tests/cases/handoff_grid_shifted.sh $(HANDOFF_TOP_DIR) $(BUILD)/handoff/base $(BUILD)/handoff/eco

# ------------------------------------------------------------------------------
# Derivative
# ------------------------------------------------------------------------------

# The derivative's straps are the table of its own section of the notes.
C10_HANDOFF_GRID_DIR := $(BUILD)/handoff_grid_c10
C10_GRID_SECTION     := 10.4 Power

.PHONY: c10-handoff-grid c10-handoff-grid-cases

c10-handoff-grid: c10-handoff-top
	GRID_SECTION="$(C10_GRID_SECTION)" STA="$(STA)" \
	    scripts/handoff_grid.sh $(C10_HANDOFF_GRID_DIR) $(C10_HANDOFF_TOP_DIR) $(BUILD)/handoff/c10

c10-handoff-grid-cases: c10-handoff-top
	GRID_SECTION="$(C10_GRID_SECTION)" STA="$(STA)" \
	    tests/cases/handoff_grid_shifted.sh $(C10_HANDOFF_TOP_DIR) $(BUILD)/handoff/c10

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The speed grade keeps the stepping's outline and straps, so it is held to
# the grid of the notes' base section.
F90_HANDOFF_GRID_DIR := $(BUILD)/handoff_grid_f90

.PHONY: f90-handoff-grid f90-handoff-grid-cases

f90-handoff-grid: f90-handoff-top
	STA="$(STA)" scripts/handoff_grid.sh $(F90_HANDOFF_GRID_DIR) $(F90_HANDOFF_TOP_DIR) $(BUILD)/handoff/f90

f90-handoff-grid-cases: f90-handoff-top
	STA="$(STA)" tests/cases/handoff_grid_shifted.sh $(F90_HANDOFF_TOP_DIR) $(BUILD)/handoff/f90
