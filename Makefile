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

.PHONY: help sim ci ci-bench ci-flow ci-equiv ci-early ci-floorplan signoff

help:
	@echo "make sim        testbench runs on the RTL"
	@echo "make synth      netlist"
	@echo "make place      floorplan and placement"
	@echo "make ci         checks run on every landing"
	@echo "make signoff    full rebuild and sign-off"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: ci-bench ci-flow ci-equiv ci-early ci-floorplan

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench

ci-flow: place

ci-equiv: equiv

ci-early: place
	signoff run $(CONFIG) --early $(PLACED_DEF)

ci-floorplan: place
	$(FLOORPLAN_CHECK)
