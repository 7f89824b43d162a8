# ==============================================================================
# settings.tcl
# Targets and limits of the nleq timing ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------

set eco_period        12.1212

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The setup margin covers the step from estimated to extracted wires on the nets
# that a round changes. The hold margin is below the flow's 0.15 ns, since every
# end of the base meets it at ff and only ends that a round takes below it are
# padded.
set eco_setup_margin  0.05
set eco_hold_margin   0.05

# Setup is mended by upsizing and swaps of like pins alone, so that the netlist
# stays provably equal to the frozen one. Hold repair may add buffers.
set eco_setup_moves   {sizeup swap}
set eco_repair_passes 4

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set eco_max_instances 1500
set eco_max_move_um   20

# A resized cell must fit where it stands, so that the start's placement holds.
set eco_resize_reach  0.0
