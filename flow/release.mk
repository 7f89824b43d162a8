# ==============================================================================
# release.mk
# Signed-off copies of the stepping's two revisions
# ==============================================================================

RELEASE_DIR       ?= $(BUILD)/release
RELEASE_REVISIONS := base eco

# Routed database, parasitics stem, views and period of each revision
release_start_dir  = $(if $(filter base,$(1)),$(FINAL_DIR),$(ECO_DIR)/$(ECO_LAST))
release_start_spef = $(if $(filter base,$(1)),$(FLOW_DIR)/5_route,$(ECO_DIR)/$(ECO_LAST)/$(DESIGN))
release_views      = $(if $(filter base,$(1)),$(FLOW_DIR)/views,$(ECO_DIR)/views)
release_period     = $(if $(filter base,$(1)),$(BASE_PERIOD),$(ECO_PERIOD))
release_gds        = $(if $(filter base,$(1)),$(FINAL_GDS),$(ECO_DIR)/$(ECO_LAST)/$(DESIGN).gds)

.PHONY: release-databases

# ------------------------------------------------------------------------------
# Copies, timing and GDS of one revision
# ------------------------------------------------------------------------------

# Each revision is copied, not linked, so that a later run of the flow or of an
# ECO round cannot change a database that the sign-off reads.
# $(call release_revision,REVISION)
define release_revision
$(RELEASE_DIR)/$(1)/final/$(DESIGN).odb: $(call release_start_dir,$(1))/$(DESIGN).odb $(call release_start_dir,$(1))/$(DESIGN).def \
                                         $(call release_start_dir,$(1))/$(DESIGN).v $(call release_gds,$(1))
	@rm -rf $(RELEASE_DIR)/$(1)
	@mkdir -p $(RELEASE_DIR)/$(1)/final $(RELEASE_DIR)/$(1)/logs $(RELEASE_DIR)/$(1)/reports
	cp -r $(call release_views,$(1)) $(RELEASE_DIR)/$(1)/views
	cp $(call release_start_dir,$(1))/$(DESIGN).def $(call release_start_dir,$(1))/$(DESIGN).v \
	    $(call release_gds,$(1)) $(RELEASE_DIR)/$(1)/final/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call release_start_spef,$(1))_$$$$corner.spef $(RELEASE_DIR)/$(1)/final/$(DESIGN)_$$$$corner.spef; \
	done
	cp $(call release_start_dir,$(1))/$(DESIGN).odb $$@

$(RELEASE_DIR)/$(1)/final/$(DESIGN).def $(RELEASE_DIR)/$(1)/final/$(DESIGN).v \
$(RELEASE_DIR)/$(1)/final/$(DESIGN).gds: $(RELEASE_DIR)/$(1)/final/$(DESIGN).odb ;

$(RELEASE_DIR)/$(1)/reports/final_$(call release_period,$(1)).rpt: $(RELEASE_DIR)/$(1)/final/$(DESIGN).odb flow/timing.tcl \
                                                                 flow/timing_report.tcl flow/sram_report.tcl $(FUNC_SDC)
	BUILD_DIR=$(abspath $(RELEASE_DIR)/$(1)) SDC_FILE=$(FUNC_SDC) PERIOD=$(call release_period,$(1)) STAGE=final \
	    STAGE_DB=final/$(DESIGN).odb SPEF_STEM=final/$(DESIGN) CLOCK_TREE_BUILT=1 \
	    $(PNR) flow/timing.tcl > $(RELEASE_DIR)/$(1)/logs/final_timing.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/$(1)/logs/final_timing.log; rm -f $$@; exit 1; }

$(RELEASE_DIR)/$(1)/reports/final_shift_$(SHIFT_PERIOD).rpt: $(RELEASE_DIR)/$(1)/final/$(DESIGN).odb flow/timing.tcl \
                                                           flow/timing_report.tcl flow/sram_report.tcl $(SHIFT_SDC)
	BUILD_DIR=$(abspath $(RELEASE_DIR)/$(1)) STAGE=final_shift STAGE_DB=final/$(DESIGN).odb SPEF_STEM=final/$(DESIGN) \
	    $(SHIFT_TIMING) > $(RELEASE_DIR)/$(1)/logs/final_shift_timing.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/$(1)/logs/final_shift_timing.log; rm -f $$@; exit 1; }

RELEASE_OUTPUTS += $(RELEASE_DIR)/$(1)/final/$(DESIGN).gds $(RELEASE_DIR)/$(1)/reports/final_$(call release_period,$(1)).rpt \
                   $(RELEASE_DIR)/$(1)/reports/final_shift_$(SHIFT_PERIOD).rpt
endef

$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call release_revision,$(revision))))

release-databases: $(RELEASE_OUTPUTS)
