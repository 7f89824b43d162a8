# ==============================================================================
# flow.mk
# Synthesis, floorplan and placement stages of nleq
# ==============================================================================

FLOW_DIR      ?= $(BUILD)/nleq
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      := constraints/nleq_func.sdc
FAST_PERIOD   := 12.1212

export BUILD_DIR := $(abspath $(FLOW_DIR))
export SDC_FILE  := $(FUNC_SDC)

STAMPS        := $(FLOW_DIR)/stamps
VIEWS         := $(FLOW_DIR)/views/wire_rc.tcl
NETLIST       := $(FLOW_DIR)/synth/nleq.v
FLOORPLAN_DB  := $(FLOW_DIR)/2_floorplan.odb
PLACED_DB     := $(FLOW_DIR)/3_place.odb
PLACED_DEF    := $(FLOW_DIR)/3_place.def
PLACED_IMAGE  := $(FLOW_DIR)/3_place.png
PLACED_FAST   := $(FLOW_DIR)/reports/place_$(FAST_PERIOD).rpt

FLOORPLAN_CHECK := DEF_FILE=$(PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-cases FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACED_DB) $(PLACED_IMAGE) $(PLACED_FAST)

check-floorplan: place
	$(FLOORPLAN_CHECK)

check-floorplan-cases: place
	tests/cases/floorplan_pin_swap.sh $(PLACED_DEF)

# ------------------------------------------------------------------------------
# Stamps and stage runs
# ------------------------------------------------------------------------------

# A stamp holds the hash of its prerequisites' contents and of the words given, and
# is rewritten only when that hash changes, so a stage reruns on content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage into its log and records the wall time in seconds.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/$(1).time
endef

FORCE:

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------

$(STAMPS)/views.hash: scripts/sram_views.py scripts/wire_rc.py flow/settings.tcl FORCE
	$(call stamp,$(PDK_ROOT))

$(VIEWS): $(STAMPS)/views.hash
	python3 scripts/sram_views.py --kit $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros --out $(@D) \
	    sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
	python3 scripts/wire_rc.py --rules $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A --out $@ \
	    ss_100C_1v60=max tt_025C_1v80=nom ff_n40C_1v95=min

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(STAMPS)/synth.hash: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(STAMPS)/views.hash FORCE
	$(call stamp,$(RTL_FILES))

$(NETLIST): $(STAMPS)/synth.hash | $(VIEWS)
	$(call run_stage,1_synth,$(SYNTH) flow/settings.tcl $(FUNC_SDC) $(@D) $(RTL_FILES))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(STAMPS)/floorplan.hash: $(NETLIST) $(FUNC_SDC) flow/floorplan.tcl flow/outline.tcl flow/views.tcl \
                          flow/scan_swap.tcl flow/settings.tcl $(STAMPS)/views.hash FORCE
	$(call stamp)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash | $(VIEWS)
	$(call run_stage,2_floorplan,$(PNR) flow/floorplan.tcl)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl \
                      flow/timing.tcl flow/views.tcl flow/settings.tcl scripts/layout_image.tcl FORCE
	$(call stamp,$(FAST_PERIOD))

$(PLACED_DB): $(STAMPS)/place.hash | $(FLOORPLAN_DB)
	$(call run_stage,3_place,$(PNR) flow/place.tcl)

$(PLACED_FAST): $(STAMPS)/place.hash | $(PLACED_DB)
	$(call run_stage,3_place_$(FAST_PERIOD),PERIOD=$(FAST_PERIOD) STAGE=place STAGE_DB=3_place.odb $(PNR) flow/timing.tcl)

$(PLACED_IMAGE): $(STAMPS)/place.hash | $(PLACED_DB)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/3_place_image.log 2>&1
