# ==============================================================================
# cts.tcl
# Clock tree and timing repair stage of nleq
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }

# ------------------------------------------------------------------------------
# Ports and test nets
# ------------------------------------------------------------------------------

# Functional mode holds scan_en and test_mode by case analysis, which hides both
# from port buffering and repair, so these run with the case taken off.
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# A repeater that placement put alone behind an input stays as that port's
# buffer, wherever it was placed, which left port nets of up to 440 um. The
# timing models carry such a net as a lumped pin capacitance, so each of these
# buffers is moved to its pin and the wire goes behind it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match $port_buffer_masters [[$inst getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $pin_x) + abs($inst_y - $pin_y) <= $port_buffer_reach * $units} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved_buffers
}
puts "Port buffers moved to their pins: $moved_buffers"

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $sdc_file
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clock pins are sinks of the register tree, so they are balanced with
# the registers that capture their read data. axi_clk is generated on its own
# port and gets a tree of its own.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -apply_ndr $clock_ndr

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is repaired at every corner at once, the fast one binding.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports and outputs
# ------------------------------------------------------------------------------

report_cts -out_file $build_dir/reports/cts_tree.rpt
set report_name cts
source flow/timing_report.tcl
source flow/clock_report.tcl

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
