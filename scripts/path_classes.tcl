# ==============================================================================
# path_classes.tcl
# Failing and near setup paths grouped by register class
# ==============================================================================

# A class is a start and an end register with their bit and instance indexes
# taken out, so that the lanes, words and bits of one structure count as one.
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/$::env(STAGE_DB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(SPEF_STEM)]} {
    foreach {corner role rc} $corners {
        read_spef -corner $corner $build_dir/$::env(SPEF_STEM)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]

proc class_of {pin} {
    set name [get_full_name $pin]
    regsub {\$_.*} $name {} name
    regsub {/[^/]*$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

set worst [dict create]
set count [dict create]
foreach path $paths {
    set key "[class_of [get_property $path startpoint]] -> [class_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "Setup endpoints with slack under %.3f ns at %s: %d in %d classes" \
               $slack_limit $slow_corner [llength $paths] [dict size $worst]]
puts $out [format "%8s %9s  %s" "worst" "endpoints" "class"]
foreach {key slack} [lsort -real -stride 2 -index 1 $worst] {
    puts $out [format "%8.3f %9d  %s" $slack [dict get $count $key] $key]
}
close $out
puts "path_classes: [dict size $worst] classes written to $::env(REPORT_FILE)"
