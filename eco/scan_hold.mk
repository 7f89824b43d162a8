# ==============================================================================
# scan_hold.mk
# Metal-only scan test hold change of both release 2.0 databases
# ==============================================================================

HOLD_DIR       ?= $(BUILD)/nleq21
HOLD_STAMPS    := $(HOLD_DIR)/stamps
HOLD_NETLIST   := $(HOLD_DIR)/synth/nleq.v
HOLD_REVISIONS := base eco
HOLD_IDENTITY  := runs/layout_release_2_0.sha256

# Start, views and period of each revision
hold_start_dir  = $(if $(filter base,$(1)),$(FINAL_DIR),$(ECO_DIR)/$(ECO_LAST))
hold_start_spef = $(if $(filter base,$(1)),$(FLOW_DIR)/5_route,$(ECO_DIR)/$(ECO_LAST)/nleq)
hold_views      = $(if $(filter base,$(1)),$(FLOW_DIR)/views,$(ECO_DIR)/views)
hold_period     = $(if $(filter base,$(1)),$(BASE_PERIOD),$(ECO_PERIOD))

.PHONY: scan-hold check-layout-identity check-layout-identity-cases

# ------------------------------------------------------------------------------
# Synthesis of the RTL of record
# ------------------------------------------------------------------------------

# The reference of the sign-off's equivalence check after the change. Its run is
# the base's synthesis on rtl/ as committed.
$(HOLD_STAMPS)/synth.hash: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(STAMPS)/views.hash FORCE
	$(call stamp,$(RTL_FILES))

$(HOLD_NETLIST): $(HOLD_STAMPS)/synth.hash | $(VIEWS)
	$(call run_stage,2_1_synth,$(SYNTH) flow/settings.tcl $(FUNC_SDC) $(@D) $(RTL_FILES))

# ------------------------------------------------------------------------------
# Starts
# ------------------------------------------------------------------------------

# The change is made on the released databases, so both starts must be the
# routed DEFs of release 2.0, byte for byte.
check-layout-identity: $(FINAL_DEF) $(ECO_FINAL)
	scripts/layout_identity.sh $(HOLD_IDENTITY) $(BUILD)

check-layout-identity-cases: $(FINAL_DEF) $(ECO_FINAL)
	tests/cases/layout_identity_changed.sh $(HOLD_IDENTITY) $(BUILD)

# ------------------------------------------------------------------------------
# Change, timing and GDS of one revision
# ------------------------------------------------------------------------------

# $(call scan_hold,REVISION)
define scan_hold
$(HOLD_STAMPS)/$(1).hash: $(call hold_start_dir,$(1))/$(DESIGN).def $(call hold_start_dir,$(1))/$(DESIGN).odb \
                          eco/scan_hold.tcl eco/settings.tcl flow/settings.tcl flow/views.tcl $(FUNC_SDC) \
                          tools/pnr_settings.tcl $(HOLD_IDENTITY) FORCE
	$$(call stamp,$(1) $(call hold_period,$(1)))

# A failed run removes the database, which an earlier run would otherwise leave
# looking fresh.
$(HOLD_DIR)/$(1)/final/$(DESIGN).odb: $(HOLD_STAMPS)/$(1).hash
	scripts/layout_identity.sh $(HOLD_IDENTITY) $(BUILD)
	@rm -rf $(HOLD_DIR)/$(1)
	@mkdir -p $(HOLD_DIR)/$(1)/logs
	cp -r $(call hold_views,$(1)) $(HOLD_DIR)/$(1)/views
	@echo "$(1) scan hold: running, log in $(HOLD_DIR)/$(1)/logs/scan_hold.log"
	@if ! BUILD_DIR=$(abspath $(HOLD_DIR)/$(1)) SDC_FILE=$(FUNC_SDC) PERIOD=$(call hold_period,$(1)) \
	    SCAN_HOLD_START_DB=$(call hold_start_dir,$(1))/$(DESIGN).odb \
	    SCAN_HOLD_START_SPEF=$(call hold_start_spef,$(1)) SCAN_HOLD_DIR=$(HOLD_DIR)/$(1)/final \
	    $(PNR) eco/scan_hold.tcl > $(HOLD_DIR)/$(1)/logs/scan_hold.log 2>&1; then \
	    tail -20 $(HOLD_DIR)/$(1)/logs/scan_hold.log; rm -f $$@; exit 1; fi
	@cat $(HOLD_DIR)/$(1)/final/summary.rpt

$(HOLD_DIR)/$(1)/final/$(DESIGN).def $(HOLD_DIR)/$(1)/final/$(DESIGN).v: $(HOLD_DIR)/$(1)/final/$(DESIGN).odb ;

$(HOLD_DIR)/$(1)/reports/final_$(call hold_period,$(1)).rpt: $(HOLD_DIR)/$(1)/final/$(DESIGN).odb flow/timing.tcl \
                                                           flow/timing_report.tcl flow/sram_report.tcl
	BUILD_DIR=$(abspath $(HOLD_DIR)/$(1)) SDC_FILE=$(FUNC_SDC) PERIOD=$(call hold_period,$(1)) STAGE=final \
	    STAGE_DB=final/$(DESIGN).odb SPEF_STEM=final/$(DESIGN) CLOCK_TREE_BUILT=1 \
	    $(PNR) flow/timing.tcl > $(HOLD_DIR)/$(1)/logs/final_timing.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/$(1)/logs/final_timing.log; exit 1; }

$(HOLD_DIR)/$(1)/reports/final_shift_$(SHIFT_PERIOD).rpt: $(HOLD_DIR)/$(1)/final/$(DESIGN).odb flow/timing.tcl \
                                                         flow/timing_report.tcl flow/sram_report.tcl $(SHIFT_SDC)
	BUILD_DIR=$(abspath $(HOLD_DIR)/$(1)) STAGE=final_shift STAGE_DB=final/$(DESIGN).odb SPEF_STEM=final/$(DESIGN) \
	    $(SHIFT_TIMING) > $(HOLD_DIR)/$(1)/logs/final_shift_timing.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/$(1)/logs/final_shift_timing.log; exit 1; }

# Cells and macros are streamed from the kit, as in the base flow.
$(HOLD_DIR)/$(1)/final/$(DESIGN).gds: $(HOLD_DIR)/$(1)/final/$(DESIGN).odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --top $(DESIGN) --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	          $(foreach master,$(SRAM_MASTERS),$(HOLD_DIR)/$(1)/views/$(master).lef) \
	    --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	          $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds) \
	    --def $(HOLD_DIR)/$(1)/final/$(DESIGN).def --out $$@ > $(HOLD_DIR)/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }

HOLD_OUTPUTS += $(HOLD_DIR)/$(1)/final/$(DESIGN).gds $(HOLD_DIR)/$(1)/reports/final_$(call hold_period,$(1)).rpt \
                $(HOLD_DIR)/$(1)/reports/final_shift_$(SHIFT_PERIOD).rpt
endef

$(foreach revision,$(HOLD_REVISIONS),$(eval $(call scan_hold,$(revision))))

scan-hold: $(HOLD_NETLIST) $(HOLD_OUTPUTS)

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Rails, straps and their vias of each revision against its release 2.0 start.
.PHONY: scan-hold-grid
scan-hold-grid: $(HOLD_OUTPUTS)
	@for revision in $(HOLD_REVISIONS); do \
	  if [ $$revision = base ]; then start=$(FINAL_DEF); else start=$(ECO_DIR)/$(ECO_LAST)/$(DESIGN).def; fi; \
	  scripts/compare_grid.py $$start $(HOLD_DIR)/$$revision/final/$(DESIGN).def > $(HOLD_DIR)/$$revision/reports/grid.rpt \
	    || { cat $(HOLD_DIR)/$$revision/reports/grid.rpt; exit 1; }; \
	  echo "$$revision: $$(tail -1 $(HOLD_DIR)/$$revision/reports/grid.rpt)"; \
	done

# ------------------------------------------------------------------------------
# Mask change list
# ------------------------------------------------------------------------------

# Layers of each revision's GDS that differ from its release 2.0 GDS.
.PHONY: scan-hold-masks
scan-hold-masks: $(HOLD_OUTPUTS)
	$(MAKE) --no-print-directory mask-changes MASK_BEFORE=$(FINAL_GDS) MASK_AFTER=$(HOLD_DIR)/base/final/$(DESIGN).gds \
	    MASK_REPORT=$(HOLD_DIR)/base/reports/mask_changes.txt
	$(MAKE) --no-print-directory mask-changes MASK_BEFORE=$(ECO_DIR)/$(ECO_LAST)/$(DESIGN).gds \
	    MASK_AFTER=$(HOLD_DIR)/eco/final/$(DESIGN).gds MASK_REPORT=$(HOLD_DIR)/eco/reports/mask_changes.txt
