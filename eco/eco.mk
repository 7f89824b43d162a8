# ==============================================================================
# eco.mk
# Timing ECO rounds of the 82.5 MHz revision
# ==============================================================================

ECO_DIR        := $(BUILD)/nleq_eco
ECO_BASE       := $(ECO_DIR)/base
ECO_STAMPS     := $(ECO_DIR)/stamps
ECO_REPORTS    := $(ECO_DIR)/reports
ECO_FINAL_DIR  := $(ECO_DIR)/final
ECO_PERIOD     := 12.1212
ECO_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_SETTINGS   := eco/settings.tcl

# Each round starts from the one before it, the first from the base.
ECO_ROUNDS     := round1
ECO_LAST       := $(lastword $(ECO_ROUNDS))

# Every run of the layout tool sees the ECO folder as its build folder, so the
# flow's timing script and views work unchanged there.
ECO_ENV        := BUILD_DIR=$(abspath $(ECO_DIR))

.PHONY: eco eco-count eco-grid eco-cases

# Runs a round's step into its log and records the wall time in seconds. A failed
# step removes its target, which a database written before the failure would
# otherwise leave looking fresh.
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "$(1): running, log in $(ECO_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_DIR)/logs/$(1).log 2>&1; then tail -20 $(ECO_DIR)/logs/$(1).log; rm -f $@; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/logs/$(1).time
endef

# ------------------------------------------------------------------------------
# Base copy
# ------------------------------------------------------------------------------

# The rounds start from the routed base, on a copy, so that a new run of the
# base cannot change a round's start while it runs. A changed base still redoes
# every round. The final stage writes its database and netlist beside the DEF,
# and the routing stage its parasitics beside the database.
BASE_SPEFS := $(foreach corner,$(ECO_CORNERS),$(FLOW_DIR)/5_route_$(corner).spef)
$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DEF) ;
$(BASE_SPEFS): $(ROUTED_DB) ;

$(ECO_STAMPS)/base.hash: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(BASE_SPEFS) \
                         $(NETLIST) $(VIEWS) FORCE
	$(call stamp)

$(ECO_BASE)/$(DESIGN).odb: $(ECO_STAMPS)/base.hash
	@rm -rf $(ECO_BASE) $(ECO_DIR)/views
	@mkdir -p $(ECO_BASE)/synth
	cp $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(ECO_BASE)/
	for corner in $(ECO_CORNERS); do cp $(FLOW_DIR)/5_route_$$corner.spef $(ECO_BASE)/$(DESIGN)_$$corner.spef; done
	cp $(NETLIST) $(ECO_BASE)/synth/
	cp -r $(dir $(VIEWS)) $(ECO_DIR)/views
	cp $(FINAL_DIR)/$(DESIGN).odb $@

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

eco_start_db   = $(if $(filter base,$(1)),$(ECO_BASE)/$(DESIGN).odb,$(ECO_DIR)/$(1)/$(DESIGN).odb)
eco_start_spef = $(if $(filter base,$(1)),$(ECO_BASE)/$(DESIGN),$(ECO_DIR)/$(1)/$(DESIGN))
eco_spent      = $(if $(filter base,$(1)),,$(ECO_REPORTS)/$(1)_changes.rpt)

# $(call eco_round,ROUND,START), START being base or an earlier round
define eco_round
$(ECO_STAMPS)/$(1).hash: $(ECO_STAMPS)/$(2).hash eco/round.tcl $(ECO_SETTINGS) flow/settings.tcl flow/views.tcl $(FUNC_SDC) \
                         tools/pnr_settings.tcl FORCE
	$$(call stamp,$(1) $(ECO_HOLD_OPTIONS))

$(ECO_DIR)/$(1)/$(DESIGN).odb: $(ECO_STAMPS)/$(1).hash | $(call eco_start_db,$(2)) $(call eco_spent,$(2))
	$$(call eco_stage,$(1),$(ECO_ENV) SDC_FILE=$(FUNC_SDC) ECO_DIR=$(ECO_DIR) ECO_ROUND=$(1) \
	    ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	    ECO_START_DB=$(call eco_start_db,$(2)) ECO_START_SPEF=$(call eco_start_spef,$(2)) \
	    ECO_SPENT_REPORT=$(call eco_spent,$(2)) $(PNR) eco/round.tcl)

$(ECO_DIR)/$(1)/$(DESIGN).def $(ECO_DIR)/$(1)/$(DESIGN).v: $(ECO_DIR)/$(1)/$(DESIGN).odb ;

$(ECO_REPORTS)/$(1)_$(ECO_PERIOD).rpt: $(ECO_STAMPS)/$(1).hash flow/timing.tcl flow/timing_report.tcl flow/sram_report.tcl | $(ECO_DIR)/$(1)/$(DESIGN).odb
	$$(call eco_stage,$(1)_$(ECO_PERIOD),$(ECO_ENV) SDC_FILE=$(FUNC_SDC) PERIOD=$(ECO_PERIOD) STAGE=$(1) \
	    STAGE_DB=$(1)/$(DESIGN).odb SPEF_STEM=$(1)/$(DESIGN) CLOCK_TREE_BUILT=1 $(PNR) flow/timing.tcl)

$(ECO_REPORTS)/$(1)_shift_$(SHIFT_PERIOD).rpt: $(ECO_STAMPS)/$(1).hash flow/timing.tcl flow/timing_report.tcl flow/sram_report.tcl \
                                               $(SHIFT_SDC) | $(ECO_DIR)/$(1)/$(DESIGN).odb
	$$(call eco_stage,$(1)_shift,$(ECO_ENV) SDC_FILE=$(SHIFT_SDC) SHIFT_PERIOD=$(SHIFT_PERIOD) \
	    PERIOD=$(SHIFT_PERIOD) STAGE=$(1)_shift STAGE_DB=$(1)/$(DESIGN).odb SPEF_STEM=$(1)/$(DESIGN) \
	    CLOCK_TREE_BUILT=1 $(PNR) flow/timing.tcl)

# The changes of every round so far are counted against the base.
$(ECO_REPORTS)/$(1)_changes.rpt: $(ECO_STAMPS)/$(1).hash eco/count_changes.py | $(ECO_DIR)/$(1)/$(DESIGN).odb
	@mkdir -p $$(@D)
	python3 eco/count_changes.py $(ECO_BASE)/$(DESIGN).def $(ECO_DIR)/$(1)/$(DESIGN).def \
	    --max-instances $(ECO_MAX_INSTANCES) --max-move $(ECO_MAX_MOVE) --list $(ECO_REPORTS)/$(1)_changed.txt \
	    > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(ECO_DIR)/$(1)/$(DESIGN).gds: $(ECO_STAMPS)/$(1).hash scripts/merge_gds.py | $(ECO_DIR)/$(1)/$(DESIGN).odb
	$$(call eco_stage,$(1)_gds,$(ECO_GDS) --def $(ECO_DIR)/$(1)/$(DESIGN).def --out $$@)

ECO_OUTPUTS += $(ECO_REPORTS)/$(1)_$(ECO_PERIOD).rpt $(ECO_REPORTS)/$(1)_shift_$(SHIFT_PERIOD).rpt \
               $(ECO_REPORTS)/$(1)_changes.rpt $(ECO_DIR)/$(1)/$(DESIGN).gds
endef

ECO_MAX_INSTANCES = $(shell sed -n 's/^set eco_max_instances *//p' $(ECO_SETTINGS))
ECO_MAX_MOVE      = $(shell sed -n 's/^set eco_max_move_um *//p' $(ECO_SETTINGS))

# Cells and macros are streamed from the kit, as in the base flow.
ECO_GDS = $(PYTHON_EXE) scripts/merge_gds.py --top $(DESIGN) --tech $(PLATFORM)/sky130hd.lyt \
    --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
          $(foreach master,$(SRAM_MASTERS),$(ECO_DIR)/views/$(master).lef) \
    --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
          $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

ECO_STARTS := base $(ECO_ROUNDS)
$(foreach index,$(shell seq $(words $(ECO_ROUNDS))), \
    $(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(ECO_STARTS)))))

# ------------------------------------------------------------------------------
# Final outputs
# ------------------------------------------------------------------------------

# The last round is the revision, linked under final/ for the sign-off.
ECO_FINAL := $(addprefix $(ECO_FINAL_DIR)/$(DESIGN).,odb def v gds)

$(ECO_FINAL_DIR)/$(DESIGN).%: $(ECO_DIR)/$(ECO_LAST)/$(DESIGN).%
	@mkdir -p $(@D)
	ln -f $< $@

eco: $(ECO_OUTPUTS) $(ECO_FINAL)

eco-count: $(ECO_REPORTS)/$(ECO_LAST)_changes.rpt

# The grid is frozen through the rounds: rails, straps and vias of the last round
# against the base.
eco-grid: $(ECO_FINAL)
	scripts/compare_grid.py $(ECO_BASE)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).def > $(ECO_REPORTS)/grid.rpt \
	    || { cat $(ECO_REPORTS)/grid.rpt; exit 1; }
	@cat $(ECO_REPORTS)/grid.rpt

eco-cases: $(ECO_BASE)/$(DESIGN).odb
	tests/cases/eco_move_limit.sh $(ECO_BASE)/$(DESIGN).def
	tests/cases/grid_strap_moved.sh $(ECO_BASE)/$(DESIGN).def
