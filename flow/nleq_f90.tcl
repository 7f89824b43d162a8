# ==============================================================================
# nleq_f90.tcl
# Settings of the speed grade nleq_f90 over those of nleq
# ==============================================================================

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
# to 1.0 ns. Sizing at placement met the period with 0.66 ns to spare.
set place_setup_margin 0.10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock cells of drive 8 and 16 alone build the tree. The smaller ones gave
# levels of 0.3 to 0.4 ns each at the slow corner, and the routed tree came
# 0.24 ns later on the same placement.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8
                   sky130_fd_sc_hd__clkinv_16}

# The registers of one clock gate were spread over up to 1.1 x 0.6 mm, so the
# gate took three levels of cells to reach them, and the tree balanced every
# register to the widest such branch. Each gate is copied for every group of
# at most one leaf cluster's registers, and the copy stands at the group's
# centre: the routed mean clk arrival fell from 3.350 to 2.729 ns.
set clock_gate_group $clock_cluster_size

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
