# ==============================================================================
# nleq_f90.limits.toml
# Block limits of the 90 MHz speed grade
# ==============================================================================

kind = "block"
kit = "sky130hd"
cells = 76000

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
# Clocks: 90 MHz core clock, AXI4-Lite at half of it, 25 MHz scan shift
# ------------------------------------------------------------------------------

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.1111
uncertainty_ns = [0.05, 0.3333]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 22.2222
uncertainty_ns = [0.05, 0.6667]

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

# The outline of the 79.5 MHz stepping, so that the speed grade takes the
# same place on the chip: die 3,123.40 x 1,572.16 um.
[[goal]]
figure = "die_area_um2"
max = 4910485

# Workload power at 90 MHz. The stepping drew 86.7 mW at 79.5 MHz and
# 88.1 mW at 82.5 MHz, which gives about 91.6 mW at 90 MHz before the speed
# grade adds any cells.
[[goal]]
figure = "power_mw"
max = 100.0
