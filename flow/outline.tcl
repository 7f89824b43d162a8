# ==============================================================================
# outline.tcl
# Outline estimate of nleq, frozen with the RTL
# ==============================================================================

# Cell area of the synthesized netlist in um2, before scan, for each part. That
# of nleq_c10 is its own synthesis at the derivative's RTL freeze (392,625 um2).
# The speed grade nleq_f90 takes the stepping's outline, so that it takes the
# same place on the chip, and so it keeps nleq's estimate whatever its cells.
set cell_area_estimates {
    nleq       340000.0
    nleq_c10   392600.0
    nleq_f90   340000.0
}
set cell_area_estimate   [dict get $cell_area_estimates $flow_design]

# Scan flops over plain ones, as a factor on the cell area
set scan_factor          1.10

# Clock tree and repair buffers, as a share of the scanned cell area
set buffer_allowance     0.08

# Tap cells, as a share of the core that the macros leave free
set tap_share            0.016

# Core width and height in um for the macros' area, a utilization and a width over height.
# The taps are a share of the free core, so they are solved for together with it.
proc core_outline {macro_area utilization aspect_ratio} {
    global cell_area_estimate scan_factor buffer_allowance tap_share
    set cells [expr {$cell_area_estimate * $scan_factor * (1.0 + $buffer_allowance)}]
    set area [expr {((1.0 - $tap_share) * $macro_area + $cells) / ($utilization - $tap_share)}]
    set height [expr {sqrt($area / $aspect_ratio)}]
    return [list [expr {$aspect_ratio * $height}] $height]
}
