# ==============================================================================
# Makefile
# Build, check and sign-off targets of nleq
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN  := nleq
BUILD   := build
CONFIG  := signoff/nleq.toml

# The stepping's two revisions as signed off
RELEASE_DIR := $(BUILD)/release

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/equiv.mk
-include eco/eco.mk
include eco/spare_trial.mk
include scripts/handoff_top.mk
include scripts/handoff_grid.mk
include scripts/handoff_signoff.mk
include scripts/macro_rest.mk
include scripts/spares.mk
include scripts/mask_changes.mk
include flow/nleq_c10.mk
include flow/nleq_f90.mk
include scripts/survivors.mk
include scripts/derivative_checks.mk
include scripts/loop_length.mk
include scripts/tail.mk
include scripts/spacing.mk

.PHONY: doc-image help sim ci ci-bench ci-bench-c10 ci-bench-f90 ci-loop ci-tail ci-flow ci-equiv ci-early ci-floorplan signoff signoff-checks signoff-checks-alone c10-own-checks-alone f90-own-checks-alone signoff-runs signoff-base signoff-eco release-runs own-checks

help:
	@echo "make sim        testbench runs on the RTL in the simulator"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make layout     clock tree, routing, GDS and the sign-off DEF"
	@echo "make ci         checks run on every landing"
	@echo "make eco        timing ECO round of the 82.5 MHz revision on the routed base"
	@echo "make signoff    full rebuild of all four databases, their own checks, views and sign-off runs"
	@echo "make f90-layout layout of the 90 MHz speed grade nleq_f90"
	@echo "make loop-length  adaptation loop length on every bench run of nleq, nleq_f90 and nleq_c10"
	@echo "make handoff    hand-off extraction and views of both revisions"
	@echo "make handoff-signoff  hand-off parasitics, clocks and views against the sign-off runs' extraction"
	@echo "make handoff-top  hand-off LEF and Liberty read back at a two-copy top"
	@echo "make handoff-grid the chip's met5 grid drawn over the two-copy top"
	@echo "make release-runs  the four sign-off runs at the release bars, after make signoff"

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

ci: ci-bench ci-bench-c10 ci-bench-f90 ci-loop ci-tail ci-flow ci-equiv ci-early ci-floorplan

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

# The locked testbench on the derivative's RTL, CUBIC_TERMS = 10
ci-bench-c10: c10-bench

# The locked testbench at the speed grade's clock, and the loop length monitor
ci-bench-f90: f90-bench

ci-loop: loop-length

ci-tail: tail-tests tail-cases spacing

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

SIGNOFF_FLAGS ?=

# The base and its 82.5 MHz ECO revision with their own checks and hand-off
# views; beside them the derivative's and the speed grade's layouts, checks
# and views; then the loop length runs, the four sign-off runs, two at a time,
# and the hand-off views of all four against the sign-off's extraction. The
# speed grade's abstract is compared with the base's, so that comparison waits
# for the base's views.
# Each step after the layouts runs even where one before it failed, so that a
# listed miss hides none of the rest. make signoff then fails and names every
# step that did.
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt

signoff: layout c10-layout f90-layout
	@rm -f $(SIGNOFF_MISSES)
	$(MAKE) -k -j 3 --output-sync=recurse signoff-checks-alone c10-own-checks-alone f90-own-checks-alone \
	    || echo "own checks" >> $(SIGNOFF_MISSES)
	$(MAKE) -k f90-abstract-match f90-abstract-match-cases || echo "abstract match" >> $(SIGNOFF_MISSES)
	$(MAKE) -k loop-length loop-length-cases || echo "loop length" >> $(SIGNOFF_MISSES)
	$(MAKE) -k signoff-runs || echo "sign-off runs" >> $(SIGNOFF_MISSES)
	$(MAKE) -k handoff-signoff handoff-signoff-cases || echo "hand-off against the sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k power-breakdown power-breakdown-cases || echo "power breakdown" >> $(SIGNOFF_MISSES)
	$(MAKE) -k clock-tree-count c10-clock-tree-count f90-clock-tree-count f90-clock-tree-power \
	    || echo "clock tree counts" >> $(SIGNOFF_MISSES)
	$(MAKE) -k clock-tree-limits clock-tree-limits-cases c10-clock-tree-limits f90-clock-tree-limits \
	    f90-clock-tree-limits-cases || echo "clock tree limits" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: FAIL in $$(paste -sd ';' $(SIGNOFF_MISSES))"; exit 1; fi
	@echo "signoff: every step passed"

# The three chains run side by side, each one step at a time.
signoff-checks-alone:
	$(MAKE) -j 1 signoff-checks

c10-own-checks-alone:
	$(MAKE) -j 1 c10-own-checks

f90-own-checks-alone:
	$(MAKE) -j 1 f90-own-checks

# Every own check of the base and its revision with their cases, and their
# hand-off views
signoff-checks: layout
	$(MAKE) check-floorplan
	$(MAKE) macro-rest macro-rest-cases
	$(MAKE) survivor-tests survivor-cases
	$(MAKE) tail-tests tail-cases spacing
	$(MAKE) eco
	$(MAKE) eco-grid eco-cases
	$(MAKE) release-databases
	$(MAKE) check-floorplan-routed check-floorplan-routed-cases ROUTED_DEF=$(RELEASE_DIR)/base/final/$(DESIGN).def
	$(MAKE) check-floorplan-routed ROUTED_DEF=$(RELEASE_DIR)/eco/final/$(DESIGN).def
	$(MAKE) check-spares check-spares-cases
	$(MAKE) check-gate-enables check-gate-enables-cases
	$(MAKE) check-scan SCAN_NETLIST=$(RELEASE_DIR)/base/final/nleq.v
	$(MAKE) check-scan SCAN_NETLIST=$(RELEASE_DIR)/eco/final/nleq.v
	$(MAKE) check-scan-cases SCAN_NETLIST=$(RELEASE_DIR)/base/final/nleq.v
	tests/cases/scan_exit_set_lost.sh $(RELEASE_DIR)/eco/final/nleq.v $(CHECKS_DIR)/scan_cases_eco $(SCAN_CHECK)
	$(MAKE) check-reset check-reset-cases
	$(MAKE) check-reset-gates RESET_NETLIST=$(RELEASE_DIR)/eco/final/nleq.v RESET_LABEL=eco
	$(MAKE) check-capture check-capture-cases CAPTURE_BUILD=$(RELEASE_DIR)/base CAPTURE_DB=$(RELEASE_DIR)/base/final/nleq.odb \
	    CAPTURE_SPEF=$(RELEASE_DIR)/base/final/nleq
	$(MAKE) check-capture CAPTURE_BUILD=$(RELEASE_DIR)/eco CAPTURE_DB=$(RELEASE_DIR)/eco/final/nleq.odb \
	    CAPTURE_SPEF=$(RELEASE_DIR)/eco/final/nleq CAPTURE_LABEL=eco
	$(MAKE) handoff-cases handoff-top handoff-top-cases
	$(MAKE) handoff-grid handoff-grid-cases

# Two runs at a time: three side by side took all 47 GB of the machine and one
# was killed. The derivative's, the longest, starts first.
signoff-runs:
	$(MAKE) -j 2 --output-sync=target signoff-c10 signoff-f90 signoff-base signoff-eco

signoff-base:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

signoff-eco:
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# The release bars, on the builds that make signoff left. Every run is made
# even where one fails.
release-runs:
	$(MAKE) -k signoff-runs SIGNOFF_FLAGS=--release

# ------------------------------------------------------------------------------
# Documentation
# ------------------------------------------------------------------------------

# The README's picture of the routed base, at 3.5 um a pixel
doc-image: release-databases
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RELEASE_DIR)/base/final/$(DESIGN).def IMAGE_FILE=doc/images/nleq_layout.png \
	    IMAGE_RESOLUTION=3.5 openroad -exit -no_splash scripts/layout_image.tcl > $(RELEASE_DIR)/base/logs/doc_image.log 2>&1
	python3 scripts/image_marks.py --def $(RELEASE_DIR)/base/final/$(DESIGN).def --png doc/images/nleq_layout.png \
	    --resolution 3.5 --spare-prefix $(SPARE_PREFIX)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The hand-off extraction runs in OpenROAD, one thread a session. The layout
# tool's own extraction, given the same rules and cut resistances, gave port
# nets up to 19% more capacitance than the sign-off's (run records, hand-off,
# section 9), so it stays with the layout stages.
EXTRACT := openroad -no_splash -no_init -threads 1 -exit
BASE_PERIOD     := 12.5786
COMMIT           = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)
TREE_STATE       = $(shell test -z "$$(git status --porcelain 2>/dev/null)" && echo clean || echo "with uncommitted changes")

# $(call extract,BUILD_DIR,STAGE_DIR,PERIOD[,DESIGN]): the hand-off parasitics of
# one final database, one corner a session, in STAGE_DIR/extract, and the timing
# and clock reports of both modes on them (reports/extract_*). The SPEF's date
# line is emptied, so that the same layout gives the same file.
define extract
	@rm -rf $(1)/$(2)/extract
	@mkdir -p $(1)/$(2)/extract $(1)/logs
	printf '%s\n' $(HANDOFF_CORNERS) | xargs -P 3 -I{} sh -c \
	  'FLOW_DESIGN=$(or $(4),nleq) BUILD_DIR=$(abspath $(1)) EXTRACT_DEF=$(1)/$(2)/nleq.def EXTRACT_CORNER={} \
	     EXTRACT_SPEF=$(1)/$(2)/extract/nleq_{}.spef $(EXTRACT) flow/extract.tcl > $(1)/logs/extract_{}.log 2>&1 \
	   && sed -i "3s/^\*DATE .*/*DATE \"\"/" $(1)/$(2)/extract/nleq_{}.spef \
	   || { tail -20 $(1)/logs/extract_{}.log; exit 1; }'
	FLOW_DESIGN=$(or $(4),nleq) BUILD_DIR=$(abspath $(1)) SDC_FILE=constraints/$(or $(4),nleq)_func.sdc PERIOD=$(3) \
	    SHIFT_PERIOD=$(SHIFT_PERIOD) STAGE=extract STAGE_DB=$(2)/nleq.odb SPEF_STEM=$(abspath $(1))/$(2)/extract/nleq \
	    $(PNR) flow/extract_timing.tcl > $(1)/logs/extract_timing.log 2>&1 \
	    || { tail -20 $(1)/logs/extract_timing.log; exit 1; }
	FLOW_DESIGN=$(or $(4),nleq) BUILD_DIR=$(abspath $(1)) SDC_FILE=constraints/$(or $(4),nleq)_shift.sdc PERIOD=$(SHIFT_PERIOD) \
	    SHIFT_PERIOD=$(SHIFT_PERIOD) STAGE=extract_shift STAGE_DB=$(2)/nleq.odb SPEF_STEM=$(abspath $(1))/$(2)/extract/nleq \
	    $(PNR) flow/extract_timing.tcl > $(1)/logs/extract_shift_timing.log 2>&1 \
	    || { tail -20 $(1)/logs/extract_shift_timing.log; exit 1; }
	@head -8 $(1)/reports/extract_clocks.rpt
endef

# $(call handoff,OUT,BUILD_DIR,STAGE_DIR,SPEF_STEM,PERIOD,FUNC_REPORT,SHIFT_REPORT,TITLE[,DESIGN[,UNWIRED]]):
# every view of one revision, its stand-alone constraints checked against the
# reports made on the same parasitics. SPEF_STEM is the parasitics' path within
# BUILD_DIR without its _CORNER.spef ending. DESIGN names the flow settings and
# constraints (nleq when left out); the views keep the cell name nleq. With
# UNWIRED given, the constraints take their reference registers without
# parasitics, as the flow's own reports and the views of release 3.0 did, and
# their distance from the mean is not checked.
define handoff
	@rm -rf $(1) $(1)_check $(1)_work
	@mkdir -p $(1) $(1)_work
	cp $(2)/$(3)/nleq.def $(2)/$(3)/nleq.odb $(2)/$(3)/nleq.gds $(2)/$(3)/nleq.v $(1)/
	for mode in func shift; do \
	  FLOW_DESIGN=$(or $(9),nleq) BUILD_DIR=$(abspath $(2)) HANDOFF_DB=$(3)/nleq.odb PERIOD=$(5) SHIFT_PERIOD=$(SHIFT_PERIOD) \
	    SDC_FILE=constraints/$(or $(9),nleq)_$$mode.sdc HANDOFF_SDC=$(1)/nleq_$$mode.sdc \
	    HANDOFF_SPEF_STEM=$(if $(10),,$(abspath $(2))/$(4)) HANDOFF_REFERENCES=$(1)_work/references_$$mode.txt \
	    $(PNR) flow/handoff_sdc.tcl > $(1)_work/sdc_$$mode.log 2>&1 || { tail -20 $(1)_work/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do cp $(2)/$(4)_$$corner.spef $(1)/nleq_$$corner.spef; done
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    FLOW_DESIGN=$(or $(9),nleq) BUILD_DIR=$(abspath $(2)) HANDOFF_DIR=$(abspath $(1)) HANDOFF_WORK=$(abspath $(1))_work \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DB=$(3)/nleq.odb \
	      $(PNR) flow/handoff.tcl > $(1)_work/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(1)_work/$${mode}_$$corner.log; exit 1; }; \
	    python3 scripts/timing_model.py --sdc $(1)_work/nleq_$${mode}_$${corner}_no_drivers.sdc \
	      --ideal rst_n=$(1)_work/nleq_$${mode}_$${corner}_rst_n.ideal.lib \
	      --ideal axi_rst_n=$(1)_work/nleq_$${mode}_$${corner}_axi_rst_n.ideal.lib \
	      $(1)_work/nleq_$${mode}_$$corner.written.lib $(1)/nleq_$${mode}_$$corner.lib; \
	  done; \
	done
	cat $(1)_work/references_func.txt
	$(if $(10),,python3 scripts/handoff_references.py $(1)_work/references_func.txt $(1)_work/references_shift.txt)
	python3 scripts/abstract_met5.py $(1)_work/nleq.written.lef $(1)/nleq.def $(1)/nleq.lef
	$(SPARE_LIST) --out $(1)/nleq_spares.txt $(1)/nleq.def
	STA="$(STA)" scripts/handoff_check.sh $(1) func $(6) $(5) $$(awk 'BEGIN { printf "%.4f", 2 * $(5) }')
	STA="$(STA)" scripts/handoff_check.sh $(1) shift $(7) $(SHIFT_PERIOD) $(SHIFT_PERIOD)
	scripts/handoff_manifest.sh $(1) "$(8)" "$(COMMIT) ($(TREE_STATE))" $(5) \
	    $$(awk 'BEGIN { printf "%.4f", 2 * $(5) }') $(SHIFT_PERIOD)
endef

.PHONY: handoff handoff-cases c10-handoff c10-handoff-cases
handoff: release-databases
	$(call extract,$(RELEASE_DIR)/base,final,$(BASE_PERIOD))
	$(call handoff,$(BUILD)/handoff/base,$(RELEASE_DIR)/base,final,final/extract/nleq,$(BASE_PERIOD),$(RELEASE_DIR)/base/reports/extract_$(BASE_PERIOD).rpt,$(RELEASE_DIR)/base/reports/extract_shift_$(SHIFT_PERIOD).rpt,79.5 MHz base of release 4.2)
	$(call extract,$(RELEASE_DIR)/eco,final,$(ECO_PERIOD))
	$(call handoff,$(BUILD)/handoff/eco,$(RELEASE_DIR)/eco,final,final/extract/nleq,$(ECO_PERIOD),$(RELEASE_DIR)/eco/reports/extract_$(ECO_PERIOD).rpt,$(RELEASE_DIR)/eco/reports/extract_shift_$(SHIFT_PERIOD).rpt,82.5 MHz revision of release 4.2)

# The derivative's views, from its final database and the hand-off extraction
C10_PERIOD := 12.1212

c10-handoff: c10-layout
	$(call extract,$(C10_DIR),final,$(C10_PERIOD),nleq_c10)
	$(call handoff,$(BUILD)/handoff/c10,$(C10_DIR),final,final/extract/nleq,$(C10_PERIOD),$(C10_DIR)/reports/extract_$(C10_PERIOD).rpt,$(C10_DIR)/reports/extract_shift_$(SHIFT_PERIOD).rpt,82.5 MHz derivative nleq_c10 of release 4.2,nleq_c10)

# The constraints as committed, read alone, must fail the check on the 82.5 MHz views.
handoff-cases: handoff
	STA="$(STA)" tests/cases/handoff_sdc_verbatim.sh $(BUILD)/handoff/eco $(RELEASE_DIR)/eco/reports/extract_$(ECO_PERIOD).rpt $(ECO_PERIOD)
	STA="$(STA)" tests/cases/handoff_sdc_budgets.sh $(BUILD)/handoff/eco $(RELEASE_DIR)/eco/reports/extract_$(ECO_PERIOD).rpt $(ECO_PERIOD)
	tests/cases/handoff_references_late.sh $(BUILD)/handoff/base_work/references_func.txt

# Port budgets lost or narrowed in the derivative's functional constraints
c10-handoff-cases: c10-handoff
	STA="$(STA)" tests/cases/handoff_sdc_budgets.sh $(BUILD)/handoff/c10 $(C10_DIR)/reports/extract_$(C10_PERIOD).rpt $(C10_PERIOD)

# The speed grade's views, from its final database and the hand-off extraction.
# Release 3.0 has no files of it, so its manifest names every file new.
.PHONY: f90-handoff f90-handoff-cases

f90-handoff: f90-layout
	$(call extract,$(F90_DIR),final,$(F90_PERIOD),nleq_f90)
	$(call handoff,$(BUILD)/handoff/f90,$(F90_DIR),final,final/extract/nleq,$(F90_PERIOD),$(F90_DIR)/reports/extract_$(F90_PERIOD).rpt,$(F90_DIR)/reports/extract_shift_$(SHIFT_PERIOD).rpt,90 MHz speed grade nleq_f90 of release 4.2,nleq_f90)

f90-handoff-cases: f90-handoff
	STA="$(STA)" tests/cases/handoff_sdc_budgets.sh $(BUILD)/handoff/f90 $(F90_DIR)/reports/extract_$(F90_PERIOD).rpt $(F90_PERIOD)

# ------------------------------------------------------------------------------
# Signed-off revisions
# ------------------------------------------------------------------------------

# Read after the periods and corners above, which the copies are made with
include flow/release.mk
