# ==============================================================================
# handoff_check.tcl
# Timing of the hand-off views read alone
# ==============================================================================

# The caller sets handoff_dir, mode, cell_libs {corner file ..} and sram_libs,
# and runs this in a session without environment variables.

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set corner_names [dict keys $cell_libs]
define_corners {*}$corner_names
dict for {corner file} $cell_libs {
    read_liberty -corner $corner $file
    foreach sram $sram_libs { read_liberty -corner $corner $sram }
}
read_verilog $handoff_dir/nleq.v
link_design nleq
read_sdc $handoff_dir/nleq_$mode.sdc
foreach corner $corner_names {
    read_spef -corner $corner $handoff_dir/nleq_$corner.spef
}

# ------------------------------------------------------------------------------
# Clocks and worst slack
# ------------------------------------------------------------------------------

foreach clock [lsort [get_clocks *]] {
    puts [format "Clock %-8s period %8.4f ns" [get_name $clock] [get_property $clock period]]
}
set slow_corner [lindex $corner_names 0]
puts [format "Setup at %-14s worst %8.3f ns  total %10.3f ns" $slow_corner \
    [worst_slack -max -scene $slow_corner] [total_negative_slack -max -scene $slow_corner]]
foreach corner $corner_names {
    puts [format "Hold at  %-14s worst %8.3f ns  total %10.3f ns" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
