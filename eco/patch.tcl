# ==============================================================================
# patch.tcl
# Functional ECO of the routed nleq base
# ==============================================================================

source flow/settings.tcl
source eco/settings.tcl
set patch_dir     $::env(PATCH_DIR)
set start_db      $::env(PATCH_START_DB)
set start_spef    $::env(PATCH_START_SPEF)
set change_list   $::env(PATCH_LIST)
set sdc_file      $::env(SDC_FILE)
set sram_view_dir $::env(BUILD_DIR)/views
set_thread_count $threads

source flow/views.tcl
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
file mkdir $patch_dir $patch_dir/reports

set summary_file $patch_dir/reports/patch_summary.rpt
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

foreach {corner role rc} $corners {
    read_spef -corner $corner ${start_spef}_$corner.spef
}
summary puts "Functional ECO of $start_db"
timing_line "start, extracted"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

remove_fillers

proc net_pins {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set nets_before [net_pins $block]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------

# Names in the database escape the brackets of generated instances.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Nets of the buffer tree that holds a net, from its root down.
proc buffer_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {__(buf|bufbuf|clkbuf)_\d+$} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set tree {}
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(buf|bufbuf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                lappend open [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}

# The net of a tree with a sink nearest to a point, one new load a net
proc nearest_net {nets x y} {
    set best NULL
    set best_distance inf
    foreach net $nets {
        if {$net in $::loaded_nets} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set d [distance [$iterm getInst] $x $y]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    lappend ::loaded_nets $best
    return $best
}
set loaded_nets {}

# A buffer beside the sink of a net nearest to a point, which drives a new net
# to that point. The register gets its own wire from the buffer, so the
# long way from the tree to the macro edge does not load the tree's net.
proc tap_net {net x y name} {
    set best NULL
    set best_distance inf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set d [distance [$iterm getInst] $x $y]
        if {$d < $best_distance} {
            set best [$iterm getInst]
            set best_distance $d
        }
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::patch_tap_master] ${name}_buffer]
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $::block $name]
    [$buffer findITerm X] connect $out
    return $out
}

# Keys of numbers, compared in order
proc compare_keys {a b} {
    foreach x $a y $b {
        if {$x < $y} { return -1 }
        if {$x > $y} { return 1 }
    }
    return 0
}

# Leaves of the clk tree, by the place of their buffer
set clock_leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
        lappend clock_leaves [list $net [driver_of $net]]
    }
}
summary puts "[llength $clock_leaves] leaves of the clk tree"

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Chains, traced back from each scan flop's SCD through the buffers of its link
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[regexp {__se?df\w+$} [[$driver getMaster] getName]]} { return $driver }
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set previous [dict create]
foreach inst [$block getInsts] {
    if {[regexp {__se?df\w+$} [[$inst getMaster] getName]]} {
        dict set previous $inst [scan_source [[$inst findITerm SCD] getNet]]
    }
}
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} { dict set chain_length $chain 0 }
dict for {inst source} $previous {
    if {[dict exists $chain_of $inst]} continue
    set path [list $inst]
    while {[dict exists $previous $source] && ![dict exists $chain_of $source] && [llength $path] < 100000} {
        lappend path $source
        set source [dict get $previous $source]
    }
    if {[dict exists $chain_of $source]} {
        set chain [dict get $chain_of $source]
    } elseif {[regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
    } else {
        error "patch: the scan chain through [$inst getName] starts at '$source'"
    }
    foreach flop $path {
        dict set chain_of $flop $chain
        dict incr chain_length $chain
    }
}
summary puts "Chains before the patch: [dict values $chain_length]"

# Flops of the clk chains, which exclude the axi_clk chain
set chain_flops {}
dict for {flop chain} $chain_of {
    if {$chain != $axi_chain} { lappend chain_flops $flop }
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

set channel [open $change_list]
set entries [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
close $channel

set new_cells {}
set spliced {}
set registers {}
foreach entry $entries {
    switch -- [lindex $entry 0] {
        register {
            lassign $entry kind name master gate_cell peer peer_pin
            set gate [find_inst $gate_cell]
            lassign [$gate getLocation] x y
            set enable [[$gate findITerm GATE] getNet]

            # Every flop of the layout is its scan twin.
            set twin [regsub {__df} $master {__sdf}]
            set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] [db_name $name]]
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            lappend new_cells $flop

            [$flop findITerm D] connect $enable

            set leaf NULL
            set best inf
            foreach pair $clock_leaves {
                lassign $pair net buffer
                if {[distance $buffer $x $y] < $best} {
                    set best [distance $buffer $x $y]
                    set leaf $net
                }
            }
            [$flop findITerm CLK] connect $leaf

            set reset [nearest_net [buffer_tree [[[find_inst $peer] findITerm $peer_pin] getNet]] $x $y]
            [$flop findITerm SET_B] connect [tap_net $reset $x $y patch_reset_[dict size $registers]]

            # Spliced into the shortest clk chain that has a link within reach, so
            # that the chains stay even and the flop ahead of the link keeps a
            # short wire on its output
            set reach [expr {$splice_reach_um * $dbu}]
            set next NULL
            set best {}
            foreach candidate $chain_flops {
                if {$candidate in $spliced} continue
                set source [dict get $previous $candidate]
                set d [distance $candidate $x $y]
                if {[dict exists $previous $source]} {
                    set d [expr {max($d, [distance $source $x $y])}]
                }
                if {$d > $reach} {
                    set key [list 1 0 $d]
                } else {
                    set key [list 0 [dict get $chain_length [dict get $chain_of $candidate]] $d]
                }
                if {![llength $best] || [compare_keys $key $best] < 0} {
                    set best $key
                    set next $candidate
                }
            }
            dict incr chain_length [dict get $chain_of $next]
            set link [[$next findITerm SCD] getNet]
            [$flop findITerm SCD] connect $link
            set scan_enable [nearest_net [buffer_tree [[$next findITerm SCE] getNet]] $x $y]
            [$flop findITerm SCE] connect [tap_net $scan_enable $x $y patch_scan_enable_[dict size $registers]]
            set q [odb::dbNet_create $block [db_name [regsub {\$_\w+$} $name {}]]]
            [$flop findITerm Q] connect $q
            [$next findITerm SCD] disconnect
            [$next findITerm SCD] connect $q
            lappend spliced $next
            dict set registers $name [list $flop $q $enable $gate]
            summary puts [format "%-44s %s, clock %s, set %s, scan ahead of %s in chain %d" $name $twin \
                [$leaf getName] [$reset getName] [$next getName] [dict get $chain_of $next]]
        }
        gate {
            lassign $entry kind name master output register
            lassign [dict get $registers $register] flop q enable gate
            lassign [$gate getLocation] x y
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend new_cells $cell
            foreach {pin role} [lrange $entry 5 end] {
                [$cell findITerm $pin] connect [expr {$role eq "q" ? $q : $enable}]
            }
            set out [odb::dbNet_create $block [db_name "[regsub {\.[^.]*$} $register {}].macro_enable"]]
            [$cell findITerm $output] connect $out
            [$gate findITerm GATE] disconnect
            [$gate findITerm GATE] connect $out
            summary puts [format "%-44s %s, enable of %s" $name $master [$gate getName]]
        }
        default {
            error "patch: unknown entry '$entry'"
        }
    }
}
if {![llength $new_cells]} { error "patch: the change list holds no cell" }
summary puts "Chains after the patch: [dict values $chain_length]"
global_connect

# ------------------------------------------------------------------------------
# Placement and hold
# ------------------------------------------------------------------------------

# Every cell of the start is locked, so that only new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
detailed_placement -max_displacement $eco_max_move_um
estimate_parasitics -placement
timing_line "patched, placed"

# Slew, load and hold are repaired on the changed nets alone: every other net is
# held, so that no path of the start gets a buffer.
set changed_pins [net_pins $block]

# Ends of the start that the patch leaves short of their start hold at sign-off
set padded_nets {}
foreach pin $patch_hold_pins {
    lassign [split $pin /] name term
    lappend padded_nets [[[find_inst $name] findITerm $term] getNet]
    summary puts "hold padded at $pin"
}
set padded_nets [lmap net $padded_nets { $net getName }]
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {$name in $padded_nets} continue
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $changed_pins $name]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_design -slew_margin $patch_slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $eco_max_move_um
estimate_parasitics -placement
timing_line "design rules repaired"
repair_timing -hold -hold_margin $patch_hold_margin
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement -max_displacement $eco_max_move_um
timing_line "hold repaired"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lrange [dict get $cells_before $name] 0 3] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        summary puts "moved or changed: $name"
    }
}
if {$moved} { error "patch: $moved cells of the start moved or changed" }
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        summary puts [format "added %-44s %-28s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
            {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}]]
    }
}

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

set nets_after [net_pins $block]
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}
set destroyed 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
summary puts "Cells added $added; wires destroyed on $destroyed of [llength $touched] touched nets"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $patch_dir/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas]
    if {$antennas == 0} break
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -output_drc $patch_dir/route_drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}

# ------------------------------------------------------------------------------
# Fill and outputs
# ------------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $patch_dir/antenna.rpt]
set wiring   [check_wiring]
set channel  [open $patch_dir/route_drc.rpt]
set markers  [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
summary puts "Route checks: $antennas antenna violations, $wiring wiring faults, $markers router markers"

write_db      $patch_dir/$design_top.odb
write_def     $patch_dir/$design_top.def
write_verilog $patch_dir/$design_top.v

foreach {corner role rc} $corners {
    extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
    write_spef $patch_dir/${design_top}_$corner.spef
}
foreach {corner role rc} $corners {
    read_spef -corner $corner $patch_dir/${design_top}_$corner.spef
}
timing_line "patched, extracted"
