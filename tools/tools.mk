# ==============================================================================
# tools.mk
# Command lines of the synthesis, layout and verification tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(SYNTH) SETTINGS SDC OUT_DIR SOURCES..
SYNTH := TMPDIR=/tmp gatesyn tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(PNR) STAGE.tcl, a script of OpenROAD commands run from the project's root
PNR := laypnr -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

# $(SIM) -f FILES --top BENCH --seed N
SIM := poppy sim

# $(LEC) --config JOB, run in the job's own folder
LEC := eqcheck

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -1; done

.PHONY: tool-versions
