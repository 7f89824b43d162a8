# ==============================================================================
# patch.mk
# Functional ECO of the routed base
# ==============================================================================

PATCH_DIR      := $(BUILD)/nleq_patch
PATCH_STAMPS   := $(PATCH_DIR)/stamps
PATCH_REPORTS  := $(PATCH_DIR)/reports
PATCH_NETLIST  := $(PATCH_DIR)/synth/$(DESIGN).v
PATCH_LIST     := $(PATCH_DIR)/patch_list.txt
PATCH_DB       := $(PATCH_DIR)/$(DESIGN).odb
PATCH_FINAL    := $(PATCH_DIR)/final
PATCH_DEF      := $(PATCH_FINAL)/$(DESIGN).def
PATCH_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PATCH_SPEFS    := $(foreach corner,$(PATCH_CORNERS),$(PATCH_DIR)/$(DESIGN)_$(corner).spef)
PATCH_ENV      := BUILD_DIR=$(abspath $(PATCH_DIR))
PATCH_FILE     := eco/rtl_1_2.patch
PATCH_RTL      := $(addprefix $(PATCH_DIR)/,$(RTL_FILES))
PATCH_SETTINGS := eco/settings.tcl

# The final stage writes its database and netlist beside the DEF, and the routing
# stage its parasitics beside the database.
BASE_SPEFS := $(foreach corner,$(PATCH_CORNERS),$(FLOW_DIR)/5_route_$(corner).spef)
$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DEF) ;
$(BASE_SPEFS): $(ROUTED_DB) ;

.PHONY: patch patch-rtl patch-synth

patch-rtl: $(PATCH_RTL)
patch-synth: $(PATCH_NETLIST)

# ------------------------------------------------------------------------------
# Changed RTL
# ------------------------------------------------------------------------------

# The RTL of release 1.2 is the frozen RTL with the patch applied, in a copy.
$(PATCH_STAMPS)/rtl.hash: $(RTL_FILES) $(PATCH_FILE) FORCE
	$(call stamp,$(RTL_FILES))

$(PATCH_RTL) &: $(PATCH_STAMPS)/rtl.hash
	@rm -rf $(PATCH_DIR)/rtl.new
	@mkdir -p $(PATCH_DIR)/rtl.new/rtl
	cp $(RTL_FILES) $(PATCH_DIR)/rtl.new/rtl/
	patch --quiet --no-backup-if-mismatch --forward -d $(PATCH_DIR)/rtl.new -p1 < $(PATCH_FILE)
	@rm -rf $(PATCH_DIR)/rtl
	mv $(PATCH_DIR)/rtl.new/rtl $(PATCH_DIR)/rtl
	@rmdir $(PATCH_DIR)/rtl.new

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL
# ------------------------------------------------------------------------------

# The netlist of the changed RTL is the reference of the proofs and the source
# of the change list.
$(PATCH_STAMPS)/synth.hash: $(PATCH_RTL) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(STAMPS)/views.hash FORCE
	$(call stamp,$(PATCH_RTL))

$(PATCH_NETLIST): $(PATCH_STAMPS)/synth.hash | $(VIEWS)
	@rm -rf $(PATCH_DIR)/views
	@mkdir -p $(@D) $(PATCH_DIR)/logs
	cp -r $(dir $(VIEWS)) $(PATCH_DIR)/views
	$(SYNTH) flow/settings.tcl $(FUNC_SDC) $(@D) $(PATCH_RTL) > $(PATCH_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(PATCH_DIR)/logs/1_synth.log; exit 1; }

$(PATCH_LIST): $(PATCH_NETLIST) $(NETLIST) eco/patch_list.py
	python3 eco/patch_list.py --start $(NETLIST) --changed $(PATCH_NETLIST) --out $@

# ------------------------------------------------------------------------------
# Patch of the routed base
# ------------------------------------------------------------------------------

$(PATCH_STAMPS)/patch.hash: $(PATCH_LIST) $(FINAL_DIR)/$(DESIGN).odb $(BASE_SPEFS) eco/patch.tcl $(PATCH_SETTINGS) \
                            flow/settings.tcl flow/views.tcl $(FUNC_SDC) tools/pnr_settings.tcl FORCE
	$(call stamp)

$(PATCH_DB): $(PATCH_STAMPS)/patch.hash
	@mkdir -p $(PATCH_DIR)/logs
	@echo "patch: running, log in $(PATCH_DIR)/logs/patch.log"
	@$(PATCH_ENV) SDC_FILE=$(FUNC_SDC) PATCH_DIR=$(PATCH_DIR) PATCH_START_DB=$(FINAL_DIR)/$(DESIGN).odb \
	    PATCH_START_SPEF=$(FLOW_DIR)/5_route PATCH_LIST=$(PATCH_LIST) \
	    $(PNR) eco/patch.tcl > $(PATCH_DIR)/logs/patch.log 2>&1 \
	    || { tail -20 $(PATCH_DIR)/logs/patch.log; rm -f $@; exit 1; }
	@cat $(PATCH_REPORTS)/patch_summary.rpt

$(PATCH_DIR)/$(DESIGN).def $(PATCH_DIR)/$(DESIGN).v $(PATCH_SPEFS): $(PATCH_DB) ;

# ------------------------------------------------------------------------------
# Outputs and reports
# ------------------------------------------------------------------------------

$(PATCH_FINAL)/$(DESIGN).%: $(PATCH_DIR)/$(DESIGN).%
	@mkdir -p $(@D)
	ln -f $< $@

$(PATCH_DIR)/$(DESIGN).gds: $(PATCH_DIR)/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --top $(DESIGN) --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	          $(foreach master,$(SRAM_MASTERS),$(PATCH_DIR)/views/$(master).lef) \
	    --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	          $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds) \
	    --def $< --out $@ > $(PATCH_DIR)/logs/gds.log 2>&1 || { tail -20 $(PATCH_DIR)/logs/gds.log; exit 1; }

PATCH_TIMING = $(PATCH_ENV) STAGE_DB=$(DESIGN).odb SPEF_STEM=$(DESIGN) CLOCK_TREE_BUILT=1

$(PATCH_REPORTS)/patch_$(BASE_PERIOD).rpt: $(PATCH_DB) flow/timing.tcl flow/timing_report.tcl flow/sram_report.tcl
	$(PATCH_TIMING) SDC_FILE=$(FUNC_SDC) PERIOD=$(BASE_PERIOD) STAGE=patch $(PNR) flow/timing.tcl \
	    > $(PATCH_DIR)/logs/patch_$(BASE_PERIOD).log 2>&1 || { tail -20 $(PATCH_DIR)/logs/patch_$(BASE_PERIOD).log; exit 1; }

$(PATCH_REPORTS)/patch_shift_$(SHIFT_PERIOD).rpt: $(PATCH_DB) flow/timing.tcl flow/timing_report.tcl $(SHIFT_SDC)
	$(PATCH_TIMING) SDC_FILE=$(SHIFT_SDC) SHIFT_PERIOD=$(SHIFT_PERIOD) PERIOD=$(SHIFT_PERIOD) STAGE=patch_shift \
	    $(PNR) flow/timing.tcl > $(PATCH_DIR)/logs/patch_shift.log 2>&1 \
	    || { tail -20 $(PATCH_DIR)/logs/patch_shift.log; exit 1; }

PATCH_OUTPUTS := $(addprefix $(PATCH_FINAL)/$(DESIGN).,odb def v gds) \
                 $(PATCH_REPORTS)/patch_$(BASE_PERIOD).rpt $(PATCH_REPORTS)/patch_shift_$(SHIFT_PERIOD).rpt

patch: $(PATCH_OUTPUTS)
