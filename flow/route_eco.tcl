# ==============================================================================
# route_eco.tcl
# Driver sizing ECO on the routed layout for slew into the macros
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
foreach {corner role rc} $corners {
    read_spef -corner $corner $build_dir/5_route_$corner.spef
}

set block [ord::get_db_block]
set ::db    [ord::get_db]

# ------------------------------------------------------------------------------
# Drivers to size
# ------------------------------------------------------------------------------

# Extraction reads slew on the nets into the macros higher than the estimates
# that repair worked on, so a driver whose macro pin reads over the aim on the
# routing stage's own parasitics gets the next drive strength of its cell.
set ::drive_steps {1 2 4 6 8 12 16}
proc stronger_master {name} {
    if {![regexp {^(.*_)(\d+)$} $name -> stem drive]} { return "" }
    foreach step $::drive_steps {
        if {$step > $drive && [$::db findMaster $stem$step] ne "NULL"} { return $stem$step }
    }
    return ""
}

set resized {}
foreach macro [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $route_eco_slew} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[[$inst getMaster] isBlock] || [lsearch -exact $resized $inst] >= 0} continue
            set from [[$inst getMaster] getName]
            set to [stronger_master $from]
            if {$to eq ""} {
                puts "Route ECO: [get_full_name $pin] [format %.3f $slew] ns, no stronger cell than $from"
                continue
            }
            puts "Route ECO: [get_full_name $pin] [format %.3f $slew] ns, [$inst getName] $from to $to"
            lappend resized [list $inst $from $to]
        }
    }
}
puts "Route ECO: [llength $resized] drivers to size above [format %.3f $route_eco_slew] ns"

# ------------------------------------------------------------------------------
# Sizing and legalization
# ------------------------------------------------------------------------------

remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
global_route -start_incremental
foreach item $resized {
    lassign $item inst from to
    $inst swapMaster [$db findMaster $to]
}
detailed_placement
check_placement -verbose

# Every net of a sized or moved cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set sized [expr {[lsearch -index 0 -exact $resized $inst] >= 0}]
    if {!$sized && [dict exists $places $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Route ECO: [dict size $touched] nets routed again"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

for {set pass 1} {$pass <= 3} {incr pass} {
    if {[check_antennas] == 0} break
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}

filler_placement $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
set wiring   [check_wiring]
set channel  [open $build_dir/reports/route_eco_drc.rpt]
set markers  [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Route ECO checks: $antennas antenna violations, $wiring wiring faults, $markers router markers"

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

foreach {corner role rc} $corners {
    extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
    write_spef $build_dir/5_route_$corner.spef
}
foreach {corner role rc} $corners {
    read_spef -corner $corner $build_dir/5_route_$corner.spef
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $route_eco_slew} {
        puts "Route ECO: [get_full_name $pin] still [format %.3f $slew] ns"
    }
}

set report_name       route
set report_parasitics spef
source flow/timing_report.tcl
source flow/clock_report.tcl
