# ==============================================================================
# nleq_c10.tcl
# Settings of the derivative nleq_c10 over those of nleq
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set rtl_defines      {NLEQ_CUBIC_TERMS=10}

set synth_effort     high

# Two burst banks and eight kernel banks
set sram_count       10

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Placed with minimum cells and no repair, the LMS update, the multiply-accumulate
# stage and the cubic products missed 12.1212 ns by up to 1.75 ns, all on logic
# depth. Sizing at placement met the period with 0.73 ns to spare.
set place_setup_margin 0.10

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A group in the east channel beside the stacked kernel banks overran the row's
# end by the width of one flop, once the taps had pushed it east.
set spare_edge_margin 12.0
