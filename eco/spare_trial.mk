# ==============================================================================
# spare_trial.mk
# Metal-only trial with a spare buffer of the routed base
# ==============================================================================

SPARE_TRIAL_DIR    := $(BUILD)/spare_trial
SPARE_TRIAL_BASE   := $(SPARE_TRIAL_DIR)/base
SPARE_TRIAL_LOG    := $(SPARE_TRIAL_DIR)/logs/spare_trial.log
SPARE_TRIAL_DEF    := $(SPARE_TRIAL_DIR)/$(DESIGN).def
SPARE_TRIAL_GDS    := $(SPARE_TRIAL_DIR)/$(DESIGN).gds
SPARE_TRIAL_CONFIG := signoff/nleq_spare_trial.toml
SPARE_TRIAL_SPEF   := $(FLOW_DIR)/5_route_ss_100C_1v60.spef

.PHONY: spare-trial spare-trial-frozen

# ------------------------------------------------------------------------------
# Base copy
# ------------------------------------------------------------------------------

# The trial starts from a copy of the routed base, so that a new run of the base
# cannot change its start while it runs. The final stage writes the database
# beside the DEF, and the routing stage the parasitics beside its database.
$(SPARE_TRIAL_BASE)/$(DESIGN).odb: $(FINAL_DEF) $(ROUTED_DB)
	@mkdir -p $(@D)
	cp $(SPARE_TRIAL_SPEF) $(@D)/
	cp $(FINAL_DIR)/$(DESIGN).odb $@

# ------------------------------------------------------------------------------
# Splice and routing
# ------------------------------------------------------------------------------

# A failed run removes the DEF, which an earlier run would otherwise leave looking
# fresh.
$(SPARE_TRIAL_DEF): $(SPARE_TRIAL_BASE)/$(DESIGN).odb eco/spare_trial.tcl flow/settings.tcl flow/views.tcl \
                    $(FUNC_SDC) tools/pnr_settings.tcl
	@mkdir -p $(dir $(SPARE_TRIAL_LOG))
	@echo "spare_trial: running, log in $(SPARE_TRIAL_LOG)"
	@if ! SPARE_TRIAL_START_DB=$< SPARE_TRIAL_DIR=$(SPARE_TRIAL_DIR) \
	    SPARE_TRIAL_START_SPEF=$(SPARE_TRIAL_BASE)/$(notdir $(SPARE_TRIAL_SPEF)) \
	    $(PNR) eco/spare_trial.tcl > $(SPARE_TRIAL_LOG) 2>&1; then \
	    tail -20 $(SPARE_TRIAL_LOG); rm -f $@; exit 1; fi
	@cat $(SPARE_TRIAL_DIR)/summary.rpt

$(SPARE_TRIAL_DIR)/$(DESIGN).v: $(SPARE_TRIAL_DEF) ;

# Cells and macros are streamed from the kit, as in the base flow.
$(SPARE_TRIAL_GDS): $(SPARE_TRIAL_DEF) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(SPARE_TRIAL_DEF) --top $(DESIGN) --out $@ \
	    --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	          $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/views/$(master).lef) \
	    --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	          $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds) \
	    > $(SPARE_TRIAL_DIR)/logs/spare_trial_gds.log 2>&1 || { tail -20 $(SPARE_TRIAL_DIR)/logs/spare_trial_gds.log; rm -f $@; exit 1; }

spare-trial: $(SPARE_TRIAL_DEF) $(SPARE_TRIAL_DIR)/$(DESIGN).v $(SPARE_TRIAL_GDS)

# ------------------------------------------------------------------------------
# Frozen check
# ------------------------------------------------------------------------------

# Every cell, fill and taps included, must stand as in the base.
spare-trial-frozen: spare-trial
	signoff run $(SPARE_TRIAL_CONFIG) --only frozen --out $(BUILD)/signoff/nleq_spare_trial_frozen
