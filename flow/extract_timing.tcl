# ==============================================================================
# extract_timing.tcl
# Timing and clock reports of a final database on the hand-off parasitics
# ==============================================================================

# The caller sets BUILD_DIR, FLOW_DESIGN, SDC_FILE, PERIOD (and SHIFT_PERIOD for
# the shift constraints), STAGE, STAGE_DB and SPEF_STEM, the path of the
# hand-off parasitics without its _CORNER.spef ending. The parasitics are read
# before the constraints, as the sign-off reads them, so that the port budgets
# take their reference registers on these wires. The reports are those of
# timing.tcl, and a list of the clock nets is written beside them.

source flow/settings.tcl
set build_dir   $::env(BUILD_DIR)
set sdc_file    $::env(SDC_FILE)
set PERIOD      $::env(PERIOD)
set report_name $::env(STAGE)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/$::env(STAGE_DB)
foreach {corner role rc} $corners {
    read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file
set report_parasitics spef
source flow/timing_report.tcl
source flow/clock_report.tcl

# The clock report's means to 0.01 ps, for the comparison with the sign-off
set listing [open $build_dir/reports/${report_name}_means.txt w]
puts $listing "# Mean rising-edge arrival at the register clock pins of the clock report (ns)"
foreach clock $clock_names {
    foreach scene $scenes {
        puts $listing [format "%-8s %-14s %.5f" $clock $scene $arrival($clock,$scene)]
    }
}
close $listing

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

# The nets of both trees, traced from each clock port through the clock
# buffers, inverters and gates that it reaches: trunks, gated branches and
# leaves. Registers and macros end the trace.
set block [ord::get_db_block]
set clock_nets {}
set queue {}
foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getName] in $clock_nets} continue
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master ni $clock_buffers && !([string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
set clock_nets [lsort $clock_nets]
set listing [open $build_dir/reports/${report_name}_clock_nets.txt w]
puts $listing "# Clock nets of $::env(STAGE_DB): ports, trunks and leaves ([llength $clock_nets])"
puts $listing [join $clock_nets "\n"]
close $listing
puts "extract_timing.tcl: [llength $clock_nets] clock nets"
