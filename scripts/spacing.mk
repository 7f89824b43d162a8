# ==============================================================================
# spacing.mk
# Spacing of first symbols in trains of bursts
# ==============================================================================

SPACING_DIR       ?= $(BUILD)/spacing
SPACING_TOP       := nleq_spacing_tb
SPACING_BENCH     ?= tests/bench/nleq_spacing_tb.sv
SPACING_DESIGNS   := designs/nleq_c10.json design.json
SPACING_SECONDS   := 120
SPACING_REF_DIR   := $(SPACING_DIR)/rtl_release40
SPACING_REF_ARGS  ?=

.PHONY: spacing spacing-reference

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(call SPACING_RUNS,LABEL,RTL_DIR,PLUSARGS) runs the bench once for each
# description, with its defines and first clock's period and the RTL taken
# from RTL_DIR. A run passes on exit status 0 and a last line of
# nleq_spacing: PASS with no error or fatal line. The bench fails a spacing
# above the bound itself, and its table follows each verdict.
define SPACING_RUNS
	@mkdir -p $(SPACING_DIR)
	@failed=0; for design in $(SPACING_DESIGNS); do \
	  label=$(1).$$(basename $$design .json); \
	  { printf '%s\n' $(sort $(wildcard tb/macros/*.v)); \
	    python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))' $$design $(2); \
	    echo model/nleq_model_pkg.sv; echo tb/nleq_scoreboard_pkg.sv; echo $(SPACING_BENCH); } > $(SPACING_DIR)/$$label.f; \
	  defines=$$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines", [])))' $$design); \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design); \
	  log=$(SPACING_DIR)/$$label.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SPACING_SECONDS) $(SIM) $$defines -f $(SPACING_DIR)/$$label.f --top $(SPACING_TOP) --seed 1 \
	    --timescale 1ns/1ps $(3) +period_ns=$$period < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(python3 -c 'import sys, time; print("%.1f" % (time.time() - float(sys.argv[1])))' $$start); \
	  terms=$$(sed -n 's/^nleq_spacing: CUBIC_TERMS \([0-9]*\),.*/\1/p' $$log); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = 'nleq_spacing: PASS' ] && ! grep -Eiq '^%?(error|fatal)' $$log; \
	  then echo "pass  $$label, $${terms:-?} terms, $$period ns, $${seconds} s"; \
	  else echo "FAIL  $$label, $${terms:-?} terms, $$period ns, $${seconds} s ($$log)"; \
	    grep -Ei -m 5 '^%?(error|fatal)' $$log; failed=1; fi; \
	  sed -n -e 's/^nleq_spacing: row /      /p' \
	    -e 's/^nleq_spacing: figure \([0-9]*\) symbols \(.*\)/      \2 on bursts of \1/p' $$log; \
	done; exit $$failed
endef

# Working tree, with the slow trains
spacing:
	$(call SPACING_RUNS,tree,rtl,+slow)

# The trains at full rate on the RTL of release 4.0 (rtl/ with
# tests/cases/tail_release40.patch), for comparison. SPACING_REF_ARGS=+slow adds
# the slow trains.
spacing-reference:
	@rm -rf $(SPACING_REF_DIR)
	@mkdir -p $(SPACING_REF_DIR)
	cp $(RTL_FILES) $(SPACING_REF_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(SPACING_REF_DIR) -p2 < tests/cases/tail_release40.patch
	$(call SPACING_RUNS,release40,$(SPACING_REF_DIR),$(SPACING_REF_ARGS))
