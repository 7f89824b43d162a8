# ==============================================================================
# tail.mk
# Burst tail bench runs and their cases
# ==============================================================================

TAIL_DIR       ?= $(BUILD)/tail
TAIL_CASE_DIR  ?= $(BUILD)/tail_cases
TAIL_TOP       := nleq_tail_tb
TAIL_SECONDS   := 300

# Term count and design description of each run, whose first clock gives the
# period. Six terms run at all three periods.
TAIL_RUNS      := 6:design.json 6:designs/nleq_c10.json 6:designs/nleq_f90.json \
                  4:design.json 8:design.json 10:designs/nleq_c10.json

.PHONY: tail-tests tail-cases

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# A run passes only on a line nleq_tail: PASS and a last line BENCH PASS, with
# no error or fatal line. The result lines of every run are printed below its verdict.
tail-tests:
	@mkdir -p $(TAIL_DIR)
	@{ printf '%s\n' $(sort $(wildcard tb/macros/*.v)); \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json; \
	  echo model/nleq_model_pkg.sv; echo tests/bench/nleq_tail_tb.sv; } > $(TAIL_DIR)/files.f
	@failed=0; for run in $(TAIL_RUNS); do \
	  terms=$${run%%:*}; design=$${run#*:}; \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design); \
	  name=c$$terms.$$(basename $$design .json); \
	  log=$(TAIL_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(TAIL_SECONDS) $(SIM) -DNLEQ_CUBIC_TERMS=$$terms -f $(TAIL_DIR)/files.f --top $(TAIL_TOP) --seed 1 \
	    --timescale 1ns/1ps +period_ns=$$period < /dev/null > $$log 2>&1; \
	  seconds=$$(python3 -c 'import sys, time; print("%.1f" % (time.time() - float(sys.argv[1])))' $$start); \
	  if [ "$$(tail -1 $$log)" = 'BENCH PASS' ] && grep -qx 'nleq_tail: PASS' $$log && ! grep -Eiq '^%?(error|fatal)' $$log; \
	  then echo "pass  $$terms terms, $$period ns, $${seconds} s"; \
	  else echo "FAIL  $$terms terms, $$period ns, $${seconds} s ($$log)"; grep -Ei -m 5 '^%?(error|fatal)' $$log; failed=1; fi; \
	  sed -n 's/^nleq_tail: result /      /p' $$log; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# The bench must refuse the RTL of release 4.0, and the sign-off's survivor in
# the first symbol's wait
tail-cases:
	@SIM="$(SIM)" tests/cases/tail_release40.sh $(TAIL_CASE_DIR)/release40
	@SIM="$(SIM)" tests/cases/tail_first_wait.sh $(TAIL_CASE_DIR)/first_wait
