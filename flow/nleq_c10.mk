# ==============================================================================
# nleq_c10.mk
# Layout and sign-off targets of the derivative nleq_c10
# ==============================================================================

C10_DIR    := $(BUILD)/nleq_c10
C10_CONFIG := signoff/nleq_c10.toml

# The stages of flow.mk, run in the derivative's own folder from rtl/ itself
C10_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=nleq_c10 FLOW_DIR=$(C10_DIR) DESIGN_SETTINGS=flow/nleq_c10.tcl \
           FUNC_SDC=constraints/nleq_c10_func.sdc SHIFT_SDC=constraints/nleq_c10_shift.sdc \
           SYNTH_RTL_FILES="$(RTL_FILES)"

.PHONY: c10-synth c10-place c10-layout c10-signoff c10-bench c10-check-floorplan

c10-synth:
	$(C10_MAKE) synth

c10-place:
	$(C10_MAKE) place

c10-layout:
	$(C10_MAKE) layout

c10-check-floorplan:
	$(C10_MAKE) check-floorplan

c10-signoff: c10-layout
	signoff run $(C10_CONFIG) $(SIGNOFF_FLAGS)

# The locked testbench on the RTL at CUBIC_TERMS = 10
c10-bench:
	signoff run $(C10_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-bench-c10
