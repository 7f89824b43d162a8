# ==============================================================================
# scan_swap.tcl
# Mux-D scan flops in place of plain ones
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------------------------

# Flops whose D pin a net reaches, through buffers.
proc flops_on {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# Every stage of each synchronizer stays a plain flop and out of the chains.
set sync_stages 3
set synchronizers {}
foreach port $reset_ports {
    set stage [flops_on [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < $sync_stages && [llength $stage] == 1} {incr depth} {
        lappend synchronizers {*}$stage
        set q [[[lindex $stage 0] findITerm Q] getNet]
        set stage [expr {$q eq "NULL" ? {} : [flops_on $q]}]
    }
}
if {[llength $synchronizers] != $sync_stages * [llength $reset_ports]} {
    error "scan_swap: found [llength $synchronizers] synchronizer flops for [llength $reset_ports] resets"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Scan test and port 1 registers of the SRAM wrappers
# ------------------------------------------------------------------------------

# Each SRAM wrapper has a register that holds its macro deselected through a
# scan test, which must keep its 1 through shift and capture, and a register
# that enables port 1's clock in the core reset, which the layout clocks from
# the far side of the macro, off the balanced tree. Both stay plain flops and
# out of the chains.
set wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lappend wrappers [regsub {\.u_macro$} [$inst getName] ""]
}
set test_holds {}
foreach inst [$block getInsts] {
    if {![regexp {__df\w+$} [[$inst getMaster] getName]]} continue
    foreach wrapper $wrappers {
        foreach register $wrapper_plain_registers {
            set prefix "$wrapper.$register"
            if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend test_holds $inst }
        }
    }
}
if {[llength $test_holds] != [llength $wrappers] * [llength $wrapper_plain_registers]} {
    error "scan_swap: found [llength $test_holds] of the registers $wrapper_plain_registers in [llength $wrappers] SRAM wrappers"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> prefix base]} continue
    if {$inst in $synchronizers || $inst in $test_holds} {
        lappend plain [$inst getName]
        continue
    }
    set twin [[ord::get_db] findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
        lappend plain [$inst getName]
        continue
    }

    # The twin has two more pins, so the instance is made anew under its own name.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $plain] left plain: [lsort $plain]"
