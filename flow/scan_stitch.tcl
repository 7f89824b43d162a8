# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__se?df\w+$} [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend scan_flops $port [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Rows of bands, west to east and back, so that each link stays short.
proc snake {flops band} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn} { set line [lreverse $line] }
        lappend order {*}[lmap flop $line { lindex $flop 2 }]
        set turn [expr {!$turn}]
    }
    return $order
}

set band [expr {round(20 * 2.72 * $dbu)}]
set clk_order [snake [dict get $scan_flops clk] $band]
set axi_order [snake [dict get $scan_flops axi_clk] $band]

# The clk chains differ by one flop at most: the first ones take the remainder.
set chains [dict create]
set clk_chains [expr {$scan_chains - 1}]
set size [expr {[llength $clk_order] / $clk_chains}]
set longer [expr {[llength $clk_order] % $clk_chains}]
for {set chain 0; set clk_index 0; set index 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $axi_chain} {
        dict set chains $chain $axi_order
    } else {
        set length [expr {$size + ($clk_index < $longer)}]
        dict set chains $chain [lrange $clk_order $index [expr {$index + $length - 1}]]
        incr index $length
        incr clk_index
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

set scan_out_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]

dict for {chain flops} $chains {
    set link [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $link
        set link [output_net $inst]
    }

    # scan_out is tied low in the RTL; its tie cell goes and the last flop drives it.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    # The chain's end reaches scan_out through an AND with scan_en, so that the
    # port is low in functional mode whatever the last flop holds.
    set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
    lassign [[lindex $flops end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $link
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm X] connect $out
    $bterm connect $out
    puts "Scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
