# ==============================================================================
# loop_length.mk
# Adaptation loop length runs and their cases
# ==============================================================================

LOOP_DIR       ?= $(BUILD)/loop_length
LOOP_TOP       := nleq_loop_tb
LOOP_DESIGNS   := design.json designs/nleq_f90.json designs/nleq_c10.json
LOOP_CASES     := late_write stale_term adapt_ignored odd_words
LOOP_C10       := designs/nleq_c10.json
LOOP_C10_CASES := late_write

.PHONY: loop-length loop-length-cases

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# Every run of the description's bench with the loop monitor, for each
# description with its defines and first clock's period. A run passes on a
# BENCH PASS line and a last line of nleq_loop: PASS, with no failure or error
# line. The measured range is printed for each run and each description.
loop-length:
	@mkdir -p $(LOOP_DIR)
	@failed=0; for design in $(LOOP_DESIGNS); do \
	  label=$$(basename $$design .json); \
	  { printf '%s\n' $(sort $(wildcard tb/macros/*.v)); \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $$design; \
	    echo tests/bench/nleq_loop_tb.sv; } > $(LOOP_DIR)/$$label.f; \
	  defines=$$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines", [])))' $$design); \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design); \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design \
	    > $(LOOP_DIR)/$$label.runs; \
	  low=; high=; updates=0; \
	  while read -r run; do \
	    log=$(LOOP_DIR)/$$label.$$(echo $$run | tr -d '+' | tr ' =' '_-').log; \
	    $(SIM) $$defines -f $(LOOP_DIR)/$$label.f --top $(LOOP_TOP) --seed 1 --timescale 1ns/1ps $$run +period_ns=$$period \
	      < /dev/null > $$log 2>&1; \
	    range=$$(sed -n 's/^nleq_loop: symbols \([0-9]*\), cycles min \([0-9]*\) max \([0-9]*\)$$/\1 \2 \3/p' $$log); \
	    if grep -qx 'BENCH PASS' $$log && [ "$$(tail -1 $$log)" = 'nleq_loop: PASS' ] && [ -n "$$range" ] \
	        && ! grep -q 'BENCH FAIL' $$log && ! grep -Eiq '^%?(error|fatal)' $$log; \
	    then \
	      set -- $$range; \
	      echo "pass  $$label $$run: $$1 updates, cycles min $$2 max $$3"; \
	      updates=$$((updates + $$1)); \
	      if [ -z "$$low" ] || [ $$2 -lt $$low ]; then low=$$2; fi; \
	      if [ -z "$$high" ] || [ $$3 -gt $$high ]; then high=$$3; fi; \
	    else \
	      echo "FAIL  $$label $$run ($$log)"; grep -Ei -m 3 '^%?(error|fatal)' $$log; failed=1; \
	    fi; \
	  done < $(LOOP_DIR)/$$label.runs; \
	  echo "$$label: $$updates updates, cycles min $${low:-none} max $${high:-none}"; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# A copy of the RTL patched with each bad loop, and the late write once more
# on the ten-term derivative
loop-length-cases:
	@failed=0; for name in $(LOOP_CASES); do \
	  SIM="$(SIM)" tests/cases/loop_length_mutant.sh $(LOOP_DIR)/case_$$name $$name || failed=1; \
	done; \
	for name in $(LOOP_C10_CASES); do \
	  SIM="$(SIM)" tests/cases/loop_length_mutant.sh $(LOOP_DIR)/case_$$name.$$(basename $(LOOP_C10) .json) \
	    $$name $(LOOP_C10) || failed=1; \
	done; exit $$failed
