# ==============================================================================
# sram_port1.tcl
# SRAM port 1 clock gates beside their pins
# ==============================================================================

# Port 1 of each macro has its own clock gate and enable register, which clock
# nothing but the macro's clk1 pin. Both are moved beside that pin, just off
# the macro's edge, with the tie cells of their constant inputs, so that the
# gated net stays short; legalization follows.
set port1_offset [expr {round(4 * [$block getDbUnitsPerMicron])}]
set moved_port1 0
set moved_sinks 0
set macros 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} continue
    incr macros
    set wrapper [regsub {\.u_macro$} [$macro getName] ""]
    set pin [[$macro findITerm clk1] getBBox]
    set box [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Side of the macro that the pin lies on
    set gaps [dict create \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $side {
        west  { set x [expr {[$box xMin] - $port1_offset}] }
        east  { set x [expr {[$box xMax] + $port1_offset}] }
        south { set y [expr {[$box yMin] - $port1_offset}] }
        north { set y [expr {[$box yMax] + $port1_offset}] }
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string equal -length [string length $wrapper.] $wrapper. $name]} continue
        set local [string range $name [string length $wrapper.] end]
        if {![string match u_gate_port1.* $local] && ![string match port1_edges* $local]} continue
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        incr moved_port1
        if {[regexp {__(s?dlclkp|s?df\w+)_\d+$} [[$inst getMaster] getName]]} { incr moved_sinks }
    }
}
if {$moved_sinks != 2 * $macros} {
    error "sram_port1: moved $moved_sinks gates and registers, expected one of each for each of $macros macros"
}
puts "SRAM port 1 gates and enable registers moved beside clk1: $moved_sinks, with $moved_port1 cells in all"
