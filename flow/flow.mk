# ==============================================================================
# flow.mk
# Stages of the nleq layout flow, from synthesis to GDS
# ==============================================================================

FLOW_DIR      ?= $(BUILD)/nleq
FLOW_DESIGN   ?= nleq
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      := constraints/nleq_func.sdc
SHIFT_SDC     := constraints/nleq_shift.sdc
SHIFT_PERIOD  := 40.0000
FAST_PERIOD   := 12.1212

export BUILD_DIR   := $(abspath $(FLOW_DIR))
export SDC_FILE    := $(FUNC_SDC)
export FLOW_DESIGN

# A derivative's own settings file, read after flow/settings.tcl
DESIGN_SETTINGS ?=

STAMPS        := $(FLOW_DIR)/stamps
VIEWS         := $(FLOW_DIR)/views/wire_rc.tcl
NETLIST       := $(FLOW_DIR)/synth/nleq.v
FLOORPLAN_DB  := $(FLOW_DIR)/2_floorplan.odb
PLACED_DB     := $(FLOW_DIR)/3_place.odb
PLACED_DEF    := $(FLOW_DIR)/3_place.def
PLACED_IMAGE  := $(FLOW_DIR)/3_place.png
PLACED_FAST   := $(FLOW_DIR)/reports/place_$(FAST_PERIOD).rpt
CTS_DB        := $(FLOW_DIR)/4_cts.odb
CTS_SHIFT     := $(FLOW_DIR)/reports/cts_shift_$(SHIFT_PERIOD).rpt
ROUTED_DB     := $(FLOW_DIR)/5_route.odb
ROUTED_SHIFT  := $(FLOW_DIR)/reports/route_shift_$(SHIFT_PERIOD).rpt
FINAL_DIR     := $(FLOW_DIR)/final
FINAL_DEF     := $(FINAL_DIR)/nleq.def
FINAL_GDS     := $(FINAL_DIR)/nleq.gds
FINAL_IMAGE   := $(FINAL_DIR)/nleq.png
FINAL_SHIFT   := $(FLOW_DIR)/reports/final_shift_$(SHIFT_PERIOD).rpt
FINAL_FAST    := $(FLOW_DIR)/reports/final_$(FAST_PERIOD).rpt

FLOORPLAN_CHECK  = DEF_FILE=$(PLACED_DEF) $(if $(MACRO_PLACES_DEF),MACRO_PLACES_DEF=$(MACRO_PLACES_DEF)) \
                   openroad -exit -no_splash scripts/check_floorplan.tcl

# The signed-off DEF where it is not the flow's own, as for the release chain
ROUTED_DEF    ?= $(FINAL_DEF)

.PHONY: synth floorplan place cts route final layout check-floorplan check-floorplan-cases \
        check-floorplan-routed check-floorplan-routed-cases FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACED_DB) $(PLACED_IMAGE) $(PLACED_FAST)
cts:       $(CTS_DB) $(CTS_SHIFT)
route:     $(ROUTED_DB) $(ROUTED_SHIFT)
final:     $(FINAL_DEF) $(FINAL_GDS) $(FINAL_IMAGE) $(FINAL_SHIFT) $(FINAL_FAST)
layout:    place cts route final

check-floorplan: place
	$(FLOORPLAN_CHECK)

check-floorplan-cases: place
	tests/cases/floorplan_pin_swap.sh $(PLACED_DEF)

# Utilization of a routed DEF in the measure of the placed check
check-floorplan-routed: final
	DEF_FILE=$(ROUTED_DEF) CHECK_SCOPE=routed openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-routed-cases: final
	tests/cases/floorplan_routed_unrouted.sh $(ROUTED_DEF)
	tests/cases/floorplan_routed_over_ceiling.sh $(ROUTED_DEF)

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

$(STAMPS)/views.hash: scripts/sram_views.py scripts/wire_rc.py flow/settings.tcl $(DESIGN_SETTINGS) FORCE
	$(call stamp,$(PDK_ROOT))

$(VIEWS): $(STAMPS)/views.hash
	python3 scripts/sram_views.py --kit $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros --out $(@D) \
	    sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
	python3 scripts/wire_rc.py --rules $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A --out $@ \
	    --tech-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	    ss_100C_1v60=max tt_025C_1v80=nom ff_n40C_1v95=min

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Every database is built from rtl/ as committed, a derivative with its own defines.
SYNTH_RTL_FILES ?= $(RTL_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stamp hashes the sources' contents, not their folder, so a base RTL equal to
# the last one redoes nothing.
$(STAMPS)/synth.hash: $(SYNTH_RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(STAMPS)/views.hash FORCE
	$(call stamp,$(RTL_FILES))

$(NETLIST): $(STAMPS)/synth.hash | $(VIEWS)
	$(call run_stage,1_synth,$(SYNTH) flow/settings.tcl $(FUNC_SDC) $(@D) $(SYNTH_RTL_FILES))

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

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash flow/place.tcl flow/sram_port1.tcl flow/sram_capture.tcl flow/scan_stitch.tcl flow/spares.tcl flow/timing_report.tcl flow/sram_report.tcl \
                      flow/timing.tcl flow/views.tcl flow/settings.tcl scripts/layout_image.tcl FORCE
	$(call stamp,$(FAST_PERIOD))

$(PLACED_DB): $(STAMPS)/place.hash | $(FLOORPLAN_DB)
	$(call run_stage,3_place,$(PNR) flow/place.tcl)

$(PLACED_FAST): $(STAMPS)/place.hash | $(PLACED_DB)
	$(call run_stage,3_place_$(FAST_PERIOD),PERIOD=$(FAST_PERIOD) STAGE=place STAGE_DB=3_place.odb $(PNR) flow/timing.tcl)

$(PLACED_IMAGE): $(STAMPS)/place.hash | $(PLACED_DB)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/3_place_image.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Stages after the tree time the shift mode on their own parasitics.
SHIFT_TIMING = SDC_FILE=$(SHIFT_SDC) SHIFT_PERIOD=$(SHIFT_PERIOD) PERIOD=$(SHIFT_PERIOD) CLOCK_TREE_BUILT=1 \
               $(PNR) flow/timing.tcl

$(STAMPS)/cts.hash: $(STAMPS)/place.hash flow/cts.tcl flow/clock_report.tcl flow/clock_procs.tcl flow/timing_report.tcl flow/sram_report.tcl \
                    flow/timing.tcl flow/views.tcl flow/settings.tcl $(SHIFT_SDC) tools/pnr_settings.tcl FORCE
	$(call stamp)

$(CTS_DB): $(STAMPS)/cts.hash | $(PLACED_DB)
	$(call run_stage,4_cts,$(PNR) flow/cts.tcl)

$(CTS_SHIFT): $(STAMPS)/cts.hash | $(CTS_DB)
	$(call run_stage,4_cts_shift,STAGE=cts_shift STAGE_DB=4_cts.odb $(SHIFT_TIMING))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# With ROUTE_EXTRACTION = handoff, the routed layout is timed on the hand-off
# extraction of flow/extract.tcl, one corner a session, which equals the
# sign-off's, in place of the layout tool's own.
ROUTE_EXTRACTION ?= internal
FUNC_PERIOD      ?=

# With ROUTE_ECO = slew, a part timed on the router's own extraction gets the
# driver sizing ECO of flow/route_eco.tcl on its routed layout, which then
# stands in place of the routing stage's outputs.
ROUTE_ECO        ?=
ROUTE_STAMP_FILES := $(if $(filter handoff,$(ROUTE_EXTRACTION)),flow/extract.tcl flow/timing.tcl) \
                     $(if $(ROUTE_ECO),flow/route_eco.tcl)

$(STAMPS)/route.hash: $(STAMPS)/cts.hash flow/route.tcl $(ROUTE_STAMP_FILES) FORCE
	$(call stamp,$(strip $(filter-out internal,$(ROUTE_EXTRACTION)) $(ROUTE_ECO)))

$(ROUTED_DB): $(STAMPS)/route.hash | $(CTS_DB)
	$(call run_stage,5_route,ROUTE_EXTRACTION=$(ROUTE_EXTRACTION) $(PNR) flow/route.tcl)
ifneq ($(ROUTE_ECO),)
	@echo "5_route_eco: running, log in $(FLOW_DIR)/logs/5_route_eco.log"
	@start=$$(date +%s); \
	if ! $(PNR) flow/route_eco.tcl > $(FLOW_DIR)/logs/5_route_eco.log 2>&1; then \
	  tail -20 $(FLOW_DIR)/logs/5_route_eco.log; rm -f $@; exit 1; fi; \
	echo "5_route_eco $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/5_route_eco.time
	@grep '^Route ECO' $(FLOW_DIR)/logs/5_route_eco.log
endif
ifeq ($(ROUTE_EXTRACTION),handoff)
	@echo "5_route_extract: running, logs in $(FLOW_DIR)/logs/5_route_extract_*.log"
	@printf '%s\n' $(HANDOFF_CORNERS) | xargs -P 3 -I{} sh -c \
	  'EXTRACT_DEF=$(FLOW_DIR)/5_route.def EXTRACT_CORNER={} EXTRACT_SPEF=$(FLOW_DIR)/5_route_{}.spef \
	   $(EXTRACT) flow/extract.tcl > $(FLOW_DIR)/logs/5_route_extract_{}.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/5_route_extract_{}.log; exit 1; }' \
	  || { rm -f $@; exit 1; }
	@echo "5_route_timing: running, log in $(FLOW_DIR)/logs/5_route_timing.log"
	@STAGE=route STAGE_DB=5_route.odb SPEF_STEM=5_route PERIOD=$(FUNC_PERIOD) CLOCK_TREE_BUILT=1 \
	  $(PNR) flow/timing.tcl > $(FLOW_DIR)/logs/5_route_timing.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_route_timing.log; rm -f $@; exit 1; }
endif

$(ROUTED_SHIFT): $(STAMPS)/route.hash | $(ROUTED_DB)
	$(call run_stage,5_route_shift,STAGE=route_shift STAGE_DB=5_route.odb SPEF_STEM=5_route $(SHIFT_TIMING))

# ------------------------------------------------------------------------------
# Final outputs
# ------------------------------------------------------------------------------

SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM     := $(FLOW_HOME)/platforms/sky130hd

$(STAMPS)/final.hash: $(STAMPS)/route.hash flow/final.tcl scripts/merge_gds.py scripts/layout_image.tcl FORCE
	$(call stamp,$(PDK_ROOT))

$(FINAL_DEF): $(STAMPS)/final.hash | $(ROUTED_DB)
	$(call run_stage,6_final,$(PNR) flow/final.tcl)

$(FINAL_SHIFT): $(STAMPS)/final.hash | $(FINAL_DEF)
	$(call run_stage,6_final_shift,STAGE=final_shift STAGE_DB=final/nleq.odb SPEF_STEM=5_route $(SHIFT_TIMING))

$(FINAL_FAST): $(STAMPS)/final.hash | $(FINAL_DEF)
	$(call run_stage,6_final_$(FAST_PERIOD),PERIOD=$(FAST_PERIOD) STAGE=final STAGE_DB=final/nleq.odb \
	    SPEF_STEM=5_route CLOCK_TREE_BUILT=1 $(PNR) flow/timing.tcl)

# Cells and macros are streamed from the kit, since the platform's copies of some
# cells break licon.8a.
$(FINAL_GDS): $(STAMPS)/final.hash | $(FINAL_DEF)
	$(call run_stage,6_final_gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --top nleq --out $@ \
	    --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	          $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/views/$(master).lef) \
	    --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	          $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds))

$(FINAL_IMAGE): $(STAMPS)/final.hash | $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/6_final_image.log 2>&1
