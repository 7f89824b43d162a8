# ==============================================================================
# nleq_f90.tcl
# Settings of the speed grade nleq_f90 over those of nleq
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# At the highest effort the synthesized cells take 4.9% less area than at
# medium effort.
set synth_effort     max

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Routed utilization ceiling, the figure of the listed miss against
# target_util
set routed_util_limit 0.4715

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Placed with minimum cells and no repair, the LMS update, the cubic products,
# the multiply-accumulate stage and the sector decision missed 11.1111 ns by up
# to 1.0 ns. Sizing at placement with a margin of 0.10 ns met the period with
# 0.66 ns to spare, and the routed block kept 0.4 to 0.5 ns, so placement and
# the tree's repair aim at 0.05 ns, for less cell area.
set place_setup_margin 0.05
set cts_setup_margin   0.05

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each gate of both clocks is copied for every group of at most one leaf
# cluster's registers. On this placement, groups of 24 on clk alone gave a
# mean clk arrival of 3.49 ns after routing, against 2.86 ns with the axi_clk
# gate copied too, and groups of 16 took 2,300 um2 more cells.
set clock_gate_group $clock_cluster_size
set clock_gate_group_clocks {clk axi_clk}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The flow's setup and hold at the slow and fast corners are judged against the
# sign-off's, so setup is reported at every corner.
set report_setup_corners 1

# The port budgets' reference registers are chosen on the extracted parasitics,
# as the sign-off chooses them. With the constraints read first, the flow took
# a register 42 ps before the sign-off's and read hold on the input link 43 ps
# short of the sign-off's.
set timing_spef_first 1
