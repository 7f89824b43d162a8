# ==============================================================================
# nleq_c10.mk
# Layout and sign-off targets of the derivative nleq_c10
# ==============================================================================

C10_DIR    := $(BUILD)/nleq_c10
C10_CONFIG := signoff/nleq_c10.toml

# The stages of flow.mk, run in the derivative's own folder from rtl/ itself
C10_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=nleq_c10 FLOW_DIR=$(C10_DIR) DESIGN_SETTINGS=flow/nleq_c10.tcl \
           FUNC_SDC=constraints/nleq_c10_func.sdc SHIFT_SDC=constraints/nleq_c10_shift.sdc \
           SYNTH_RTL_FILES="$(RTL_FILES)" ROUTE_ECO=slew

.PHONY: c10-synth c10-place c10-layout c10-own-checks c10-signoff signoff-c10 c10-bench c10-check-floorplan c10-check-floorplan-cases c10-check-floorplan-routed \
        c10-check-capture c10-check-spares c10-check-spares-cases \
        c10-capture-routes c10-path-classes c10-image c10-clock-tree-count

c10-synth:
	$(C10_MAKE) synth

c10-place:
	$(C10_MAKE) place

c10-layout:
	$(C10_MAKE) layout

c10-check-floorplan:
	$(C10_MAKE) check-floorplan

c10-check-floorplan-routed:
	$(C10_MAKE) check-floorplan-routed

# The pin swap, and a chain link that inverts once the placement's sizing has
# put inverter pairs on the chains
c10-check-floorplan-cases: c10-place
	BUILD_DIR=$(abspath $(C10_DIR)) FLOW_DESIGN=nleq_c10 tests/cases/floorplan_pin_swap.sh $(C10_DIR)/3_place.def
	BUILD_DIR=$(abspath $(C10_DIR)) FLOW_DESIGN=nleq_c10 tests/cases/floorplan_chain_inverted.sh $(C10_DIR)/3_place.def

# Read capture against the macro's output hold, at every corner
c10-check-capture: c10-layout
	$(C10_MAKE) check-capture check-capture-cases CHECKS_DIR=$(BUILD)/checks_c10 CAPTURE_LABEL=c10

# Spare groups of the routed layout: reach, share and tied inputs
c10-check-spares: c10-layout
	BUILD_DIR=$(abspath $(C10_DIR)) FLOW_DESIGN=nleq_c10 DEF_FILE=$(C10_DIR)/final/$(DESIGN).def \
	    SPARE_REPORT=$(C10_DIR)/reports/spares.rpt $(SPARE_ENV) openroad -exit -no_splash scripts/check_spares.tcl

c10-check-spares-cases: c10-layout
	$(C10_MAKE) check-spares-cases

# The layout, every own check of the derivative with its cases, the records,
# the hand-off views with their read-back, then the sign-off run
c10-own-checks: c10-layout
	$(MAKE) c10-check-floorplan c10-check-floorplan-cases c10-check-floorplan-routed
	$(MAKE) c10-check-spares c10-check-spares-cases
	$(MAKE) c10-check-capture
	$(MAKE) c10-checks c10-checks-cases
	$(MAKE) c10-capture-routes c10-path-classes
	$(MAKE) c10-check-gate-enables c10-check-gate-enables-cases
	$(MAKE) c10-handoff c10-handoff-cases c10-handoff-top c10-handoff-top-cases
	$(MAKE) c10-handoff-grid c10-handoff-grid-cases

c10-signoff: c10-own-checks
	$(MAKE) signoff-c10

signoff-c10:
	signoff run $(C10_CONFIG) $(SIGNOFF_FLAGS)

# The locked testbench on the RTL at CUBIC_TERMS = 10
c10-bench:
	signoff run $(C10_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-bench-c10

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

C10_SESSION = BUILD_DIR=$(abspath $(C10_DIR)) FLOW_DESIGN=nleq_c10 SDC_FILE=constraints/nleq_c10_func.sdc

# Capture-to-coefficient routes of each kernel bank, placed and routed
c10-capture-routes: c10-layout
	$(C10_SESSION) STAGE_DB=3_place.odb REPORT_FILE=$(C10_DIR)/reports/capture_routes_place.txt \
	    $(PNR) scripts/capture_routes.tcl > $(C10_DIR)/logs/capture_routes_place.log 2>&1 \
	    || { tail -5 $(C10_DIR)/logs/capture_routes_place.log; exit 1; }
	$(C10_SESSION) STAGE_DB=final/nleq.odb SPEF_STEM=5_route CLOCK_TREE_BUILT=1 \
	    REPORT_FILE=$(C10_DIR)/reports/capture_routes_final.txt \
	    $(PNR) scripts/capture_routes.tcl > $(C10_DIR)/logs/capture_routes_final.log 2>&1 \
	    || { tail -5 $(C10_DIR)/logs/capture_routes_final.log; exit 1; }
	@cat $(C10_DIR)/reports/capture_routes_place.txt $(C10_DIR)/reports/capture_routes_final.txt

# Setup path classes within 1 ns of failing, placed and routed
c10-path-classes: c10-layout
	$(C10_SESSION) STAGE_DB=3_place.odb SLACK_LIMIT=1.0 REPORT_FILE=$(C10_DIR)/reports/path_classes_place.txt \
	    $(PNR) scripts/path_classes.tcl > $(C10_DIR)/logs/path_classes_place.log 2>&1 \
	    || { tail -5 $(C10_DIR)/logs/path_classes_place.log; exit 1; }
	$(C10_SESSION) STAGE_DB=final/nleq.odb SPEF_STEM=5_route CLOCK_TREE_BUILT=1 SLACK_LIMIT=1.0 \
	    REPORT_FILE=$(C10_DIR)/reports/path_classes_final.txt \
	    $(PNR) scripts/path_classes.tcl > $(C10_DIR)/logs/path_classes_final.log 2>&1 \
	    || { tail -5 $(C10_DIR)/logs/path_classes_final.log; exit 1; }
	@cat $(C10_DIR)/reports/path_classes_place.txt $(C10_DIR)/reports/path_classes_final.txt

# Trunk and leaf buffers of each clock tree, and their power in the sign-off's
# workload run, which must have been made
c10-clock-tree-count: c10-layout
	@mkdir -p $(BUILD)/checks_c10
	DB_FILE=$(C10_DIR)/final/$(DESIGN).odb REPORT_FILE=$(BUILD)/checks_c10/clock_tree_count.rpt \
	    LIST_FILE=$(BUILD)/checks_c10/clock_tree_buffers.txt $(PNR) scripts/clock_tree_count.tcl \
	    > $(BUILD)/checks_c10/clock_tree_count.log 2>&1 || { tail -5 $(BUILD)/checks_c10/clock_tree_count.log; exit 1; }
	@cat $(BUILD)/checks_c10/clock_tree_count.rpt
	python3 scripts/clock_tree_power.py $(BUILD)/checks_c10/clock_tree_buffers.txt $(BUILD)/signoff/nleq_c10/power/instances.tsv

# The sign-off's equivalence checks hold scan_en low, so the test enable of
# every gate and gate copy is traced here against the synthesis.
.PHONY: c10-check-gate-enables c10-check-gate-enables-cases
c10-check-gate-enables: c10-layout
	python3 scripts/clock_gate_enables.py $(C10_DIR)/synth/nleq.v $(C10_DIR)/final/nleq.v

c10-check-gate-enables-cases: c10-layout
	tests/cases/clock_gate_sce_moved.sh $(C10_DIR)/synth/nleq.v $(C10_DIR)/final/nleq.v

# At most 180 clk trunk buffers; the mean arrival, which has no limit here, is
# reported from the sign-off's extraction, after signoff-c10
.PHONY: c10-clock-tree-limits
c10-clock-tree-limits: c10-clock-tree-count
	python3 scripts/clock_tree_limits.py $(BUILD)/checks_c10/clock_tree_count.rpt $(BUILD)/signoff/nleq_c10/report.json \
	    --clock clk --trunk 180 --corner ss_100C_1v60

# The release record's picture of the derivative's routed layout, at 3.5 um a pixel,
# with its spare groups and SRAM port 1 clock cells
c10-image: c10-layout
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(C10_DIR)/final/$(DESIGN).def IMAGE_FILE=doc/images/nleq_c10_layout.png \
	    IMAGE_RESOLUTION=3.5 openroad -exit -no_splash scripts/layout_image.tcl > $(C10_DIR)/logs/c10_image.log 2>&1
	python3 scripts/image_marks.py --def $(C10_DIR)/final/$(DESIGN).def --png doc/images/nleq_c10_layout.png \
	    --resolution 3.5 --spare-prefix $(SPARE_PREFIX)

