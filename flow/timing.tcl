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
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

source flow/timing_report.tcl
