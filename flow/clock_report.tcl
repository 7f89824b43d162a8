# ==============================================================================
# clock_report.tcl
# Clock arrival, skew and slew report of a stage
# ==============================================================================

# Sourced after timing_report.tcl, whose parasitics it keeps.
set clock_file $build_dir/reports/${report_name}_clocks.rpt
close [open $clock_file w]

proc clock_report {args} {
    tee -file $::clock_file -append $args
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

source flow/clock_procs.tcl

set scenes [lmap {corner role rc} $corners { set corner }]
set clock_names [lmap clock [all_clocks] { get_name $clock }]

# ------------------------------------------------------------------------------
# Latency by clock and corner
# ------------------------------------------------------------------------------

# Registers on port paths, whose arrivals the port budgets count from.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
    lappend port_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    lappend port_registers [get_full_name [$pin instance]]
}
set port_registers [lsort -unique $port_registers]

clock_report puts "Rising-edge latency at register clock pins, midway between early and late (ns)"
clock_report puts [format "%-8s %-14s %6s %8s %8s %8s %8s %6s %8s" \
    clock corner sinks mean min max spread ports port_gap]
foreach clock $clock_names {
    set sinks [clock_sinks $clock]
    foreach scene $scenes {
        set times {}
        dict for {name pin} $sinks {
            set time [rise_arrival $pin $clock $scene]
            if {$time ne ""} { dict set times $name $time }
        }
        set values [dict values $times]
        set average [mean $values]
        set gap 0.0
        set ports 0
        foreach name $port_registers {
            if {![dict exists $times $name]} continue
            incr ports
            set gap [expr {max($gap, abs([dict get $times $name] - $average))}]
        }
        set arrival($clock,$scene) $average
        clock_report puts [format "%-8s %-14s %6d %8.3f %8.3f %8.3f %8.3f %6d %8.3f" $clock $scene \
            [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $ports $gap]
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

clock_report puts ""
clock_report puts "SRAM clock pins against the registers that capture their read data (ns)"
clock_report puts [format "%-34s %-14s %8s %8s %8s %8s" macro corner clk0 clk1 capture offset]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $sram_masters} continue
    set name [get_full_name $inst]
    set captures {}
    foreach pin [get_fanout -from [get_pins $name/dout0*] -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {[llength $clock_pin]} { lappend captures $clock_pin }
    }
    foreach scene $scenes {
        set clk0 [rise_arrival [get_pins $name/clk0] clk $scene]
        set clk1 [rise_arrival [get_pins $name/clk1] clk $scene]
        set capture [mean [lmap pin $captures { rise_arrival $pin clk $scene }]]
        clock_report puts [format "%-34s %-14s %8.3f %8.3f %8.3f %8.3f" $name $scene $clk0 $clk1 $capture \
            [expr {$clk0 - $capture}]]
    }
}

# ------------------------------------------------------------------------------
# Slew and skew
# ------------------------------------------------------------------------------

set typical_scene [lindex [lmap {corner role rc} $corners { if {$role ne "typical"} continue; set corner }] 0]
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -scenes $typical_scene -digits 6 $pin}
    foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
clock_report puts ""
clock_report puts [format "Largest clock pin slew at %s: %.3f ns at %s" $typical_scene $worst_slew $worst_pin]
foreach scene $scenes {
    clock_report report_clock_skew -scenes $scene -digits 3
}
