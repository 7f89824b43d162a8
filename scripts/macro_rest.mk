# ==============================================================================
# macro_rest.mk
# SRAM macro rest bench and its cases
# ==============================================================================

MACRO_REST_DIR     ?= $(BUILD)/macro_rest
MACRO_REST_TOP     := nleq_macro_rest_tb
MACRO_SCAN_TOP     := nleq_macro_scan_tb
MACRO_SCAN_SEEDS   := 1 2
MACRO_REST_DESIGN  ?= design.json
MACRO_REST_PERIOD  := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(MACRO_REST_DESIGN)"))["clocks"] if c["port"] == "clk"))')
MACRO_REST_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MACRO_REST_DESIGN)")).get("defines", [])))')
MACRO_REST_SOURCES := $(if $(MACRO_REST_DEFINES),$(MACRO_REST_DIR)/defines.sv) $(sort $(wildcard tb/macros/*.v)) \
                      $(shell python3 -c 'import json; d = json.load(open("$(MACRO_REST_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
MACRO_REST_FILES   := $(MACRO_REST_SOURCES) tests/bench/nleq_macro_rest_tb.sv
MACRO_EDGES_FILES  := $(MACRO_REST_SOURCES) scripts/macro_edges.sv

# The description's defines, written ahead of every source, where they hold
# for the RTL and the bench alike
MACRO_REST_WRITE_DEFINES = for define in $(MACRO_REST_DEFINES); do printf '`define %s\n' "$${define/=/ }"; done \
                           > $(MACRO_REST_DIR)/defines.sv

.PHONY: macro-rest macro-rest-cases macro-edges

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# One run a line: the bench's runs as the design description lists them, then
# the scan test runs, at the description's clk period. A run passes on a last
# line of BENCH PASS with no failure or error line before it.
macro-rest:
	@mkdir -p $(MACRO_REST_DIR)
	@$(MACRO_REST_WRITE_DEFINES)
	@printf '%s\n' $(MACRO_REST_FILES) > $(MACRO_REST_DIR)/files.f
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(MACRO_REST_DESIGN)"))["bench"]["plusargs"]))' \
	    | sed 's/^/$(MACRO_REST_TOP) /'; \
	  for seed in $(MACRO_SCAN_SEEDS); do echo "$(MACRO_SCAN_TOP) +seed=$$seed"; done; } > $(MACRO_REST_DIR)/runs.txt
	@failed=0; while read -r top run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	  if [ $$top = $(MACRO_SCAN_TOP) ]; then name=scan_$$name; label="scan $$run"; else label=$$run; fi; \
	  log=$(MACRO_REST_DIR)/$$name.log; \
	  $(SIM) -f $(MACRO_REST_DIR)/files.f --top $$top --seed 1 --timescale 1ns/1ps $$run +period_ns=$(MACRO_REST_PERIOD) > $$log 2>&1; \
	  if tail -1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log && ! grep -Eiq '^%?(error|fatal)' $$log; \
	  then echo "pass  $$label"; else echo "FAIL  $$label ($$log)"; grep -Ei -m 3 '^%?error' $$log; failed=1; fi; \
	done < $(MACRO_REST_DIR)/runs.txt; exit $$failed

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Faults of earlier releases and wrapper mutants, each built with the
# description's defines, file list and clk period
macro-rest-cases:
	SIM="$(SIM)" MACRO_REST_DESIGN=$(MACRO_REST_DESIGN) \
	    tests/cases/macro_rest_release11.sh $(MACRO_REST_DIR)/release11
	SIM="$(SIM)" MACRO_REST_DESIGN=$(MACRO_REST_DESIGN) \
	    tests/cases/macro_rest_release13_shift.sh $(MACRO_REST_DIR)/release13_shift
	SIM="$(SIM)" MACRO_REST_DESIGN=$(MACRO_REST_DESIGN) MACRO_SCAN_SEEDS="$(MACRO_SCAN_SEEDS)" \
	    tests/cases/macro_rest_release20_exit.sh $(MACRO_REST_DIR)/release20_exit
	SIM="$(SIM)" MACRO_REST_DESIGN=$(MACRO_REST_DESIGN) MACRO_SCAN_SEEDS="$(MACRO_SCAN_SEEDS)" \
	    tests/cases/macro_rest_mutants.sh $(MACRO_REST_DIR)/mutants

# ------------------------------------------------------------------------------
# Macro edge count
# ------------------------------------------------------------------------------

# Edges that each rest rule gives every macro on the workload, counted from
# the selects at the wrapper inputs on the description's RTL and clk period.
# The simulator's exit status is left to the next line, which fails the count
# on an error line, such as a bank count that differs from the block's, and
# shows it.
macro-edges:
	@mkdir -p $(MACRO_REST_DIR)
	@$(MACRO_REST_WRITE_DEFINES)
	@printf '%s\n' $(MACRO_EDGES_FILES) > $(MACRO_REST_DIR)/edges.f
	-$(SIM) -f $(MACRO_REST_DIR)/edges.f --top nleq_tb --top macro_edges --seed 1 --timescale 1ns/1ps \
	    +test=workload +period_ns=$(MACRO_REST_PERIOD) > $(MACRO_REST_DIR)/edges.log 2>&1
	@grep -x 'BENCH PASS' $(MACRO_REST_DIR)/edges.log > /dev/null && ! grep -Eiq '^%?(error|fatal)' $(MACRO_REST_DIR)/edges.log \
	    || { grep -Ei -m 3 '^%?(error|fatal)' $(MACRO_REST_DIR)/edges.log; tail -5 $(MACRO_REST_DIR)/edges.log; exit 1; }
	@grep '^MACRO_EDGES' $(MACRO_REST_DIR)/edges.log
