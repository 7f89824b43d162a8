# ==============================================================================
# nleq_c10.limits.toml
# Block limits of the CUBIC_TERMS = 10 derivative, eight kernel banks, 82.5 MHz
# ==============================================================================

kind = "block"
kit = "sky130hd"

# Planned size about 46,000 cells: the 38,000 of CUBIC_TERMS = 6 scaled by the
# whole-block syntheses at 4, 6 and 8 (sizing record). The ceiling is twice that.
cells = 92000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks: 82.5 MHz core clock, AXI4-Lite at half of it, 25 MHz scan shift
# ------------------------------------------------------------------------------

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.1212
uncertainty_ns = [0.05, 0.3636]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 24.2424
uncertainty_ns = [0.05, 0.7273]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_symbol_x100"
max = 200

# The outline fixed at the derivative's RTL freeze: a 2:1 rectangle at 45%
# utilization, its core rounded to whole met5 strap pitches, die 3,432.98 x
# 1,735.36 um.
[[goal]]
figure = "die_area_um2"
max = 5957457
