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

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------

# The flow's hold aim, on the nets that the patch changes
set patch_hold_margin 0.15

# A new register joins the shortest clk chain that has a link with both ends
# within this reach.
set splice_reach_um   150

# Slew is repaired on the changed nets to half the limit, since the estimate at
# placement read a scan enable net 0.25 ns short of what extraction gave. Each
# new register takes its reset and scan enable through a buffer of its own
# beside the nearest sink of the tree.
set patch_slew_margin 50
set patch_tap_master  sky130_fd_sc_hd__buf_4

# The routing of the patch moved a clk trunk wire, which took 1.1 ps from the
# worst hold end of release 1.1 at ff_n40C_1v95 in the sign-off's timing
# (+0.0638 to +0.0627 ns). That end's data net is repaired with the changed nets.
set patch_hold_pins {
    {u_regressor.sample_line[0][13]$_DFF_P_/D}
}
