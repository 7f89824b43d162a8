# ==============================================================================
# scan_hold.tcl
# Metal-only scan test hold change with spare ties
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
# of the a21oi: the nor2's test mode input is tied low, so that the nor2 itself
# inverts, and the a21oi takes the wrapper's own core reset where it had the pin.
# A spare inverter in the nor2's place put 65 to 177 um of wire on each side of
# a size 1 gate and broke the slew limit in seven of the eight wrappers.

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
# Spare ties
# ------------------------------------------------------------------------------

# Every input that the change ties off goes to the low net of the spare group
# whose tie cell is nearest to it.
set ties {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\[^_\]+)_tie\$" [$inst getName] -> group]} {
        lappend ties [list $group {*}[centre $inst]]
    }
}
if {![llength $ties]} { error "scan hold: no spare ties in $start_db" }

proc nearest_tie {inst} {
    lassign [centre $inst] x y
    set best {}
    foreach tie $::ties {
        lassign $tie group tie_x tie_y
        set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $group $distance] }
    }
    return $best
}

proc low_net {group} {
    set net [$::block findNet ${::spare_prefix}_${group}_low]
    if {$net eq "NULL"} { error "scan hold: group $group has no low tie net" }
    return $net
}

summary puts [format "%-24s %-10s %-8s %10s" wrapper nor2 group "tie um"]
foreach wrapper $wrappers {
    lassign [nearest_tie [dict get $wrapper nor]] group distance
    summary puts [format "%-24s %-10s %-8s %10.1f" [dict get $wrapper name] [[dict get $wrapper nor] getName] $group $distance]
}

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

# Spare ties and their nets are dont_touch, which blocks any change of their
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
proc tie_off {iterm} {
    set cell [$iterm getInst]
    lassign [nearest_tie $cell] group distance
    set low_net [low_net $group]
    release $low_net
    move_pin $iterm $low_net
    lappend ::tied [list [pin_name $iterm] [[$cell getMaster] getName] $group [format %.1f $distance]]
}

proc tie_off_orphans {net} {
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
        tie_off $input
        set net $next
    }
}

foreach wrapper $wrappers {
    set mode_net [dict get $wrapper mode_net]
    foreach object [list [dict get $wrapper nor] [dict get $wrapper a21oi] $mode_net] { release $object }
    tie_off [dict get $wrapper mode_pin]
    tie_off_orphans $mode_net

    if {[dict get $wrapper reset_move]} {
        set reset_net [dict get $wrapper reset_net]
        set core_reset [dict get $wrapper core_reset]
        release $reset_net
        release $core_reset
        move_pin [dict get $wrapper reset_pin] $core_reset
        tie_off_orphans $reset_net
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
summary puts "Inputs tied low, with the group of the tie and its distance:"
foreach entry $tied {
    summary puts [format "  %-28s %-28s %-6s %7s um" {*}$entry]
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
summary puts [format "%-24s %9s %9s %9s %9s" wrapper "setup was" "setup" "hold was" "hold"]
foreach wrapper $wrappers {
    set name [dict get $wrapper name]
    set data_pin [pin_name [[dict get $wrapper flop] findITerm D]]
    lassign [dict get $before $name] setup_before hold_before
    lassign [pin_slacks $data_pin] setup_after hold_after
    summary puts [format "%-24s %9s %9s %9s %9s" $name $setup_before $setup_after $hold_before $hold_after]
    report_checks -to [get_pins $data_pin] -path_delay max -scenes $slow_corner >> $paths_file
    report_checks -to [get_pins $data_pin] -path_delay min -scenes $fast_corner >> $paths_file
}
summary puts [format "After the change: worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
    [worst_slack -max -scene $slow_corner] $slow_corner [worst_slack -min -scene $fast_corner] $fast_corner]
