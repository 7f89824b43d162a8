# ==============================================================================
# place.tcl
# Placement stage of nleq
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Tie cells keep a site free on both sides, since conb_1 beside some cells breaks npc.2.
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding

# The multiply-accumulate logic between the regressor and the kernel banks packs
# to the density target and overflowed global routing there, so cells swell
# until routing demand falls to the place_routing share of capacity.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routing \
    -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# SRAM port 1 clocks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
source flow/sram_port1.tcl
if {$capture_at_macro} {
    source flow/sram_capture.tcl
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source flow/spares.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A fanout limit for repair alone, so that scan_en and the resets get buffer trees.
set_max_fanout $repair_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# A part with a setup margin here is sized before its clock tree is built; nleq
# leaves the sizing to the clock tree stage.
if {$place_setup_margin ne ""} {
    repair_timing -setup -setup_margin $place_setup_margin
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance, macros included, must sit on a supply net,
# and each supply net must be one connected grid.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $unconnected]} {
    error "place: [llength $unconnected] unconnected supply pins, first [lrange $unconnected 0 4]"
}
foreach net [list $power_net $ground_net] {
    if {![check_power_grid -net $net]} { error "place: the grid of $net is not connected" }
}

# ------------------------------------------------------------------------------
# Reports and outputs
# ------------------------------------------------------------------------------

set report_name place
source flow/timing_report.tcl

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
