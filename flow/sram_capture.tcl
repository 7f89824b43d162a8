# ==============================================================================
# sram_capture.tcl
# SRAM read capture registers beside their pins
# ==============================================================================

# Read data leaves a macro half a cycle before the capture edge, so each bit's
# capture register is moved just off the macro's edge at its dout0 pin, and the
# whole cycle that follows carries the route to the coefficient sets.
set capture_offset [expr {round(4 * [$block getDbUnitsPerMicron])}]
set moved_captures 0
set capture_macros 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} continue
    incr capture_macros
    set before $moved_captures
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout0\[\d+\]$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [dict create \
            west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
            west  { set x [expr {[$box xMin] - $capture_offset}] }
            east  { set x [expr {[$box xMax] + $capture_offset}] }
            south { set y [expr {[$box yMin] - $capture_offset}] }
            north { set y [expr {[$box yMax] + $capture_offset}] }
        }
        # Buffers and inverter pairs that placement put on the way move with the
        # register.
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[regexp {__(buf|clkbuf|bufbuf)_\d+$} [$master getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[regexp {__(inv|clkinv)_\d+$} [$master getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
                    continue
                } else {
                    incr moved_captures
                }
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            }
        }
    }
    if {$moved_captures == $before} {
        error "sram_capture: no read capture register found at [$macro getName]"
    }
}
puts "SRAM read capture registers moved beside dout0: $moved_captures at $capture_macros macros"
