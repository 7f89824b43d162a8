# ==============================================================================
# derivative_checks.mk
# Rest bench, reset and scan checks of nleq_c10 and nleq_f90
# ==============================================================================

C10_CHECKS_DESIGN  := designs/nleq_c10.json
C10_CHECKS_DIR     ?= $(BUILD)/checks_c10
C10_CHECKS_NETLIST ?= $(BUILD)/nleq_c10/final/nleq.v
C10_CHECKS_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C10_CHECKS_DESIGN)"))["files"]))')
C10_CHECKS_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C10_CHECKS_DESIGN)")).get("defines", [])))')

# The checks of nleq, run again in a make of their own with the derivative's
# description, defines and netlist
C10_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(C10_CHECKS_DIR) \
                  RESET_RTL="$(C10_CHECKS_RTL)" RESET_DEFINES="$(C10_CHECKS_DEFINES)" \
                  RESET_NETLIST=$(C10_CHECKS_NETLIST) RESET_LABEL=c10 SCAN_NETLIST=$(C10_CHECKS_NETLIST)

.PHONY: c10-checks c10-checks-cases c10-macro-rest c10-macro-rest-cases c10-check-reset c10-check-reset-cases \
        c10-check-scan c10-check-scan-cases

c10-checks: c10-macro-rest c10-macro-edges c10-check-reset c10-check-scan

c10-checks-cases: c10-macro-rest-cases c10-check-reset-cases c10-check-scan-cases

# ------------------------------------------------------------------------------
# Rest bench
# ------------------------------------------------------------------------------

# The RTL at the description's defines and clk period
c10-macro-rest:
	@echo "macro rest: $(C10_CHECKS_DESIGN), $(C10_CHECKS_DEFINES)"
	$(MAKE) --no-print-directory macro-rest MACRO_REST_DESIGN=$(C10_CHECKS_DESIGN) MACRO_REST_DIR=$(C10_CHECKS_DIR)/macro_rest

# The faults of earlier releases and the wrapper mutants, built with the
# description's defines, file list and clk period, then a bench and an edge
# count without the define, the first through the reset check too
c10-macro-rest-cases:
	@echo "macro rest cases: $(C10_CHECKS_DESIGN), $(C10_CHECKS_DEFINES)"
	$(MAKE) --no-print-directory macro-rest-cases MACRO_REST_DESIGN=$(C10_CHECKS_DESIGN) MACRO_REST_DIR=$(C10_CHECKS_DIR)/macro_rest
	SIM="$(SIM)" tests/cases/define_hidden_from_bench.sh $(C10_CHECKS_DESIGN) $(C10_CHECKS_DIR)/define_hidden
	SIM="$(SIM)" MACRO_REST_DESIGN=$(C10_CHECKS_DESIGN) \
	    tests/cases/macro_rest_edges_define_hidden.sh $(C10_CHECKS_DIR)/edges_define_hidden

.PHONY: c10-macro-edges

# Edges of the ten macros on the workload
c10-macro-edges:
	$(MAKE) --no-print-directory macro-edges MACRO_REST_DESIGN=$(C10_CHECKS_DESIGN) MACRO_REST_DIR=$(C10_CHECKS_DIR)/macro_rest

# ------------------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------------------

# The RTL and the routed netlist, each with test_mode low and high
c10-check-reset:
	$(C10_CHECKS_MAKE) check-reset

c10-check-reset-cases:
	$(C10_CHECKS_MAKE) check-reset-cases

# ------------------------------------------------------------------------------
# Scan shift and exit
# ------------------------------------------------------------------------------

# The routed netlist, traced from its own ports and macros
c10-check-scan:
	$(C10_CHECKS_MAKE) check-scan

# The netlist cases of check-scan-cases. The derivative has no release 2.0
# netlist, so the exit case of that release is not run.
c10-check-scan-cases: $(C10_CHECKS_NETLIST)
	tests/cases/scan_chain_break.sh $(C10_CHECKS_NETLIST) $(C10_CHECKS_DIR)/scan_cases $(SCAN_CHECK)
	tests/cases/scan_shift_macro_select.sh $(C10_CHECKS_NETLIST) $(C10_CHECKS_DIR)/scan_cases $(SCAN_CHECK)
	tests/cases/scan_exit_set_lost.sh $(C10_CHECKS_NETLIST) $(C10_CHECKS_DIR)/scan_cases $(SCAN_CHECK)

# ------------------------------------------------------------------------------
# Speed grade nleq_f90
# ------------------------------------------------------------------------------

# The same checks with the speed grade's description and routed netlist. Its
# RTL is that of nleq with no define, so no case hides one from the bench.
F90_CHECKS_DESIGN  := designs/nleq_f90.json
F90_CHECKS_DIR     ?= $(BUILD)/checks_f90
F90_CHECKS_NETLIST ?= $(F90_DIR)/final/nleq.v
F90_CHECKS_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F90_CHECKS_DESIGN)"))["files"]))')

F90_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(F90_CHECKS_DIR) RESET_RTL="$(F90_CHECKS_RTL)" RESET_DEFINES= \
                  RESET_NETLIST=$(F90_CHECKS_NETLIST) RESET_LABEL=f90 SCAN_NETLIST=$(F90_CHECKS_NETLIST)

.PHONY: f90-checks f90-checks-cases f90-macro-rest f90-macro-rest-cases f90-macro-edges f90-check-reset \
        f90-check-reset-cases f90-check-scan f90-check-scan-cases

f90-checks: f90-macro-rest f90-macro-edges f90-check-reset f90-check-scan

f90-checks-cases: f90-macro-rest-cases f90-check-reset-cases f90-check-scan-cases

# The rest bench, its cases and the edge count at the description's clk period
f90-macro-rest:
	@echo "macro rest: $(F90_CHECKS_DESIGN)"
	$(MAKE) --no-print-directory macro-rest MACRO_REST_DESIGN=$(F90_CHECKS_DESIGN) MACRO_REST_DIR=$(F90_CHECKS_DIR)/macro_rest

f90-macro-rest-cases:
	@echo "macro rest cases: $(F90_CHECKS_DESIGN)"
	$(MAKE) --no-print-directory macro-rest-cases MACRO_REST_DESIGN=$(F90_CHECKS_DESIGN) MACRO_REST_DIR=$(F90_CHECKS_DIR)/macro_rest

f90-macro-edges:
	$(MAKE) --no-print-directory macro-edges MACRO_REST_DESIGN=$(F90_CHECKS_DESIGN) MACRO_REST_DIR=$(F90_CHECKS_DIR)/macro_rest

# The RTL and the routed netlist, each with test_mode low and high
f90-check-reset:
	$(F90_CHECKS_MAKE) check-reset

f90-check-reset-cases:
	$(F90_CHECKS_MAKE) check-reset-cases

# The routed netlist, traced from its own ports and macros. The speed grade
# has no release 2.0 netlist, so the exit case of that release is not run.
f90-check-scan:
	$(F90_CHECKS_MAKE) check-scan

f90-check-scan-cases: $(F90_CHECKS_NETLIST)
	tests/cases/scan_chain_break.sh $(F90_CHECKS_NETLIST) $(F90_CHECKS_DIR)/scan_cases $(SCAN_CHECK)
	tests/cases/scan_shift_macro_select.sh $(F90_CHECKS_NETLIST) $(F90_CHECKS_DIR)/scan_cases $(SCAN_CHECK)
	tests/cases/scan_exit_set_lost.sh $(F90_CHECKS_NETLIST) $(F90_CHECKS_DIR)/scan_cases $(SCAN_CHECK)
