# ==============================================================================
# route.tcl
# Routing stage of nleq
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts edges over their adjusted capacity where tracks are left,
# so the congestion report is read before detailed routing. A few edges one
# track over the adjusted capacity route cleanly, since the adjustment holds
# back tracks for pin access, so the stage stops on more edges than
# route_overflow_edges or on any edge two tracks over. Nets are routed without
# timing weights, which let the late nets of the multiply-accumulate logic take
# single tracks over capacity there.
proc check_congestion {stage report} {
    global build_dir route_overflow_edges
    set edges 0
    set worst 0
    if {[file exists $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
        set edges [regexp -all -line {^violation type:} $text]
        set counted 0
        foreach {line capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
            set worst [expr {max($worst, $usage - $capacity)}]
            incr counted
        }
        if {$counted != $edges} { error "check_congestion: $edges violations but $counted capacity lines in $report" }
    }
    puts "Global route $stage: overflow on $edges gcell edges, at most $worst tracks over"
    if {$edges > $route_overflow_edges || $worst > 1} {
        write_db $build_dir/5_route_overflow.odb
        error "global route $stage overflows on $edges gcell edges, up to $worst tracks, see reports/congestion.rpt"
    }
}

proc global_route_checked {stage} {
    global build_dir
    set report $build_dir/reports/congestion.rpt
    file delete -force $report
    global_route -guide_file $build_dir/5_route.guide -critical_nets_percentage 0 \
        -congestion_report_file $report -verbose
    check_congestion $stage $report
}

global_route_checked "after the tree"

# ------------------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------------------

# scan_en and test_mode are repaired with their case analysis taken off, as in
# the clock tree stage.
# The repaired nets are routed again incrementally, so that the routes of the
# rest stay as they were.
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
read_sdc $sdc_file

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

file delete -force $build_dir/reports/congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
check_congestion "after repair" $build_dir/reports/congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------

# Decap goes in before detailed routing, since cells added after it can break
# spacing to the wires.
global_connect
analyze_power_grid -net $power_net -corner $typical_corner
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
set wiring   [check_wiring]
set channel  [open $build_dir/reports/route_drc.rpt]
set markers  [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Route checks: $antennas antenna violations, $wiring wiring faults, $markers router markers"

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ------------------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------------------

# Extraction comes after the outputs, since it drops the router's patches. A
# part that times its routed layout on the hand-off extraction gets it from
# the make step after this one, and its reports with it.
if {[info exists ::env(ROUTE_EXTRACTION)] && $::env(ROUTE_EXTRACTION) eq "handoff"} {
    puts "Route parasitics: left to the hand-off extraction"
} else {
    foreach {corner role rc} $corners {
        extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
        write_spef $build_dir/5_route_$corner.spef
    }
    foreach {corner role rc} $corners {
        read_spef -corner $corner $build_dir/5_route_$corner.spef
    }

    set report_name       route
    set report_parasitics spef
    source flow/timing_report.tcl
    source flow/clock_report.tcl
}
