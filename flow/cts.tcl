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

# The SRAM port 0 clock pins are sinks of the register tree, so they are
# balanced with the registers that capture their read data. axi_clk is
# generated on its own port and gets a tree of its own.
#
# Port 1 of each macro is never selected, and its gate and enable register,
# placed beside the clk1 pin, open only in the core reset. As sinks of the
# tree they stood on the far side of the macros and made the whole tree
# later, so their clock pins and clk1 are taken off their nets while the tree
# is built.
set port1_groups {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} continue
    set wrapper [regsub {\.u_macro$} [$macro getName] ""]
    set gate [$block findInst $wrapper.u_gate_port1.u_cell]
    if {$gate eq "NULL"} { error "cts: no port 1 clock gate in $wrapper" }
    # The register may reach the gate through repair buffers.
    set register NULL
    set net [[$gate findITerm GATE] getNet]
    for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            } else {
                set register $driver
            }
        }
    }
    set prefix $wrapper.port1_edges
    if {$register eq "NULL" || ![string equal -length [string length $prefix] $prefix [$register getName]]} {
        error "cts: no port 1 enable register drives the gate of $wrapper"
    }
    set clk1 [$macro findITerm clk1]
    set loads [list [$gate findITerm CLK] [$register findITerm CLK]]
    lappend port1_groups $wrapper $clk1 [$clk1 getNet] $loads
    $clk1 disconnect
    foreach load $loads { $load disconnect }
}

if {$clock_gate_centering} {
    set centred_gates 0
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {!$count} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr centred_gates
    }
    detailed_placement
    puts "Clock gates moved to the centre of their registers: $centred_gates"
}

if {$clock_gate_group ne ""} {
    # Halves along the longer side until each group is small enough
    proc split_groups {iterms limit} {
        if {[llength $iterms] <= $limit} { return [list $iterms] }
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set keyed {}
        foreach iterm $iterms {
            lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
        }
        set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
        set half [expr {[llength $sorted] / 2}]
        return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                       [split_groups [lrange $sorted $half end] $limit]]
    }

    # Gates on the clocks of clock_gate_group_clocks, found from each port
    # through the buffers before the tree
    set grouped_gates [dict create]
    foreach port $clock_gate_group_clocks {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *dlclkp* $master]} {
                    dict set grouped_gates [$inst getName] 1
                } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_\d+$} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                }
            }
        }
    }

    set gate_copies 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match *dlclkp* [$master getName]]} continue
        if {![dict exists $grouped_gates [$inst getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] <= $clock_gate_group} continue
        set index 0
        foreach group [split_groups $loads $clock_gate_group] {
            if {$index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block $master [$inst getName]_copy$index]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set group_net [odb::dbNet_create $block [$net getName]_copy$index]
                $group_net setSigType CLOCK
                [$gate findITerm GCLK] connect $group_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr gate_copies
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    detailed_placement
    puts "Clock gate copies for groups of at most $clock_gate_group registers: $gate_copies"
}

if {$clock_trunk_cell ne ""} {
    set port [$block findBTerm clk]
    set net [$port getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set box [$port getBBox]
    set pin_x [expr {max(([$box xMin] + [$box xMax]) / 2, [$core xMin]) / double($units)}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / double($units)}]
    set west [insert_buffer -buffer_cell $clock_trunk_cell -net [$net getName] -location [list $pin_x $pin_y] \
        -buffer_name clk_trunk_west -net_name clk_trunk_tree]
    set west [$block findInst [get_full_name $west]]
    set trunk [[$west findITerm X] getNet]
    set centre [insert_buffer -buffer_cell $clock_trunk_cell -net [$trunk getName] \
        -location [list [expr {$sum_x / $count / double($units)}] [expr {$sum_y / $count / double($units)}]] \
        -buffer_name clk_trunk_centre -net_name clk_trunk_tree]
    set centre [$block findInst [get_full_name $centre]]
    create_ndr -name clk_trunk -width [list met3:met4 *$clock_trunk_width] -spacing [list met3:met4 *2]
    assign_ndr -ndr clk_trunk -net [$trunk getName]
    set_dont_touch [get_cells [list [$west getName] [$centre getName]]]
    detailed_placement
    puts "Clock trunk: [$trunk getName] from the pin to ([expr {$sum_x / $count / $units}], [expr {$sum_y / $count / $units}]) over $count loads"
}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -apply_ndr $clock_ndr -buf_list $clock_buffers {*}$clock_tree_options

# An inverter of the tree whose only load is another inverter of the tree
# forms a buffer of two cells. Where the tree builder left such pairs, as
# behind the clock gates, each is merged into one clock buffer in the second
# inverter's place: the same polarity, one cell fewer and about the same
# delay. The buffer has twice the second inverter's drive, since a clkbuf_8
# drives a leaf's registers with about a tenth more slew than a clkinv_8. No
# clock buffer matches a clkinv_16, and a clkbuf_16 gives about half as much
# slew again, so a pair ending in one is merged only where its slew at the
# slow corner, so raised, stays within the tree's aim. Only pairs that stand
# within clock_merge_reach um of each other are merged.
if {$clock_merge_inverter_pairs} {
    estimate_parasitics -placement
    proc tree_output {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return NULL
    }
    proc tree_inverter {inst} {
        regexp {__clkinv_\d+$} [[$inst getMaster] getName]
    }
    set db [ord::get_db]
    set merged 0
    set nets [lmap port $clock_ports { [$block findBTerm $port] getNet }]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set first [$iterm getInst]
            set master [[$first getMaster] getName]
            if {[regexp {__s?dlclkp_\d+$} $master]} {
                set next [[$first findITerm GCLK] getNet]
                if {$next ne "NULL"} { lappend nets $next }
                continue
            }
            if {![regexp {__(clkbuf|clkinv)_\d+$} $master]} continue
            set output [tree_output $first]
            set middle [$output getNet]
            if {$middle eq "NULL"} continue
            set loads [lmap load [$middle getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            set second [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
            set span -1
            if {$second ne "NULL"} {
                lassign [$first getLocation] x0 y0
                lassign [$second getLocation] x1 y1
                set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            # A pair further apart is a repeater on a long wire, which stays.
            set buffer_master NULL
            if {[tree_inverter $first] && $second ne "NULL" && [tree_inverter $second] &&
                $span <= $clock_merge_reach * $units} {
                set drive [regsub {^.*__clkinv_} [[$second getMaster] getName] ""]
                set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_[expr {2 * $drive}]]
                if {$buffer_master eq "NULL"} {
                    set output_pin [get_pins [$second getName]/[[[tree_output $second] getMTerm] getName]]
                    set slew [expr {max([get_property $output_pin slew_max_rise], [get_property $output_pin slew_max_fall])}]
                    if {$slew * $clock_merge_slew_ratio <= $clock_max_slew} {
                        set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_$drive]
                    }
                }
            }
            if {$buffer_master ne "NULL"} {
                set after [[tree_output $second] getNet]
                set name [$second getName]
                lassign [$second getLocation] x y
                set orient [$second getOrient]
                odb::dbInst_destroy $second
                odb::dbInst_destroy $first
                odb::dbNet_destroy $middle
                set buffer [odb::dbInst_create $block $buffer_master $name]
                $buffer setLocation $x $y
                $buffer setOrient $orient
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $after
                incr merged
                lappend nets $net
                dict unset seen [$net getName]
                break
            }
            lappend nets $middle
        }
    }
    puts "Inverter pairs of the clock trees merged into clock buffers: $merged"
}

# A clock gate whose only load is one cell of the tree needs little drive, so
# it takes the smaller gate of clock_gate_light_master.
if {$clock_gate_light_master ne ""} {
    set light_master [[ord::get_db] findMaster $clock_gate_light_master]
    set lightened 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {__sdlclkp_\d+$} $master] || $master eq $clock_gate_light_master} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} continue
        if {![regexp {__(clkbuf|clkinv)_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        $inst swapMaster $light_master
        incr lightened
    }
    puts "Clock gates driving one tree cell, given $clock_gate_light_master: $lightened"
}

# Each port 1 group is fed from the nearest net of the clk tree that clocks
# registers or clock gates without a gate before them, through a buffer beside
# that net's driver and one more every port1_reach um on the way, and clk1
# goes back on its gate.
set leaf_drivers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver NULL
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {__(clkbuf|buf|bufinv|clkinv|inv)_\d+$} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        } elseif {[regexp {__(s?df\w+|s?dlclkp)_\d+$} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers && $driver ne "NULL"} { lappend leaf_drivers $driver }
}
if {![llength $leaf_drivers]} { error "cts: no net of the clk tree clocks registers or gates" }

set units [$block getDbUnitsPerMicron]
set reach [expr {$port1_reach * $units}]
set port1_buffers 0
foreach {wrapper clk1 net loads} $port1_groups {
    $clk1 connect $net
    lassign [[[lindex $loads 0] getInst] getLocation] gate_x gate_y
    set nearest ""
    set distance 0
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $span < $distance} { set nearest $driver; set distance $span }
    }
    set leaf_net ""
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_net [$iterm getNet] }
    }
    foreach load $loads { $load connect $leaf_net }

    lassign [$nearest getLocation] x y
    set pins [lmap load $loads { get_full_name [get_pins -of_objects [get_cells [[$load getInst] getName]] \
        -filter "lib_pin_name==[[$load getMTerm] getName]"] }]
    set step 0
    while {1} {
        set name [regsub -all {[^A-Za-z0-9]+} $wrapper _]_port1_clk_$step
        insert_buffer -buffer_cell $port1_buffer -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name $name -net_name $name
        incr port1_buffers
        incr step
        set left [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$left <= $reach} break
        set x [expr {$x + round(($gate_x - $x) * double($reach) / $left)}]
        set y [expr {$y + round(($gate_y - $y) * double($reach) / $left)}]
    }
}
puts "SRAM port 1 gates fed from the clk tree through $port1_buffers buffers, clk1 put back: [expr {[llength $port1_groups] / 4}]"

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is repaired at every corner at once, the fast one binding.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_recover_area ne ""} {
    # Cells on paths with slack beyond the margin are sized down for area and
    # power before hold is repaired.
    repair_timing -recover_power $cts_recover_area -setup_margin $cts_setup_margin
}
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
