# ==============================================================================
# clock_procs.tcl
# Clock arrival procedures of the clock reports and the hand-off constraints
# ==============================================================================

# Rising-edge arrival at a clock pin, midway between early and late, as the
# sign-off's port budgets take it.
proc rise_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# Register clock pins of a clock by instance name, without SRAMs, clock gates
# and the SRAM port 1 enable registers, which are clocked off the balanced tree.
proc clock_sinks {clock} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $::sram_masters || [string match *dlclkp* $master]} continue
        if {[regexp {\.u_bank\.port1_edges} [get_full_name [$pin instance]]]} continue
        dict set sinks [get_full_name [$pin instance]] $pin
    }
    return $sinks
}
