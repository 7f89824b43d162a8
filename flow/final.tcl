# ==============================================================================
# final.tcl
# Final database, DEF, netlist and reports of nleq
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set final_dir $build_dir/final
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1

# The routed design is unchanged since the routing stage, whose parasitics
# hold. A part whose reports must agree with the sign-off's reads them ahead
# of the constraints, whose port budgets take their reference register from
# the mean clock arrival.
proc read_route_parasitics {} {
    global corners build_dir
    foreach {corner role rc} $corners {
        read_spef -corner $corner $build_dir/5_route_$corner.spef
    }
}
if {$timing_spef_first} { read_route_parasitics }
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
set wiring   [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set channel [open $build_dir/reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Final checks: $antennas antenna violations, $wiring wiring faults, $markers router markers"

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The sign-off reads the DEF, so it is written before any extraction.
file mkdir $final_dir
write_db      $final_dir/$design_top.odb
write_def     $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v
write_sdc     $final_dir/$design_top.sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

if {!$timing_spef_first} { read_route_parasitics }

set report_name       final
set report_parasitics spef
source flow/timing_report.tcl
source flow/clock_report.tcl
report puts "Shortest clock periods"
report report_clock_min_period
