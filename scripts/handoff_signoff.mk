# ==============================================================================
# handoff_signoff.mk
# Hand-off parasitics and views against the sign-off's extraction
# ==============================================================================

# Run after the sign-off runs, whose folders under $(BUILD)/signoff hold the
# parasitics that the sign-off extracted from each layout and its figures.
HANDOFF_SIGNOFF_DIR := $(BUILD)/handoff_signoff
SIGNOFF_DIR         := $(BUILD)/signoff

# revision (its hand-off folder's name):database folder:sign-off run:period:
# flow, where the flow times the routed layout on the sign-off's parasitics
# and its own figures are judged too
HANDOFF_SIGNOFF_SET  = base:$(RELEASE_DIR)/base:nleq:$(BASE_PERIOD):- \
                       eco:$(RELEASE_DIR)/eco:nleq_eco:$(ECO_PERIOD):- \
                       c10:$(C10_DIR):nleq_c10:$(C10_PERIOD):- \
                       f90:$(F90_DIR):nleq_f90:$(F90_PERIOD):flow

# Largest relative difference of a clock or port net's total C or R
SPEF_TOLERANCE  := 0.01
# Largest difference of a mean clock arrival (ns). The two means average
# slightly different register sets, up to 1 ps apart on equal parasitics.
CLOCK_TOLERANCE := 0.002
# Largest differences of the flow's own worst slack and mean clk arrival (ns)
FLOW_SLACK_TOLERANCE := 0.020
FLOW_CLOCK_TOLERANCE := 0.010

.PHONY: handoff-signoff handoff-signoff-cases

# ------------------------------------------------------------------------------
# Parasitics, clocks and read-back of all three databases
# ------------------------------------------------------------------------------

# Net for net on the clock and port nets at every corner, and the files line
# for line; the mean clock arrivals on the hand-off parasitics against the
# sign-off's clocks figure; and the two-copy read-back with each block timed on
# the sign-off's own SPEF.
handoff-signoff:
	@rm -rf $(HANDOFF_SIGNOFF_DIR)
	@mkdir -p $(HANDOFF_SIGNOFF_DIR)
	@failed=0; \
	for entry in $(HANDOFF_SIGNOFF_SET); do \
	  IFS=: read -r revision database run period judge <<< "$$entry"; \
	  flow_judged=; [ "$$judge" = flow ] && flow_judged="--flow-setup $$database/reports/final_setup_$$period.rpt \
	    --flow-slack-tolerance $(FLOW_SLACK_TOLERANCE) --flow-clock-tolerance $(FLOW_CLOCK_TOLERANCE)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/spef_compare.py $(SIGNOFF_DIR)/$$run/parasitics/$$corner.spef \
	      $$database/final/extract/nleq_$$corner.spef --clock-nets $$database/reports/extract_clock_nets.txt --ports \
	      --tolerance $(SPEF_TOLERANCE) --same-body --labels sign-off,hand-off --summary \
	      > $(HANDOFF_SIGNOFF_DIR)/spef_$${revision}_$$corner.txt || failed=1; \
	    echo "$$revision $$corner: $$(tail -1 $(HANDOFF_SIGNOFF_DIR)/spef_$${revision}_$$corner.txt)"; \
	  done; \
	  python3 scripts/signoff_agreement.py --label $$revision \
	    --flow $$database/reports/final_$$period.rpt $$database/reports/final_clocks.rpt \
	    --handoff $$database/reports/extract_$$period.rpt $$database/reports/extract_means.txt \
	    --signoff $(SIGNOFF_DIR)/$$run/report.json --tolerance $(CLOCK_TOLERANCE) $$flow_judged \
	    > $(HANDOFF_SIGNOFF_DIR)/clocks_$$revision.txt || failed=1; \
	  cat $(HANDOFF_SIGNOFF_DIR)/clocks_$$revision.txt; \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff-signoff: FAIL, see $(HANDOFF_SIGNOFF_DIR)"; exit 1; }
	STA="$(STA)" scripts/handoff_top.sh $(HANDOFF_SIGNOFF_DIR)/top \
	    $(foreach entry,$(HANDOFF_SIGNOFF_SET),$(BUILD)/handoff/$(word 1,$(subst :, ,$(entry)))=$(SIGNOFF_DIR)/$(word 3,$(subst :, ,$(entry)))/parasitics)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The derivative's views written as release 3.0 wrote them, from the routing
# stage's parasitics, must be refused by the read-back on the sign-off's SPEF;
# a clock net's resistance raised by 2%, two of its resistors swapped, a clock
# net lost from the listing or the listing emptied, and a mean arrival moved by
# 3 ps either way must each be refused by the comparisons. The six stand-alone SDC files must read
# with one corner's cell library, and one with the slow library named must not.
HANDOFF_RELEASE30_DIR := $(BUILD)/handoff_release30

handoff-signoff-cases:
	$(call handoff,$(HANDOFF_RELEASE30_DIR)/c10,$(C10_DIR),final,5_route,$(C10_PERIOD),$(C10_DIR)/reports/final_$(C10_PERIOD).rpt,$(C10_DIR)/reports/final_shift_$(SHIFT_PERIOD).rpt,82.5 MHz derivative nleq_c10 written as release 3.0,nleq_c10,unwired)
	STA="$(STA)" tests/cases/handoff_signoff_release30.sh $(HANDOFF_RELEASE30_DIR)/c10 $(SIGNOFF_DIR)/nleq_c10/parasitics
	tests/cases/signoff_agreement_moved.sh $(C10_DIR) $(SIGNOFF_DIR)/nleq_c10 $(C10_PERIOD)
	tests/cases/signoff_agreement_flow_moved.sh $(F90_DIR) $(SIGNOFF_DIR)/nleq_f90 $(F90_PERIOD)
	STA="$(STA)" tests/cases/handoff_sdc_one_library.sh $(BUILD)/handoff/base $(BUILD)/handoff/eco $(BUILD)/handoff/c10 \
	    $(BUILD)/handoff/f90
