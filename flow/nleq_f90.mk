# ==============================================================================
# nleq_f90.mk
# Layout and sign-off targets of the speed grade nleq_f90
# ==============================================================================

F90_DIR    := $(BUILD)/nleq_f90
F90_CONFIG := signoff/nleq_f90.toml
F90_PERIOD := 11.1111

# The stages of flow.mk, run in the speed grade's own folder from rtl/ itself
F90_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=nleq_f90 FLOW_DIR=$(F90_DIR) DESIGN_SETTINGS=flow/nleq_f90.tcl \
           FUNC_SDC=constraints/nleq_f90_func.sdc SHIFT_SDC=constraints/nleq_f90_shift.sdc \
           SYNTH_RTL_FILES="$(RTL_FILES)" ROUTE_EXTRACTION=handoff FUNC_PERIOD=$(F90_PERIOD) FAST_PERIOD=$(F90_PERIOD)

.PHONY: f90-synth f90-place f90-layout f90-bench f90-path-classes f90-path-classes-place signoff-f90 \
        f90-own-checks f90-check-floorplan f90-check-floorplan-cases f90-check-floorplan-routed f90-check-capture \
        f90-check-spares f90-check-spares-cases f90-capture-routes f90-clock-tree-count \
        f90-clock-tree-power f90-image f90-abstract-match f90-abstract-match-cases f90-survivor-tests \
        f90-survivor-cases

f90-synth:
	$(F90_MAKE) synth

f90-place:
	$(F90_MAKE) place

f90-layout:
	$(F90_MAKE) layout

signoff-f90:
	signoff run $(F90_CONFIG) $(SIGNOFF_FLAGS)

# The locked testbench on the RTL with the speed grade's pipeline
f90-bench:
	signoff run $(F90_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-bench-f90

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The macros keep the places of the stepping's routed base.
F90_MACRO_PLACES := $(BUILD)/nleq/final/$(DESIGN).def

f90-check-floorplan:
	$(F90_MAKE) check-floorplan MACRO_PLACES_DEF=$(F90_MACRO_PLACES)

f90-check-floorplan-routed:
	$(F90_MAKE) check-floorplan-routed check-floorplan-routed-cases

# The pin swap, and a chain link that inverts once the placement's sizing has
# put inverter pairs on the chains
f90-check-floorplan-cases: f90-place
	BUILD_DIR=$(abspath $(F90_DIR)) FLOW_DESIGN=nleq_f90 tests/cases/floorplan_pin_swap.sh $(F90_DIR)/3_place.def
	BUILD_DIR=$(abspath $(F90_DIR)) FLOW_DESIGN=nleq_f90 tests/cases/floorplan_chain_inverted.sh $(F90_DIR)/3_place.def
	BUILD_DIR=$(abspath $(F90_DIR)) FLOW_DESIGN=nleq_f90 tests/cases/floorplan_macro_moved.sh $(F90_DIR)/3_place.def \
	    $(F90_MACRO_PLACES)

# Read capture against the macro's output hold, at every corner
f90-check-capture: f90-layout
	$(F90_MAKE) check-capture check-capture-cases CHECKS_DIR=$(BUILD)/checks_f90 CAPTURE_LABEL=f90

# Spare groups of the routed layout: reach, share and tied inputs
f90-check-spares: f90-layout
	BUILD_DIR=$(abspath $(F90_DIR)) FLOW_DESIGN=nleq_f90 DEF_FILE=$(F90_DIR)/final/$(DESIGN).def \
	    SPARE_REPORT=$(F90_DIR)/reports/spares.rpt $(SPARE_ENV) openroad -exit -no_splash scripts/check_spares.tcl

f90-check-spares-cases: f90-layout
	$(F90_MAKE) check-spares-cases

# The survivor bench at the speed grade's clk period, and the base's mutant
# cases on the same RTL at that period
f90-survivor-tests:
	$(MAKE) --no-print-directory survivor-tests SURVIVOR_DESIGNS=$(F90_CHECKS_DESIGN) SURVIVOR_DIR=$(BUILD)/survivors_f90

f90-survivor-cases:
	@failed=0; for mutant in $(SURVIVOR_MUTANTS) $(SURVIVOR_CHECKS); do \
	  SIM="$(SIM)" tests/cases/survivor_mutant.sh $(BUILD)/survivors_f90/mutant_$$mutant $$mutant $(F90_CHECKS_DESIGN) \
	    || failed=1; \
	done; exit $$failed

# The speed grade is dropped into the stepping's place on the chip, so its
# abstract must offer the same pins and the same met5 to the chip's grid.
F90_STEPPING_LEF ?= $(BUILD)/handoff/base/nleq.lef

f90-abstract-match: f90-handoff
	python3 scripts/abstract_match.py $(F90_STEPPING_LEF) $(BUILD)/handoff/f90/nleq.lef

# Copies of the stepping's LEF with one pin moved, one pin's direction turned
# and a met5 obstruction added
f90-abstract-match-cases:
	tests/cases/abstract_pin_moved.sh $(F90_STEPPING_LEF)

# The layout, every own check of the speed grade with its cases, the records,
# and the hand-off views with their read-back, each step after the last. The
# views are made once for all the steps that read them.
f90-own-checks: f90-layout
	$(MAKE) f90-check-floorplan f90-check-floorplan-cases f90-check-floorplan-routed
	$(MAKE) f90-check-spares f90-check-spares-cases
	$(MAKE) f90-check-capture
	$(MAKE) f90-checks f90-checks-cases
	$(MAKE) f90-survivor-tests f90-survivor-cases
	$(MAKE) f90-capture-routes f90-path-classes f90-clock-tree-count
	$(MAKE) f90-check-gate-enables f90-check-gate-enables-cases
	$(MAKE) f90-handoff f90-handoff-cases \
	    f90-handoff-top f90-handoff-top-cases f90-handoff-grid f90-handoff-grid-cases

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

F90_SESSION = BUILD_DIR=$(abspath $(F90_DIR)) FLOW_DESIGN=nleq_f90 SDC_FILE=constraints/nleq_f90_func.sdc

# Capture-to-coefficient routes of each kernel bank, placed and routed
f90-capture-routes: f90-layout
	$(F90_SESSION) STAGE_DB=3_place.odb REPORT_FILE=$(F90_DIR)/reports/capture_routes_place.txt \
	    $(PNR) scripts/capture_routes.tcl > $(F90_DIR)/logs/capture_routes_place.log 2>&1 \
	    || { tail -5 $(F90_DIR)/logs/capture_routes_place.log; exit 1; }
	$(F90_SESSION) STAGE_DB=final/nleq.odb SPEF_STEM=5_route CLOCK_TREE_BUILT=1 \
	    REPORT_FILE=$(F90_DIR)/reports/capture_routes_final.txt \
	    $(PNR) scripts/capture_routes.tcl > $(F90_DIR)/logs/capture_routes_final.log 2>&1 \
	    || { tail -5 $(F90_DIR)/logs/capture_routes_final.log; exit 1; }
	@cat $(F90_DIR)/reports/capture_routes_place.txt $(F90_DIR)/reports/capture_routes_final.txt

# Setup path classes within 1 ns of failing at placement, and on the routed
# database once it exists
f90-path-classes-place: f90-place
	$(F90_SESSION) STAGE_DB=3_place.odb SLACK_LIMIT=1.0 REPORT_FILE=$(F90_DIR)/reports/path_classes_place.txt \
	    $(PNR) scripts/path_classes.tcl > $(F90_DIR)/logs/path_classes_place.log 2>&1 \
	    || { tail -5 $(F90_DIR)/logs/path_classes_place.log; exit 1; }
	@cat $(F90_DIR)/reports/path_classes_place.txt

f90-path-classes: f90-layout f90-path-classes-place
	$(F90_SESSION) STAGE_DB=final/nleq.odb SPEF_STEM=5_route CLOCK_TREE_BUILT=1 SLACK_LIMIT=1.0 \
	    REPORT_FILE=$(F90_DIR)/reports/path_classes_final.txt \
	    $(PNR) scripts/path_classes.tcl > $(F90_DIR)/logs/path_classes_final.log 2>&1 \
	    || { tail -5 $(F90_DIR)/logs/path_classes_final.log; exit 1; }
	@cat $(F90_DIR)/reports/path_classes_final.txt

# Trunk and leaf buffers of each clock tree
f90-clock-tree-count: f90-layout
	@mkdir -p $(BUILD)/checks_f90
	DB_FILE=$(F90_DIR)/final/$(DESIGN).odb REPORT_FILE=$(BUILD)/checks_f90/clock_tree_count.rpt \
	    LIST_FILE=$(BUILD)/checks_f90/clock_tree_buffers.txt $(PNR) scripts/clock_tree_count.tcl \
	    > $(BUILD)/checks_f90/clock_tree_count.log 2>&1 || { tail -5 $(BUILD)/checks_f90/clock_tree_count.log; exit 1; }
	@cat $(BUILD)/checks_f90/clock_tree_count.rpt

# The tree buffers' power in the sign-off's workload run, which must have been
# made, so this runs after signoff-f90 and not among the own checks
F90_POWER_TABLE := $(BUILD)/signoff/nleq_f90/power/instances.tsv

f90-clock-tree-power: f90-clock-tree-count
	@test -s $(F90_POWER_TABLE) || { echo "f90-clock-tree-power: FAIL, no $(F90_POWER_TABLE), which make signoff-f90 writes"; exit 1; }
	python3 scripts/clock_tree_power.py $(BUILD)/checks_f90/clock_tree_buffers.txt $(F90_POWER_TABLE)

# The release record's picture of the speed grade's routed layout, at 3.5 um a pixel,
# with its spare groups and SRAM port 1 clock cells
F90_IMAGE ?= doc/images/nleq_f90_layout.png

f90-image: f90-layout
	@mkdir -p $(dir $(F90_IMAGE))
	BUILD_DIR=$(abspath $(F90_DIR)) FLOW_DESIGN=nleq_f90 QT_QPA_PLATFORM=offscreen DEF_FILE=$(F90_DIR)/final/$(DESIGN).def \
	    IMAGE_FILE=$(F90_IMAGE) IMAGE_RESOLUTION=3.5 openroad -exit -no_splash scripts/layout_image.tcl > $(F90_DIR)/logs/f90_image.log 2>&1
	python3 scripts/image_marks.py --def $(F90_DIR)/final/$(DESIGN).def --png $(F90_IMAGE) \
	    --resolution 3.5 --spare-prefix $(SPARE_PREFIX)

# ------------------------------------------------------------------------------
# Clock gate copies and tree limits
# ------------------------------------------------------------------------------

.PHONY: f90-check-gate-enables f90-check-gate-enables-cases f90-clock-tree-limits f90-clock-tree-limits-cases

# The sign-off's equivalence checks hold scan_en low, so the test enable of
# every gate and gate copy is traced here against the synthesis.
f90-check-gate-enables: f90-layout
	python3 scripts/clock_gate_enables.py $(F90_DIR)/synth/nleq.v $(F90_DIR)/final/nleq.v

f90-check-gate-enables-cases: f90-layout
	tests/cases/clock_gate_sce_moved.sh $(F90_DIR)/synth/nleq.v $(F90_DIR)/final/nleq.v

# At most 180 clk trunk buffers, and a mean clk arrival at the registers of at
# most 3.15 ns at ss_100C_1v60 on the sign-off's extraction, after signoff-f90
F90_CLOCK_REPORT := $(BUILD)/signoff/nleq_f90/report.json

f90-clock-tree-limits: f90-clock-tree-count
	python3 scripts/clock_tree_limits.py $(BUILD)/checks_f90/clock_tree_count.rpt $(F90_CLOCK_REPORT) \
	    --clock clk --trunk 180 --arrival 3.15 --corner ss_100C_1v60

f90-clock-tree-limits-cases: f90-clock-tree-count
	tests/cases/clock_tree_limits_over.sh $(BUILD)/checks_f90/clock_tree_count.rpt $(F90_CLOCK_REPORT)
