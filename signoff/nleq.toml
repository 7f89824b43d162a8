# ==============================================================================
# nleq.toml
# Sign-off configuration of the 79.5 MHz stepping
# ==============================================================================

include = "signoff/nleq.limits.toml"
design  = "design.json"

[files]
synth = "build/nleq/synth/nleq.v"
def   = "build/nleq/final/nleq.def"
gds   = "build/nleq/final/nleq.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nleq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nleq_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow"
