# ==============================================================================
# scan_hold.tcl
# Metal-only scan test hold change with spare cells
# ==============================================================================

source flow/settings.tcl
source eco/settings.tcl
set start_db   $::env(SCAN_HOLD_START_DB)
set start_spef $::env(SCAN_HOLD_START_SPEF)
set out_dir    $::env(SCAN_HOLD_DIR)
set sdc_file   $::env(SDC_FILE)
set_thread_count $threads

source flow/views.tcl
read_db $start_db
set ::clock_tree_built 1
set ::PERIOD $::env(PERIOD)
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
file mkdir $out_dir

set summary_file $out_dir/summary.rpt
close [open $summary_file w]
set paths_file $out_dir/paths.rpt
close [open $paths_file w]

proc summary {args} {
    tee -file $::summary_file -append $args
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "scan hold: [$inst getName] has no output"
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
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

# Worst setup slack at the slow corner and hold slack at the fast one through a
# pin, or "const" where case analysis leaves the pin no path.
proc pin_slacks {pin} {
    set slacks {}
    foreach {delay corner} [list max $::slow_corner min $::fast_corner] {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -sort_by_slack -scenes $corner]
        if {[llength $paths]} {
            lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
        } else {
            lappend slacks const
        }
    }
    return $slacks
}

foreach {corner role rc} $corners {
    read_spef -corner $corner ${start_spef}_$corner.spef
}
summary puts "Start $start_db at $::PERIOD ns"

# ------------------------------------------------------------------------------
# Wrappers and the logic that the change replaces
# ------------------------------------------------------------------------------

# Release 2.0 gives each scan_seen register the next state
# test_mode & ~a21oi(reset, scan_seen, scan_en) as a nor2 of the inverted test
# mode and the a21oi. Synthesis may take the reset of the a21oi straight from the
# rst_n pin there, since the bypass makes the core reset equal to it whenever
# test_mode is 1. Release 2.1 drops the test mode term, which leaves the inverse
# of the a21oi: a spare inverter takes the nor2's place, and the a21oi takes the
# wrapper's own core reset where it had the pin.

# First driver through buffers and inverters alone, as a port or pin name, and
# the inversions on the way.
proc net_source {net} {
    set parity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port:[$port getName] $parity] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list none $parity] }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(inv|clkinv)_} $master]} {
            set parity [expr {1 - $parity}]
        } elseif {![regexp {__(buf|clkbuf)_} $master]} {
            return [list pin:[pin_name $driver] $parity]
        }
        set net [[lindex [input_pins [$driver getInst]] 0] getNet]
    }
    error "scan hold: no source within 32 cells of [$net getName]"
}

proc wrapper_error {wrapper message} {
    error "scan hold: [string map {\\ {}} $wrapper] $message"
}

set select_flags [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.u_bank)\.selected\$} [$inst getName] -> wrapper]} { dict set select_flags $wrapper $inst }
}

set wrappers {}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
    lassign $inst name inst
    if {![regexp {^(.*\.u_bank)\.scan_seen\$} $name -> wrapper]} continue
    set data_net [[$inst findITerm D] getNet]
    set nor [[net_driver $data_net] getInst]
    if {![regexp {__nor2_} [[$nor getMaster] getName]]} {
        wrapper_error $wrapper "scan_seen is driven by [[$nor getMaster] getName], not a nor2"
    }
    set mode_pin ""
    set hold_pin ""
    foreach iterm [input_pins $nor] {
        set driver [net_driver [$iterm getNet]]
        if {[net_source [$iterm getNet]] eq {port:test_mode 1}} {
            set mode_pin $iterm
        } elseif {$driver ne "" && [regexp {__a21oi_} [[[$driver getInst] getMaster] getName]]} {
            set hold_pin $iterm
        }
    }
    if {$mode_pin eq "" || $hold_pin eq ""} {
        wrapper_error $wrapper "nor2 [$nor getName] is not test_mode & ~a21oi"
    }

    # The a21oi: scan_en on B1, scan_seen and the reset on A1 and A2.
    set a21oi [[net_driver [$hold_pin getNet]] getInst]
    set state_source [list pin:[pin_name [$inst findITerm Q]] 0]
    set reset_pin ""
    foreach iterm [input_pins $a21oi] {
        set source [net_source [$iterm getNet]]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "B1"} {
            if {$source ne {port:scan_en 0}} { wrapper_error $wrapper "a21oi [$a21oi getName] B1 is not scan_en" }
        } elseif {$source ne $state_source} {
            set reset_pin $iterm
        }
    }
    if {$reset_pin eq ""} { wrapper_error $wrapper "a21oi [$a21oi getName] has no reset input" }

    # The core reset of the wrapper is what sets its select flag.
    if {![dict exists $select_flags $wrapper]} { wrapper_error $wrapper "has no select flag" }
    set select_flag [dict get $select_flags $wrapper]
    set core_reset [[$select_flag findITerm SET_B] getNet]
    set reset_move [expr {[net_source [$reset_pin getNet]] ne [net_source $core_reset]}]

    lappend wrappers [dict create name [string map {\\ {}} $wrapper] flop $inst nor $nor a21oi $a21oi \
        mode_pin $mode_pin hold_pin $hold_pin reset_pin $reset_pin reset_move $reset_move \
        data_net $data_net hold_net [$hold_pin getNet] mode_net [$mode_pin getNet] \
        reset_net [$reset_pin getNet] reset_net_name [[$reset_pin getNet] getName] core_reset $core_reset]
}
if {[llength $wrappers] != 8} { error "scan hold: [llength $wrappers] scan_seen registers, expected 8" }

summary puts [format "%-24s %-12s %-20s %-20s %s" wrapper a21oi "reset input" "reset source" "core reset source"]
foreach wrapper $wrappers {
    summary puts [format "%-24s %-12s %-20s %-20s %s" [dict get $wrapper name] [[dict get $wrapper a21oi] getName] \
        [pin_name [dict get $wrapper reset_pin]] [lindex [net_source [dict get $wrapper reset_net]] 0] \
        [lindex [net_source [dict get $wrapper core_reset]] 0]]
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# A group's centre is the mean of its cells' centres, as in the spare check. A
# spare is free while its output is on no net.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\[^_\]+)_" [$inst getName] -> group]} { dict lappend groups $group $inst }
}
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

proc groups_by_distance {x y} {
    set ranked {}
    dict for {group point} $::centres {
        lappend ranked [list $group [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]]
    }
    lsort -real -index 1 $ranked
}

set taken {}
proc free_spare {group kind} {
    set inst [$::block findInst ${::spare_prefix}_${group}_${kind}_0]
    if {$inst eq "NULL" || [[output_pin $inst] getNet] ne "NULL" || $inst in $::taken} { return "" }
    return $inst
}

# Each wrapper takes the spare of its kind from the group nearest the middle of
# the a21oi and the register, or from the next group where that one is spent.
summary puts [format "%-22s %-8s %8s  %-26s %s" wrapper group "um" spare note]
foreach wrapper $wrappers {
    lassign [centre [dict get $wrapper a21oi]] ax ay
    lassign [centre [dict get $wrapper flop]] fx fy
    set ranked [groups_by_distance [expr {($ax + $fx) / 2.0}] [expr {($ay + $fy) / 2.0}]]
    set rank 0
    foreach entry $ranked {
        lassign $entry group distance
        set spare [free_spare $group $scan_hold_spare_kind]
        if {$spare ne ""} break
        incr rank
    }
    if {$spare eq ""} { error "scan hold: no free $scan_hold_spare_kind left" }
    set nearest [lindex $ranked 0 0]
    set note [expr {$rank == 0 ? "nearest group" : "group $nearest nearest, its $scan_hold_spare_kind spent; next with one"}]
    summary puts [format "%-22s %-8s %8.1f  %-26s %s" [dict get $wrapper name] $group $distance [$spare getName] $note]
    dict set wrapper spare $spare
    dict set wrapper tie_group $nearest
    dict set wrapper low_net [$block findNet ${spare_prefix}_${nearest}_low]
    lappend chosen $wrapper
    lappend taken $spare
}
set wrappers $chosen

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

foreach wrapper $wrappers {
    lassign [pin_slacks [pin_name [[dict get $wrapper flop] findITerm D]]] setup hold
    dict set before [dict get $wrapper name] [list $setup $hold]
}
summary puts [format "Before the change: worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
    [worst_slack -max -scene $slow_corner] $slow_corner [worst_slack -min -scene $fast_corner] $fast_corner]

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

set cells_before [cell_snapshot $block]
set wires_before [wire_snapshot $block]
global_route -start_incremental

# Spares, ties and their nets are dont_touch, which blocks any change of their
# connections, so the mark is lifted for the change and put back after it.
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
}

# Buffers and inverters that fed only a moved pin are tied off in turn, and
# their output nets removed.
set tied {}
proc tie_off_orphans {net low_net group} {
    while {![llength [net_loads $net]] && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {![regexp {__(inv|clkinv|buf|clkbuf)_} [[$cell getMaster] getName]]} {
            error "scan hold: [$cell getName] left without a load is not a buffer"
        }
        release $cell
        set input [lindex [input_pins $cell] 0]
        set next [$input getNet]
        release $next
        $driver disconnect
        dict unset ::touched [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
        move_pin $input $low_net
        lappend ::tied [list [$cell getName] [[$cell getMaster] getName] $group]
        set net $next
    }
}

foreach wrapper $wrappers {
    set spare    [dict get $wrapper spare]
    set nor      [dict get $wrapper nor]
    set group    [dict get $wrapper tie_group]
    set low_net  [dict get $wrapper low_net]
    set data_net [dict get $wrapper data_net]
    set hold_net [dict get $wrapper hold_net]
    set mode_net [dict get $wrapper mode_net]
    foreach object [list $spare $nor [dict get $wrapper a21oi] $low_net $data_net $hold_net $mode_net] { release $object }

    set spare_input  [lindex [input_pins $spare] 0]
    set spare_output [output_pin $spare]
    release [$spare_input getNet]

    move_pin [output_pin $nor] NULL
    move_pin $spare_input $hold_net
    $spare_output connect $data_net
    move_pin [dict get $wrapper hold_pin] $low_net
    move_pin [dict get $wrapper mode_pin] $low_net
    lappend tied [list [$nor getName] [[$nor getMaster] getName] $group]
    tie_off_orphans $mode_net $low_net $group

    if {[dict get $wrapper reset_move]} {
        set reset_net [dict get $wrapper reset_net]
        set core_reset [dict get $wrapper core_reset]
        release $reset_net
        release $core_reset
        move_pin [dict get $wrapper reset_pin] $core_reset
        tie_off_orphans $reset_net $low_net $group
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

summary puts "Reset inputs moved to the wrapper's core reset:"
foreach wrapper $wrappers {
    if {[dict get $wrapper reset_move]} {
        summary puts [format "  %-28s from %s to %s" [pin_name [dict get $wrapper reset_pin]] [dict get $wrapper reset_net_name] \
            [[dict get $wrapper core_reset] getName]]
    }
}
summary puts "Cells tied off, left without a load:"
foreach entry $tied {
    summary puts [format "  %-48s %-28s tied to group %s" {*}$entry]
}

set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
summary puts "Nets changed [dict size $touched], wires destroyed on $destroyed"
set channel [open $out_dir/nets_changed.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Fill stays where it stands and no diode is added: any cell change would end
# the metal-only claim, so antennas are only checked.
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt \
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

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
set wiring   [check_wiring]
set channel  [open $out_dir/route_drc.rpt]
set markers  [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
summary puts "Cells changed [llength $changed_cells] of [dict size $cells_before], fill and taps included"
summary puts "Nets routed again $rerouted"
summary puts "Route checks: $markers router markers, $antennas antenna violations, $wiring wiring faults"

if {[llength $changed_cells]} {
    error "scan hold: cells changed, first [lrange $changed_cells 0 4]"
}
if {$markers || $antennas || $wiring} {
    error "scan hold: $markers router markers, $antennas antenna violations and $wiring wiring faults"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db      $out_dir/$design_top.odb
write_def     $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# ------------------------------------------------------------------------------
# Parasitics and timing after the change
# ------------------------------------------------------------------------------

foreach {corner role rc} $corners {
    extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
    write_spef $out_dir/${design_top}_$corner.spef
}
foreach {corner role rc} $corners {
    read_spef -corner $corner $out_dir/${design_top}_$corner.spef
}

# The change's own paths end at the scan_seen registers: setup at the slow
# corner and hold at the fast one, before and after the change.
summary puts [format "%-22s %-26s %9s %9s %9s %9s" wrapper spare "setup was" "setup" "hold was" "hold"]
foreach wrapper $wrappers {
    set name [dict get $wrapper name]
    set spare [dict get $wrapper spare]
    lassign [dict get $before $name] setup_before hold_before
    lassign [pin_slacks [pin_name [[dict get $wrapper flop] findITerm D]]] setup_after hold_after
    summary puts [format "%-22s %-26s %9s %9s %9s %9s" $name [$spare getName] \
        $setup_before $setup_after $hold_before $hold_after]
    report_checks -through [get_pins [$spare getName]/Y] -path_delay max -scenes $slow_corner >> $paths_file
    report_checks -through [get_pins [$spare getName]/Y] -path_delay min -scenes $fast_corner >> $paths_file
}
summary puts [format "After the change: worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
    [worst_slack -max -scene $slow_corner] $slow_corner [worst_slack -min -scene $fast_corner] $fast_corner]
