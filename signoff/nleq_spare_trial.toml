# ==============================================================================
# nleq_spare_trial.toml
# Sign-off of the metal-only spare trial
# ==============================================================================

include = "signoff/nleq.limits.toml"
name    = "nleq_spare_trial"
design  = "design.json"

[files]
synth = "build/nleq/synth/nleq.v"
def   = "build/spare_trial/nleq.def"
gds   = "build/spare_trial/nleq.gds"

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

# The layout reads run-time copies of the SRAM views made by scripts/sram_views.py.
# The LEF gives each input pin a gate area, so that antenna repair protects the
# nets into the macro. The Liberty drops the 0.04 ns slew limit on the address and
# mask pins, which no cell meets at the slow corner.

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/nleq/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = { slow = "build/nleq/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/nleq/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/nleq/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/nleq/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { slow = "build/nleq/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/nleq/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/nleq/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM views limit slew on these pins to 0.04 ns, which no cell of the library meets at the slow corner, so they are held to the constraints' 0.75 ns like every other net"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# ------------------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and window word is 32 bits wide, so the byte address bits below the word are ignored"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters only the synchronizer of nleq_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "the AXI4-Lite reset pin is asynchronous and enters only the synchronizer of nleq_reset_sync"

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

# A spare buffer of the nearest group is spliced in front of the logic cell
# farthest from every group by eco/spare_trial.tcl. Every cell of the routed
# base, fill and taps included, must stand where it stood.
[frozen]
start  = "build/nleq/final/nleq.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a trial of a metal-only change with a spare cell on the routed base, kept to show that the spares serve; it is not released"
