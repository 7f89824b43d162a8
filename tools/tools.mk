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
PNR := PNR_SETTINGS=tools/pnr_settings.tcl laypnr -exit

# $(STA) SESSION.tcl, a timing session of OpenSTA commands with no hooks of the flow
STA := laypnr -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

# $(SIM) -f FILES --top BENCH --seed N. The simulator takes a thread a core
# unless told, so runs side by side are pinned to four each.
SIM := poppy sim --threads 4 --build-threads 4

# $(GATE_SIM) -f FILES --top BENCH --seed N, a netlist on the kit's functional cell models
GATE_SIM := poppy sim --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#0

# $(LEC) --config JOB, run in the job's own folder
LEC := eqcheck

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -1; done

.PHONY: tool-versions

# ------------------------------------------------------------------------------
# Equivalence reference and job
# ------------------------------------------------------------------------------

# $(call LEC_REFERENCE,TOP,LIBERTY..,REMOVED_PORTS..,OUT_FILE,SOURCES..) writes the
# RTL as a flat reference, OUT_FILE.boxes beside it and the findings in OUT_FILE.findings
LEC_REFERENCE = TMPDIR=/tmp gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
                --findings $(4).findings -o $(4) $(5)

# Template of the job file for scripts/equiv_job.py
LEC_TEMPLATE := tools/equiv_job.yaml

# $(LEC_JOB) JOB, run in the job's real folder with every input in a folder below it
LEC_JOB := TMPDIR=/tmp $(LEC) --config

# Exit status of a run that found a difference, where only 0 passes
LEC_DIFFERENT := 1

# $(LEC_SUMMARY) RUN_LOG prints the verdict, the differences and what stayed open
LEC_SUMMARY := sed -n -E '/Verdict|Found difference|suspect|without partner|not decided/ s/^([^ ]+ ){4}//p'

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# Hold repair in an ECO round pads only the ends that miss its margin. Without
# this the router also pads ends that meet it, against crosstalk that no limit
# asks for, and the round touches a hundred nets more.
ECO_HOLD_OPTIONS := -hold_missed_only
