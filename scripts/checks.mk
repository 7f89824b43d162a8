# ==============================================================================
# checks.mk
# Scan shift, scan exit and reset X checks of nleq
# ==============================================================================

CHECKS_DIR    := $(BUILD)/checks
CELL_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS   := tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v
RTL_MODELS    := tb/macros/sky130_fd_sc_hd__sdlclkp_4.v $(SRAM_MODELS)
GATE_MODELS   := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS)

.PHONY: check-scan check-scan-cases check-scan-exit-cases check-reset check-reset-rtl check-reset-gates \
        check-reset-cases

# ------------------------------------------------------------------------------
# Scan shift and exit
# ------------------------------------------------------------------------------

# By default the netlist is written from the placed database. A netlist that the
# flow wrote, such as the final one, can be given as SCAN_NETLIST instead. The
# same run leaves the scan test in every order of scan_en, test_mode and the
# resets. The exit case check-scan-exit-cases needs SCAN_RELEASE20, a netlist
# of release 2.0, whose wrappers clear scan_seen when test_mode falls. That
# netlist is the final one of the base up to release 4.0 (commit 93aec87).
SCAN_DB        ?= $(PLACED_DB)
SCAN_NETLIST   ?= $(CHECKS_DIR)/scan/nleq.v
SCAN_RELEASE20 ?=
SCAN_CHECK     = python3 scripts/scan_shift.py --simulator '$(GATE_SIM)' --cells $(CELL_MODELS) \
                 --models $(SRAM_MODELS) --bench tests/cases/nleq_scan_shift_tb.sv

$(CHECKS_DIR)/scan/nleq.v: $(SCAN_DB)
	@mkdir -p $(@D)
	DB_FILE=$< VERILOG_FILE=$@ $(PNR) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }

check-scan: $(SCAN_NETLIST)
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan/run

check-scan-cases: $(SCAN_NETLIST)
	tests/cases/scan_chain_break.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cases $(SCAN_CHECK)
	tests/cases/scan_shift_macro_select.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cases $(SCAN_CHECK)
	tests/cases/scan_exit_set_lost.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cases $(SCAN_CHECK)

check-scan-exit-cases:
	$(if $(SCAN_RELEASE20),,$(error check-scan-exit-cases: set SCAN_RELEASE20 to a release 2.0 netlist))
	tests/cases/scan_exit_release20.sh $(SCAN_RELEASE20) $(CHECKS_DIR)/scan_exit_cases $(SCAN_CHECK)

# ------------------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------------------

# The RTL runs on the behavioral clock gate and SRAM models, the routed
# netlist on the kit's cell models and the same SRAM models. Each is run from
# power-up once with test_mode low and once with it high. RESET_DEFINES holds
# a design description's defines (NAME=VALUE), which the bench needs as well
# as the RTL, since it takes its bank count from them.
RESET_NETLIST ?= $(RELEASE_DIR)/base/final/nleq.v
RESET_LABEL   ?= gates
RESET_RTL     ?= $(RTL_FILES)
RESET_DEFINES ?=
RESET_CHECK    = $(strip python3 scripts/reset_xcheck.py --bench tests/cases/nleq_reset_xcheck_tb.sv \
                 $(addprefix --define ,$(RESET_DEFINES)))

check-reset: check-reset-rtl check-reset-gates

check-reset-rtl:
	$(RESET_CHECK) --simulator '$(SIM)' --label rtl --work $(CHECKS_DIR)/reset/rtl $(RTL_MODELS) $(RESET_RTL)

check-reset-gates: $(RESET_NETLIST)
	$(RESET_CHECK) --simulator '$(GATE_SIM)' --label $(RESET_LABEL) --work $(CHECKS_DIR)/reset/$(RESET_LABEL) \
	    $(GATE_MODELS) $(RESET_NETLIST)

check-reset-cases: $(RESET_NETLIST)
	tests/cases/reset_missing.sh $(CHECKS_DIR)/reset_cases/rtl \
	    $(RESET_CHECK) --simulator '$(SIM)' --label rtl -- $(RTL_MODELS) $(RESET_RTL)
	tests/cases/reset_missing.sh $(CHECKS_DIR)/reset_cases/$(RESET_LABEL) \
	    $(RESET_CHECK) --simulator '$(GATE_SIM)' --label $(RESET_LABEL) -- $(GATE_MODELS) $(RESET_NETLIST)
	tests/cases/reset_test_mode_scan_seen.sh $(CHECKS_DIR)/reset_test_mode_cases/rtl \
	    $(RESET_CHECK) --simulator '$(SIM)' --label rtl -- $(RTL_MODELS) $(RESET_RTL)
	tests/cases/reset_test_mode_scan_seen.sh $(CHECKS_DIR)/reset_test_mode_cases/$(RESET_LABEL) \
	    $(RESET_CHECK) --simulator '$(GATE_SIM)' --label $(RESET_LABEL) -- $(GATE_MODELS) $(RESET_NETLIST)

# ------------------------------------------------------------------------------
# Power by group and module
# ------------------------------------------------------------------------------

# $(call power_breakdown,SIGNOFF_NAME) splits a sign-off run's workload power
define power_breakdown
	python3 scripts/power_breakdown.py --power $(BUILD)/signoff/$(1)/power/instances.tsv \
	    --groups $(BUILD)/signoff/$(1)/power/clocks.log --netlist $(BUILD)/signoff/$(1)/layout/final.v \
	    --macro-mw 6 --total-mw $$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	    $(BUILD)/signoff/$(1)/report.json) > $(BUILD)/signoff/$(1)_power.txt
	head -7 $(BUILD)/signoff/$(1)_power.txt
endef

.PHONY: power-breakdown power-breakdown-cases
power-breakdown:
	$(call power_breakdown,nleq)
	$(call power_breakdown,nleq_eco)
	$(call power_breakdown,nleq_f90)

power-breakdown-cases:
	tests/cases/power_table_row_lost.sh $(BUILD)/signoff/nleq

# ------------------------------------------------------------------------------
# Read capture against the macro's output hold
# ------------------------------------------------------------------------------

# The kit's macro model holds dout0 for 1 ns after the rising edge, and the
# capture register loads on the edge that follows a read, as the macro's own
# clock rises. Each corner is timed in a session of its own.
CAPTURE_BUILD  ?= $(FLOW_DIR)
CAPTURE_DB     ?= $(FINAL_DIR)/$(DESIGN).odb
CAPTURE_SPEF   ?= $(FLOW_DIR)/5_route
CAPTURE_HOLD   := 1.0
CAPTURE_LABEL  ?= base
CAPTURE_CHECK   = BUILD_DIR=$(abspath $(CAPTURE_BUILD)) VIEW_DIR=$(CAPTURE_BUILD)/views DB_FILE=$(CAPTURE_DB) \
                  SDC_FILE=$(FUNC_SDC)

.PHONY: check-capture check-capture-cases
check-capture:
	@mkdir -p $(CHECKS_DIR)/capture/$(CAPTURE_LABEL)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  $(CAPTURE_CHECK) CORNER=$$corner SPEF_FILE=$(CAPTURE_SPEF)_$$corner.spef OUTPUT_HOLD_NS=$(CAPTURE_HOLD) \
	    REPORT_FILE=$(CHECKS_DIR)/capture/$(CAPTURE_LABEL)/$$corner.rpt $(STA) scripts/capture_skew.tcl \
	    > $(CHECKS_DIR)/capture/$(CAPTURE_LABEL)/$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/capture/$(CAPTURE_LABEL)/$$corner.log; exit 1; }; \
	  tail -1 $(CHECKS_DIR)/capture/$(CAPTURE_LABEL)/$$corner.rpt; \
	done

check-capture-cases:
	$(CAPTURE_CHECK) STA="$(STA)" tests/cases/capture_no_output_hold.sh $(CAPTURE_SPEF) $(CHECKS_DIR)/capture_cases

# ------------------------------------------------------------------------------
# Clock tree buffers
# ------------------------------------------------------------------------------

.PHONY: clock-tree-count
clock-tree-count: release-databases
	@mkdir -p $(CHECKS_DIR)
	DB_FILE=$(RELEASE_DIR)/base/final/$(DESIGN).odb REPORT_FILE=$(CHECKS_DIR)/clock_tree_count.rpt LIST_FILE=$(CHECKS_DIR)/clock_tree_buffers.txt \
	    $(PNR) scripts/clock_tree_count.tcl \
	    > $(CHECKS_DIR)/clock_tree_count.log 2>&1 || { tail -5 $(CHECKS_DIR)/clock_tree_count.log; exit 1; }
	@cat $(CHECKS_DIR)/clock_tree_count.rpt
	@if [ -f $(BUILD)/signoff/nleq/power/instances.tsv ]; then \
	  python3 scripts/clock_tree_power.py $(CHECKS_DIR)/clock_tree_buffers.txt $(BUILD)/signoff/nleq/power/instances.tsv; fi

# The sign-off's equivalence checks hold scan_en low, so the test enable of
# every gate and gate copy of the base and its ECO revision is traced here
# against the synthesis.
.PHONY: check-gate-enables check-gate-enables-cases
check-gate-enables: release-databases
	python3 scripts/clock_gate_enables.py $(NETLIST) $(RELEASE_DIR)/base/final/$(DESIGN).v
	python3 scripts/clock_gate_enables.py $(NETLIST) $(RELEASE_DIR)/eco/final/$(DESIGN).v

check-gate-enables-cases: release-databases
	tests/cases/clock_gate_sce_moved.sh $(NETLIST) $(RELEASE_DIR)/base/final/$(DESIGN).v

# The ECO revision's tree, which its frozen table holds equal to the base's
.PHONY: eco-clock-tree-count clock-tree-limits clock-tree-limits-cases
eco-clock-tree-count: release-databases
	@mkdir -p $(CHECKS_DIR)
	DB_FILE=$(RELEASE_DIR)/eco/final/$(DESIGN).odb REPORT_FILE=$(CHECKS_DIR)/clock_tree_count_eco.rpt \
	    $(PNR) scripts/clock_tree_count.tcl \
	    > $(CHECKS_DIR)/clock_tree_count_eco.log 2>&1 || { tail -5 $(CHECKS_DIR)/clock_tree_count_eco.log; exit 1; }
	@cat $(CHECKS_DIR)/clock_tree_count_eco.rpt

# At most 180 clk trunk buffers, and a mean clk arrival at the registers of at
# most 3.15 ns at ss_100C_1v60 on the sign-off's extraction, for the base and
# its ECO revision, after their sign-off runs
clock-tree-limits: clock-tree-count eco-clock-tree-count
	python3 scripts/clock_tree_limits.py $(CHECKS_DIR)/clock_tree_count.rpt $(BUILD)/signoff/nleq/report.json \
	    --clock clk --trunk 180 --arrival 3.15 --corner ss_100C_1v60
	python3 scripts/clock_tree_limits.py $(CHECKS_DIR)/clock_tree_count_eco.rpt $(BUILD)/signoff/nleq_eco/report.json \
	    --clock clk --trunk 180 --arrival 3.15 --corner ss_100C_1v60

clock-tree-limits-cases: clock-tree-count
	tests/cases/clock_tree_limits_over.sh $(CHECKS_DIR)/clock_tree_count.rpt $(BUILD)/signoff/nleq/report.json
