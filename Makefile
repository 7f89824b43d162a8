# ==============================================================================
# Makefile
# Build, check and sign-off targets of nleq
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN  := nleq
BUILD   := build
CONFIG  := signoff/nleq.toml

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/equiv.mk
-include eco/eco.mk

.PHONY: doc-image help sim ci ci-bench ci-flow ci-equiv ci-early ci-floorplan signoff signoff-run own-checks

help:
	@echo "make sim        testbench runs on the RTL in the simulator"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make layout     clock tree, routing, GDS and the sign-off DEF"
	@echo "make ci         checks run on every landing"
	@echo "make signoff    full rebuild, sign-off and the project's own checks"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_DIR   := $(BUILD)/sim
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_SRC := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
SIM_MODELS := $(wildcard tb/macros/*.v)

# One run a line, as design.json lists them
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_SRC) > $(SIM_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr ' =' '_-').log; \
	  $(SIM) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed 1 --timescale 1ns/1ps $$run +period_ns=12.5786 > $$log 2>&1; \
	  if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: ci-bench ci-flow ci-equiv ci-early ci-floorplan

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

ci-flow: place

ci-equiv: equiv

ci-early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

ci-floorplan: place
	$(FLOORPLAN_CHECK)
	tests/cases/floorplan_pin_swap.sh $(PLACED_DEF)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

own-checks: check-floorplan check-scan check-reset

signoff-run: layout
	signoff run $(CONFIG)

signoff: layout
	$(MAKE) own-checks SCAN_NETLIST=$(FINAL_DIR)/nleq.v
	signoff run $(CONFIG)

# ------------------------------------------------------------------------------
# Documentation
# ------------------------------------------------------------------------------

# The README's picture of the routed block, at 3.5 um a pixel
doc-image: $(FINAL_DEF)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=doc/images/nleq_layout.png IMAGE_RESOLUTION=3.5 \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/doc_image.log 2>&1
