# ==============================================================================
# survivors.mk
# Edge, response and bypass bench and its mutant cases
# ==============================================================================

SURVIVOR_DIR       ?= $(BUILD)/survivors
SURVIVOR_TOP       := nleq_survivor_tb
SURVIVOR_SCAN_TOP  := nleq_survivor_scan_tb
SURVIVOR_SEEDS     := 1 2
SURVIVOR_DESIGNS   := design.json designs/nleq_c10.json
SURVIVOR_MUTANTS   := 93 95 16 94 99 12 91 110
SURVIVOR_C10       := designs/nleq_c10.json
SURVIVOR_C10_CASES := 110 16
SURVIVOR_CHECKS    := port0_selected port0_after table_entry first_widened error_dropped \
                      capture_dropped capture_unscanned

.PHONY: survivor-tests survivor-cases

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# Every run of the design's bench with the monitors, then the scan test runs,
# for each design description with its defines and first clock's period. A run
# passes on a BENCH PASS line and a last line of nleq_survivor: PASS, with no
# failure or error line.
survivor-tests:
	@mkdir -p $(SURVIVOR_DIR)
	@failed=0; for design in $(SURVIVOR_DESIGNS); do \
	  label=$$(basename $$design .json); \
	  { printf '%s\n' $(sort $(wildcard tb/macros/*.v)); \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $$design; \
	    echo tests/bench/nleq_survivor_tb.sv; } > $(SURVIVOR_DIR)/$$label.f; \
	  defines=$$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines", [])))' $$design); \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design); \
	  { python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design \
	      | sed 's/^/$(SURVIVOR_TOP) /'; \
	    for seed in $(SURVIVOR_SEEDS); do echo "$(SURVIVOR_SCAN_TOP) +seed=$$seed"; done; } > $(SURVIVOR_DIR)/$$label.runs; \
	  while read -r top run; do \
	    name=$$label.$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	    [ $$top = $(SURVIVOR_SCAN_TOP) ] && name=$$label.scan_$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	    log=$(SURVIVOR_DIR)/$$name.log; \
	    $(SIM) $$defines -f $(SURVIVOR_DIR)/$$label.f --top $$top --seed 1 --timescale 1ns/1ps $$run +period_ns=$$period > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && [ "$$(tail -1 $$log)" = 'nleq_survivor: PASS' ] \
	        && ! grep -q 'BENCH FAIL' $$log && ! grep -Eiq '^%?(error|fatal)' $$log; \
	    then echo "pass  $$label $$top $$run"; \
	    else echo "FAIL  $$label $$top $$run ($$log)"; grep -Ei -m 3 '^%?error' $$log; failed=1; fi; \
	  done < $(SURVIVOR_DIR)/$$label.runs; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# One case for each mutant that the sign-off left alive in release 2.1, and for
# 110 of nleq_c10, then one for each rule of the bench that those do not
# reach, and last nleq_c10's survivors 110 and 17 (16 at 6) on its own design
survivor-cases:
	@failed=0; for mutant in $(SURVIVOR_MUTANTS) $(SURVIVOR_CHECKS); do \
	  SIM="$(SIM)" tests/cases/survivor_mutant.sh $(SURVIVOR_DIR)/mutant_$$mutant $$mutant || failed=1; \
	done; \
	for mutant in $(SURVIVOR_C10_CASES); do \
	  SIM="$(SIM)" tests/cases/survivor_mutant.sh $(SURVIVOR_DIR)/mutant_$$mutant.$$(basename $(SURVIVOR_C10) .json) \
	    $$mutant $(SURVIVOR_C10) || failed=1; \
	done; exit $$failed
