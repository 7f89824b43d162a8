# ==============================================================================
# equiv.mk
# Equivalence check of the nleq netlist against the RTL
# ==============================================================================

EQUIV_DIR      := $(FLOW_DIR)/equiv
EQUIV_WORK     ?= $(EQUIV_DIR)/job

# By default the netlist is written from the placed database. Any netlist that the
# flow wrote can be checked instead through EQUIV_NETLIST, such as $(FINAL_DIR)/nleq.v.
EQUIV_NETLIST  ?= $(EQUIV_DIR)/$(DESIGN)_placed.v

# The synthesis stages guide the search, so they must come from the same run as
# the netlist under check.
EQUIV_STAGES   ?= $(dir $(NETLIST))stages
EQUIV_BUDGET   ?= 1800

EQUIV_RTL      ?= $(RTL_FILES)

.PHONY: equiv equiv-cases

# ------------------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------------------

EQUIV_CLOCKS   := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# Functional mode: shift disabled and the reset synchronizers in use.
EQUIV_HELD     := scan_en=0 test_mode=0

# The RTL ties scan_out low and the layout drives it from the chains.
EQUIV_REMOVED  := scan_out

EQUIV_LIBERTY  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

$(EQUIV_DIR)/$(DESIGN)_placed.v: $(PLACED_DB)
	@mkdir -p $(@D)
	DB_FILE=$< VERILOG_FILE=$@ $(PNR) scripts/scan_shift.tcl > $(@D)/$(DESIGN)_placed.log 2>&1 \
	    || { tail -20 $(@D)/$(DESIGN)_placed.log; exit 1; }

# The final stage writes its netlist beside the DEF.
$(FINAL_DIR)/$(DESIGN).v: $(FINAL_DEF) ;

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder of EQUIV_WORK and reads everything from in/ below it.
equiv: $(EQUIV_NETLIST) $(EQUIV_RTL)
	@test -d $(EQUIV_STAGES) || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_WORK)
	@mkdir -p $(EQUIV_WORK)/in

	@echo "equiv: reference from the RTL"
	@$(call LEC_REFERENCE,$(DESIGN),$(EQUIV_LIBERTY),$(EQUIV_REMOVED),$(EQUIV_WORK)/in/$(DESIGN)_ref.v,$(EQUIV_RTL)) \
	    > $(EQUIV_WORK)/reference.log 2>&1 || { tail -20 $(EQUIV_WORK)/reference.log; exit 1; }

	@echo "equiv: netlist copy of $(EQUIV_NETLIST)"
	@python3 scripts/equiv_netlist.py --top $(DESIGN) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	    $(EQUIV_NETLIST) $(EQUIV_WORK)/in/$(DESIGN).v

	@python3 scripts/equiv_job.py --template $(LEC_TEMPLATE) --out $(EQUIV_WORK)/job.yaml \
	    REFERENCE=in/$(DESIGN)_ref.v BOXES=in/$(DESIGN)_ref.v.boxes NETLIST=in/$(DESIGN).v TOP=$(DESIGN) \
	    "LIBERTY=$$(realpath $(EQUIV_LIBERTY))" HINTS=$$(realpath $(EQUIV_STAGES)) \
	    "CLOCKS=$(EQUIV_CLOCKS)" "CONSTANTS=$(EQUIV_HELD)" BUDGET=$(EQUIV_BUDGET)

	@echo "equiv: running, log in $(EQUIV_WORK)/run.log"
	@cd $$(realpath $(EQUIV_WORK)) && start=$$(date +%s); \
	$(LEC_JOB) job.yaml > run.log 2>&1; status=$$?; \
	case $$status in \
	    0)                result=equivalent ;; \
	    $(LEC_DIFFERENT)) result=different ;; \
	    *)                result="no proof, exit $$status" ;; \
	esac; \
	echo "$$result" > result; \
	echo "equiv: $$result after $$(( $$(date +%s) - start )) s" | tee run.time; \
	$(LEC_SUMMARY) run.log | head -20; \
	exit $$status

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

equiv-cases: $(EQUIV_NETLIST)
	tests/cases/equiv_gate_swap.sh $(EQUIV_NETLIST) $(EQUIV_DIR)/cases \
	    $(MAKE) --no-print-directory equiv FLOW_DIR=$(FLOW_DIR) EQUIV_STAGES=$(EQUIV_STAGES)
