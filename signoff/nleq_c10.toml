# ==============================================================================
# nleq_c10.toml
# Sign-off configuration of the derivative nleq_c10: CUBIC_TERMS = 10, eight
# kernel banks, 82.5 MHz from the first layout
# ==============================================================================

include = "signoff/nleq_c10.limits.toml"
name    = "nleq_c10"
design  = "designs/nleq_c10.json"

# The layout is the derivative's own, built by make c10-layout into build/nleq_c10.
[files]
synth = "build/nleq_c10/synth/nleq.v"
def   = "build/nleq_c10/final/nleq.def"
gds   = "build/nleq_c10/final/nleq.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nleq_c10_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nleq_c10_shift.sdc"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The burst tail bench: an ended burst leaves and is written back while the next
# burst's source pauses
[[extra_bench]]
top   = "nleq_tail_tb"
files = ["model/nleq_model_pkg.sv", "tests/bench/nleq_tail_tb.sv"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout reads run-time copies of the SRAM views made by scripts/sram_views.py.
# The LEF gives each input pin a gate area, so that antenna repair protects the
# nets into the macro. The Liberty drops the 0.04 ns slew limit on the address and
# mask pins, which no cell meets at the slow corner.

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/nleq_c10/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = { slow = "build/nleq_c10/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/nleq_c10/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/nleq_c10/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/nleq_c10/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { slow = "build/nleq_c10/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/nleq_c10/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/nleq_c10/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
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

# The frozen outline's die area goal is in the locked limits.
