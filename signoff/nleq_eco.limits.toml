# ==============================================================================
# nleq_eco.limits.toml
# Block limits of the 82.5 MHz revision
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
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.1212
uncertainty_ns = [0.05, 0.3637]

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

# The outline fixed at RTL freeze: a 2:1 rectangle at 45% utilization,
# die 3,123.40 x 1,572.16 um.
[[goal]]
figure = "die_area_um2"
max = 4910485

# Workload power of the 82.5 MHz revision. The base goal of 95.0 mW at 79.5 MHz
# holds the macros' fixed 48 mW (8 x 6 mW) and 47.0 mW of switching power; that
# part scales with frequency, 47.0 x 82.5 / 79.5 = 48.8 mW, so the goal is
# 48.0 + 48.8 = 96.8 mW.
[[goal]]
figure = "power_mw"
max = 96.8
