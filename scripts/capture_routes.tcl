# ==============================================================================
# capture_routes.tcl
# Kernel bank capture to coefficient set routes
# ==============================================================================

# For each kernel bank: the half-cycle read from the macro's dout0 pins to the
# capture registers, and the load from those to the coefficient flops, each
# with its longest straight distance and worst setup slack at the slow corner.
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-6s %8s %10s %10s %12s %10s %10s  %-s" bank captures "read (um)" "read (ns)" coefficients \
               "load (um)" "load (ns)" "farthest load"]
set banks 0
for {set bank 0} {$bank < $sram_count - 2} {incr bank} {
    set captures [get_cells -quiet "g_kernel_bank\\\[$bank\\\].u_bank.dout*"]
    if {![llength $captures]} { error "capture_routes: no capture registers in kernel bank $bank" }
    set macro [$block findInst "g_kernel_bank\\\[$bank\\\].u_bank.u_macro"]
    if {$macro eq "NULL"} { error "capture_routes: no macro in kernel bank $bank" }
    set read_longest 0.0
    set loaded [dict create]
    set longest 0.0
    set pair {}
    foreach capture $captures {
        set from [$block findInst [get_full_name $capture]]
        lassign [centre $from] fx fy
        set d_net [[$from findITerm D] getNet]
        foreach iterm [$macro getITerms] {
            if {![regexp {^dout0} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[get_full_name $capture] in [lmap pin [get_fanout -from [get_pins [$macro getName]/[[$iterm getMTerm] getName]] -endpoints_only] {
                    get_full_name [get_property $pin instance] }]} {
                set read_longest [expr {max($read_longest, abs($px - $fx) + abs($py - $fy))}]
            }
        }
        foreach pin [get_fanout -from [get_pins [get_full_name $capture]/Q] -endpoints_only] {
            set name [get_full_name [get_property $pin instance]]
            if {![string match "u_lms.g_set*word*" $name]} continue
            dict set loaded $name 1
            lassign [centre [$block findInst $name]] tx ty
            set distance [expr {abs($tx - $fx) + abs($ty - $fy)}]
            if {$distance > $longest} {
                set longest $distance
                set pair "[get_full_name $capture] -> $name"
            }
        }
    }
    if {![dict size $loaded]} { error "capture_routes: kernel bank $bank loads no coefficient flop" }
    set targets [lmap name [dict keys $loaded] { get_cells $name }]
    set path [lindex [find_timing_paths -from $captures -to $targets -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "capture_routes: no timed path from kernel bank $bank to its coefficients" }
    set read [lindex [find_timing_paths -from [get_cells [$macro getName]] -to $captures -path_delay max -group_path_count 1] 0]
    if {$read eq ""} { error "capture_routes: no timed read path into kernel bank $bank's capture registers" }
    puts $out [format "%-6d %8d %10.0f %10.3f %12d %10.0f %10.3f  %s" $bank [llength $captures] $read_longest \
                   [get_property $read slack] [dict size $loaded] $longest [get_property $path slack] $pair]
    incr banks
}
close $out
puts "capture_routes: $banks kernel banks written to $::env(REPORT_FILE)"
