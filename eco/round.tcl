# ==============================================================================
# round.tcl
# One timing ECO round on a routed nleq database
# ==============================================================================

source flow/settings.tcl
source eco/settings.tcl
set eco_dir       $::env(ECO_DIR)
set round         $::env(ECO_ROUND)
set start_db      $::env(ECO_START_DB)
set start_spef    $::env(ECO_START_SPEF)
set round_dir     $eco_dir/$round
set sdc_file      $::env(SDC_FILE)
set sram_view_dir $eco_dir/views
set_thread_count $threads

source flow/views.tcl
read_db $start_db
set ::clock_tree_built 1
set ::PERIOD $eco_period
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
file mkdir $round_dir $eco_dir/reports

set summary_file $eco_dir/reports/${round}_summary.rpt
close [open $summary_file w]

proc summary {args} {
    tee -file $::summary_file -append $args
}

proc timing_line {label} {
    set line [format "%-22s setup %8.3f ns  tns %9.3f ns" $label \
        [worst_slack -max -scene $::slow_corner] [total_negative_slack -max -scene $::slow_corner]]
    foreach {corner role rc} $::corners {
        append line [format "  hold %s %7.3f ns" $role [worst_slack -min -scene $corner]]
    }
    summary puts $line
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

foreach {corner role rc} $corners {
    read_spef -corner $corner ${start_spef}_$corner.spef
}
summary puts "Round $round from $start_db at $eco_period ns"
timing_line "start, extracted"

set block [ord::get_db_block]

# Master, place and connections of every cell before the repair.
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# Cells that abut a neighbour on their right cannot grow where they stand, so
# they are held as they are through the repair. Returns the cells held.
proc hold_crowded_cells {block} {
    set row_ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        dict set row_ends $y [expr {max([$box xMax], [dict exists $row_ends $y] ? [dict get $row_ends $y] : 0)}]
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set held {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set next_x [expr {[dict exists $row_ends $y] ? [dict get $row_ends $y] : 0}]
        for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
            lassign [lindex $cells $index] x_min x_max inst
            if {$x_max >= $next_x && [$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
            set next_x $x_min
        }
    }
    return $held
}

# The repair legalizes as it goes and may shift neighbours. Every cell goes
# back to where it stood, cells that kept their master are locked, and only new
# and resized cells are legalized around them. Returns the resized cells that
# were moved further than the reach.
proc legalize_changes {block cells_before reach} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master x y orient status
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setLocation $x $y
            $inst setOrient $orient
        }
        if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::eco_max_move_um
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set far {}
    set units [[$block getTech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] ne $master && hypot($now_x - $x, $now_y - $y) > $reach * $units} {
            lappend far $inst
        }
    }
    return $far
}

remove_fillers
lassign [snapshot $block] cells_before nets_before
set held [hold_crowded_cells $block]
summary puts "[llength $held] cells abut their right neighbour and are held"
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
global_route -start_incremental

# Options of the router's own for hold repair come from the tool include.
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]

# A resize that finds no room where the cell stands is taken back and the cell
# is kept from later passes, which then work on other cells of the path. This
# keeps every cell of the start in its place.
set kept {}
for {set pass 1} {$pass <= $eco_repair_passes} {incr pass} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence [join $eco_setup_moves ,] \
        -skip_buffer_removal -skip_last_gasp -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
    timing_line "pass $pass, repaired"
    set far [legalize_changes $block $cells_before $eco_resize_reach]
    timing_line "pass $pass, legalized"
    if {![llength $far]} break
    foreach inst $far {
        replace_cell [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0]
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    summary puts "Pass $pass: [llength $far] resizes taken back for want of room"
    legalize_changes $block $cells_before $eco_resize_reach
    timing_line "pass $pass, taken back"
}
foreach inst [concat $held $kept] {
    $inst setDoNotTouch 0
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

lassign [snapshot $block] cells_after nets_after
set added 0
set resized 0
set moved 0
set touched [dict create]
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } else {
        set before [dict get $cells_before $name]
        if {[lindex $cell 0] ne [lindex $before 0]} {
            incr resized
        } elseif {$cell ne $before} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
summary puts "Cells added $added, resized $resized, moved $moved; wires destroyed on $destroyed of [dict size $touched] touched nets"

# Earlier rounds have spent part of the instance budget, as their change count
# against the base says.
set spent 0
if {[info exists ::env(ECO_SPENT_REPORT)] && $::env(ECO_SPENT_REPORT) ne ""} {
    set channel [open $::env(ECO_SPENT_REPORT)]
    regexp -line {^Changed\s+(\d+)} [read $channel] -> spent
    close $channel
}
set changed [expr {$added + $resized + $moved}]
summary puts "Instances changed: $changed in this round, $spent before it, limit $eco_max_instances"
if {$spent + $changed > $eco_max_instances} {
    error "round $round changes $changed instances, over the $eco_max_instances - $spent left"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $round_dir/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# Long nets that were routed again can break the antenna rules anew.
for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas]
    if {$antennas == 0} break
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -output_drc $round_dir/route_drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $round_dir/antenna.rpt]
set wiring   [check_wiring]
set channel  [open $round_dir/route_drc.rpt]
set markers  [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
summary puts "Route checks: $antennas antenna violations, $wiring wiring faults, $markers router markers"

write_db      $round_dir/$design_top.odb
write_def     $round_dir/$design_top.def
write_verilog $round_dir/$design_top.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach {corner role rc} $corners {
    extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
    write_spef $round_dir/${design_top}_$corner.spef
}
foreach {corner role rc} $corners {
    read_spef -corner $corner $round_dir/${design_top}_$corner.spef
}
timing_line "round end, extracted"
