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

ECO_CONFIG := signoff/nleq_eco.toml

signoff-run: layout
	signoff run $(CONFIG)

# Both revisions: the base, then the ECO rounds on it, each with its own checks
signoff: layout
	$(MAKE) own-checks SCAN_NETLIST=$(FINAL_DIR)/nleq.v
	$(MAKE) eco
	$(MAKE) check-scan SCAN_NETLIST=$(BUILD)/nleq_eco/final/nleq.v
	signoff run $(CONFIG)
	signoff run $(ECO_CONFIG)

# ------------------------------------------------------------------------------
# Documentation
# ------------------------------------------------------------------------------

# The README's picture of the routed block, at 3.5 um a pixel
doc-image: $(FINAL_DEF)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=doc/images/nleq_layout.png IMAGE_RESOLUTION=3.5 \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/doc_image.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# $(call handoff,OUT,BUILD_DIR,DB,SPEF_STEM,PERIOD): GDS, LEF, Liberty, netlist,
# SPEF and SDC of one revision
define handoff
	@mkdir -p $(1)
	cp $(2)/$(dir $(3))nleq.gds $(2)/$(dir $(3))nleq.v $(1)/
	cp $(FUNC_SDC) $(1)/nleq_func.sdc
	cp $(SHIFT_SDC) $(1)/nleq_shift.sdc
	echo "PERIOD $(5)" > $(1)/period.txt
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(2)/$(4)_$$corner.spef $(1)/nleq_$$corner.spef; \
	  BUILD_DIR=$(abspath $(2)) HANDOFF_DIR=$(abspath $(1)) HANDOFF_CORNER=$$corner PERIOD=$(5) \
	    SDC_FILE=$(FUNC_SDC) HANDOFF_DB=$(3) SPEF_STEM=$(4) $(PNR) flow/handoff.tcl > $(1)/$$corner.log 2>&1 \
	    || { tail -20 $(1)/$$corner.log; exit 1; }; \
	  rm $(1)/nleq_$${corner}_no_drivers.sdc; \
	done
endef

.PHONY: handoff
handoff: layout eco
	$(call handoff,$(BUILD)/handoff/base,$(FLOW_DIR),final/nleq.odb,5_route,12.5786)
	$(call handoff,$(BUILD)/handoff/eco,$(BUILD)/nleq_eco,round1/nleq.odb,round1/nleq,12.1212)
