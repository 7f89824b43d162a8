# ==============================================================================
# spare_trial.tcl
# Metal-only trial with a spare buffer of the routed base
# ==============================================================================

source flow/settings.tcl
set start_db  $::env(SPARE_TRIAL_START_DB)
set trial_dir $::env(SPARE_TRIAL_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $threads

source flow/views.tcl
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
file mkdir $trial_dir

set summary_file $trial_dir/summary.rpt
close [open $summary_file w]

proc summary {args} {
    tee -file $::summary_file -append $args
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Master, place, orientation and status of every cell, fill and taps included.
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Length and segment count of every routed net, enough to tell a net routed again.
proc wire_snapshot {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set wires [$net getName] [list [$wire getLength] [$wire count]] }
    }
    return $wires
}

# ------------------------------------------------------------------------------
# Farthest logic cell and its group
# ------------------------------------------------------------------------------

# Same rule as the spare check: logic cells are all but spares, macros and
# physical cells, and a group's centre is the mean of its cells' centres.
set physical [concat $fill_masters $tap_master $tie_master $diode_master [dict keys $decap_cells]]
set groups [dict create]
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp "^${spare_prefix}_(\[^_\]+)_" [$inst getName] -> group]} {
        dict lappend groups $group $inst
        continue
    }
    if {[$master isBlock] || [$master getName] in $physical
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    lappend logic $inst
}
if {![dict size $groups]} { error "spare trial: no spare groups in $start_db" }

set centres [dict create]
dict for {group cells} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

set worst 0.0
foreach inst $logic {
    lassign [centre $inst] x y
    set nearest Inf
    dict for {group point} $centres {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set target $inst
        set target_group $nearest_group
    }
}
lassign [centre $target] target_x target_y

# ------------------------------------------------------------------------------
# Spare and net
# ------------------------------------------------------------------------------

set spare [$block findInst ${spare_prefix}_${target_group}_buf_0]
if {$spare eq "NULL"} { error "spare trial: group $target_group has no spare buffer" }
set spare_input  [lindex [lmap iterm [$spare getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
set spare_output [lindex [lmap iterm [$spare getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
set tie_net [$spare_input getNet]
if {[$spare_output getNet] ne "NULL"} { error "spare trial: [$spare getName] output is already on a net" }

# The first data input whose net has exactly one driver, off the clock nets.
set target_pin ""
foreach iterm [$target getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set drivers [llength [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]]
    incr drivers [llength [lmap port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { set port } else continue }]]
    if {$drivers == 1} {
        set target_pin $iterm
        break
    }
}
if {$target_pin eq ""} { error "spare trial: [$target getName] has no input on a net with one driver" }
set target_net [$target_pin getNet]
set target_label [$target getName]/[[$target_pin getMTerm] getName]

summary puts [format "Farthest logic cell %s (%s) at (%.1f, %.1f), %.1f um from group %s" \
    [$target getName] [[$target getMaster] getName] $target_x $target_y $worst $target_group]
summary puts "Spare [$spare getName] goes in front of $target_label on net [$target_net getName]"

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

# The slack of the changed path is read at the slow corner alone, on the base's
# own parasitics before and on a new extraction after.
proc path_slack {pin} {
    set path [find_timing_paths -through [get_pins $pin] -path_delay max -sort_by_slack -scenes $::slow_corner]
    return [get_property [lindex $path 0] slack]
}
read_spef -corner $slow_corner $::env(SPARE_TRIAL_START_SPEF)
set slack_before [path_slack $target_label]

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

set cells_before [cell_snapshot $block]
set wires_before [wire_snapshot $block]
global_route -start_incremental

# The spare cells and their tie nets are dont_touch, which blocks any change of
# their connections, so the mark is lifted for the splice and put back after it.
set held {}
foreach object [list $spare $target $tie_net $target_net] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

set spliced_net [odb::dbNet_create $block [$spare getName]_out]
$target_pin disconnect
$spare_input disconnect
$spare_input connect $target_net
$spare_output connect $spliced_net
$target_pin connect $spliced_net

foreach object $held {
    $object setDoNotTouch 1
}

set touched [list $target_net $tie_net $spliced_net]
set destroyed 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
summary puts "Nets changed: [join [lmap net $touched { $net getName }] {, }]; wires destroyed on $destroyed"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Fill stays where it stands and no diode is added: any cell change would end
# the metal-only claim, so antennas are only reported.
global_route -end_incremental
detailed_route -output_drc $trial_dir/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set cells_after [cell_snapshot $block]
set changed_cells {}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} { lappend changed_cells $name }
}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} { lappend changed_cells $name }
}

set wires_after [wire_snapshot $block]
set rerouted 0
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} { incr rerouted }
}

set antennas [check_antennas -report_file $trial_dir/antenna.rpt]
set channel  [open $trial_dir/route_drc.rpt]
set markers  [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
summary puts "Cells changed [llength $changed_cells] of [dict size $cells_before], fill and taps included"
summary puts "Nets routed again $rerouted"
summary puts "Route checks: $markers router markers, $antennas antenna violations"

if {[llength $changed_cells]} {
    error "spare trial: cells changed, first [lrange $changed_cells 0 4]"
}
if {$markers || $antennas} {
    error "spare trial: $markers router markers and $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_def     $trial_dir/$design_top.def
write_verilog $trial_dir/$design_top.v

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the outputs.
extract_parasitics -ext_model_file $rcx_rules.max.calibre
write_spef $trial_dir/${design_top}_$slow_corner.spef
read_spef -corner $slow_corner $trial_dir/${design_top}_$slow_corner.spef
summary puts [format "Worst setup slack through %s at %s: %.3f ns before, %.3f ns after" \
    $target_label $slow_corner $slack_before [path_slack $target_label]]
