# ==============================================================================
# nleq_c10.tcl
# Settings of the derivative nleq_c10 over those of nleq
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set rtl_defines      {NLEQ_CUBIC_TERMS=10}

# At the highest effort the synthesized cells take 2.4% less area than at
# high effort.
set synth_effort     max

# Two burst banks and eight kernel banks
set sram_count       10

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline procedure gave 62.7 strap pitches of core height. Rounded up to 63,
# the met5 straps stay on the chip's grid whether the block is placed as drawn,
# mirrored or turned by 180 degrees.
set core_height_pitch $strap_pitch

# Routed utilization ceiling, the figure of the listed miss against
# target_util
set routed_util_limit 0.4722

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Placed with minimum cells and no repair, the LMS update, the multiply-accumulate
# stage and the cubic products missed 12.1212 ns by up to 1.75 ns, all on logic
# depth. Sizing at placement met the period with 0.63 ns to spare.
set place_setup_margin 0.10

# Each read capture register stands at its dout0 pin, so that the half-cycle
# read path stays short; the placer had put them by the coefficient sets, up to
# 1.5 mm from their macros.
set capture_at_macro 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The gates of both clocks are copied. On this placement the tree built with
# the axi_clk gate left whole gave hand-off models that read 11.7 ps from the
# block at the two-copy top, over the check's 10 ps.
set clock_gate_group_clocks {clk axi_clk}

# Gates that drive one leaf cell take sdlclkp_2 in place of sdlclkp_4, which
# keeps the routed utilization under its ceiling of 47.22%.
set clock_gate_light_master sky130_fd_sc_hd__sdlclkp_2

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A group in the east channel beside the stacked kernel banks overran the row's
# end by the width of one flop, once the taps had pushed it east.
set spare_edge_margin 12.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A 380 um net from a buf_2 to the din0 pin of a kernel bank read 0.748 ns in
# the flow after detailed routing and 0.786 to 0.798 ns in the sign-off, over
# the 0.75 ns limit, though repair on global routes had aimed 30% and then 40%
# under it. The routed layout's ECO gives every driver of a macro input that
# reads over 0.65 ns the next drive strength (make variable ROUTE_ECO).
set route_eco_slew 0.65
