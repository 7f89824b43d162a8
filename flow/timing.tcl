# ==============================================================================
# timing.tcl
# Timing of a saved stage at another period
# ==============================================================================

source flow/settings.tcl
set build_dir   $::env(BUILD_DIR)
set sdc_file    $::env(SDC_FILE)
set PERIOD      $::env(PERIOD)
set report_name $::env(STAGE)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/$::env(STAGE_DB)

# Port budgets follow the tree once it is built. They take their reference
# register from the mean clock arrival when the constraints are read, so a
# part whose reports must agree with the sign-off's reads its parasitics first.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set spef_first [expr {$timing_spef_first && [info exists ::env(SPEF_STEM)]}]
if {$spef_first} {
    foreach {corner role rc} $corners {
        read_spef -corner $corner $build_dir/$::env(SPEF_STEM)_$corner.spef
    }
}
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# A routed stage is timed on the parasitics that its own run extracted.
if {[info exists ::env(SPEF_STEM)]} {
    if {!$spef_first} {
        foreach {corner role rc} $corners {
            read_spef -corner $corner $build_dir/$::env(SPEF_STEM)_$corner.spef
        }
    }
    set report_parasitics spef
}

source flow/timing_report.tcl
if {$::clock_tree_built} { source flow/clock_report.tcl }
