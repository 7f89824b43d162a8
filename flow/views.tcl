# ==============================================================================
# views.tcl
# Timing views of every corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

define_corners {*}[lmap {corner role rc} $corners {set corner}]
foreach {corner role rc} $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty -corner $corner [glob $sram_view_dir/${master}_TT_*.lib]
    }
}

set_dont_use $layout_dont_use
