# ==============================================================================
# nleq_f90.toml
# Sign-off configuration of the speed grade nleq_f90: the 6-term block at
# 90 MHz on the outline, pins and met5 grid of the 79.5 MHz stepping
# ==============================================================================

include = "signoff/nleq_f90.limits.toml"
name    = "nleq_f90"
design  = "designs/nleq_f90.json"

# The layout is the speed grade's own, built by make f90-layout into build/nleq_f90.
[files]
synth = "build/nleq_f90/synth/nleq.v"
def   = "build/nleq_f90/final/nleq.def"
gds   = "build/nleq_f90/final/nleq.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nleq_f90_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nleq_f90_shift.sdc"]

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
lef   = "build/nleq_f90/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = { slow = "build/nleq_f90/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/nleq_f90/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/nleq_f90/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/nleq_f90/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { slow = "build/nleq_f90/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/nleq_f90/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/nleq_f90/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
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
# Outline, pins and grid
# ------------------------------------------------------------------------------

# The speed grade takes the stepping's place on the chip: its die, core, pins,
# pin order and met5 straps are those of the stepping's routed base. The macros
# stay at the base's places, which the floorplan check holds, since the frozen
# table keeps no macro places. Cells and signal wires are the speed grade's own.
[frozen]
start  = "build/nleq/final/nleq.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["met5"]
reason = "the speed grade keeps the outline, pins and met5 grid of the 79.5 MHz stepping, so that it takes the same place on the chip"

# The die area goal of the stepping's outline is in the locked limits.
