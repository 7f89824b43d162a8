# ==============================================================================
# spares.mk
# Spare cell check, list and picture of a routed layout
# ==============================================================================

# The prefix is read where the flow sets it. Every logic cell must lie within
# SPARE_REACH um of a group, and the spares must number SPARE_SHARE percent of
# the logic cells.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix  *//p' flow/settings.tcl flow/spares.tcl | head -1)
SPARE_REACH  := 200
SPARE_SHARE  := 1.0 2.0
SPARE_LEF     = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SPARE_ENV     = SPARE_PREFIX=$(SPARE_PREFIX) SPARE_REACH=$(SPARE_REACH) SPARE_SHARE="$(SPARE_SHARE)"

# $(SPARE_LIST) --out LIST DEF
SPARE_LIST    = python3 scripts/spare_list.py --prefix "$(SPARE_PREFIX)" --lef $(SPARE_LEF)

.PHONY: check-spares check-spares-trial check-spares-cases spare-list spare-image

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Both signed-off revisions. The table of used and free
# spares goes to each revision's reports as well.
check-spares: release-databases
	@for revision in $(RELEASE_REVISIONS); do \
	  echo "check-spares: $$revision"; \
	  DEF_FILE=$(RELEASE_DIR)/$$revision/final/$(DESIGN).def SPARE_REPORT=$(RELEASE_DIR)/$$revision/reports/spares.rpt \
	    $(SPARE_ENV) openroad -exit -no_splash scripts/check_spares.tcl || exit 1; \
	done

check-spares-trial: $(SPARE_TRIAL_DEF)
	DEF_FILE=$(SPARE_TRIAL_DEF) SPARE_REPORT=$(SPARE_TRIAL_DIR)/spares.rpt $(SPARE_ENV) \
	    openroad -exit -no_splash scripts/check_spares.tcl

# The layout less the group that alone reaches some cells must be refused, and
# so must each used spare wired wrongly.
check-spares-cases: $(FINAL_DEF)
	$(SPARE_ENV) tests/cases/spares_group_removed.sh $(FINAL_DEF) $(FLOW_DIR)/spare_cases
	$(SPARE_ENV) SPARE_CELL_LEF=$(SPARE_LEF) tests/cases/spares_used_wiring.sh $(FINAL_DEF) $(FLOW_DIR)/spare_cases/used

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

spare-list: $(FINAL_DEF)
	$(SPARE_LIST) --out $(FINAL_DIR)/nleq_spares.txt $(FINAL_DEF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# $(SPARE_IMAGE_DEF) drawn at 3.5 um a pixel with the spare groups, the port 1
# clock cells and the nets listed in SPARE_IMAGE_NETS, one name a line.
SPARE_IMAGE_DEF  ?= $(FINAL_DEF)
SPARE_IMAGE      ?= $(FLOW_DIR)/reports/spares.png
SPARE_IMAGE_NETS ?=

spare-image: $(SPARE_IMAGE_DEF)
	@test -n "$(SPARE_IMAGE_NETS)" || { echo "spare-image: SPARE_IMAGE_NETS names no list of nets"; exit 1; }
	@mkdir -p $(dir $(SPARE_IMAGE)) $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SPARE_IMAGE_DEF) IMAGE_FILE=$(SPARE_IMAGE) IMAGE_RESOLUTION=3.5 \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/spare_image.log 2>&1
	python3 scripts/image_marks.py --def $(SPARE_IMAGE_DEF) --png $(SPARE_IMAGE) --resolution 3.5 \
	    --spare-prefix $(SPARE_PREFIX) --nets $(SPARE_IMAGE_NETS)
