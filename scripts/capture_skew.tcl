# ==============================================================================
# capture_skew.tcl
# Read capture clock against the macro's output hold
# ==============================================================================

source flow/settings.tcl
set corner      $::env(CORNER)
set output_hold $::env(OUTPUT_HOLD_NS)
set report_file $::env(REPORT_FILE)

# One corner a session, so that early and late arrivals are that corner's
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty [glob $::env(VIEW_DIR)/${master}_TT_*.lib]
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Wrappers
# ------------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Read capture at $corner against a macro output hold of $output_hold ns (ns)"
puts $channel [format "%-26s %9s %9s %9s %9s %9s" wrapper macro_clk capture skew hold margin]

set failed 0
set wrappers 0
foreach macro [get_cells -hierarchical *.u_macro] {
    set wrapper [string range [get_full_name $macro] 0 end-[string length .u_macro]]
    set macro_clock [get_property [get_pins [get_full_name $macro]/clk0] arrival_min_rise]

    set capture_clock ""
    set hold ""
    foreach pin [get_pins -hierarchical $wrapper.dout*/CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$capture_clock eq "" || $arrival > $capture_clock} { set capture_clock $arrival }
        set flop [get_property $pin full_name]
        sta::with_output_to_variable text {
            report_checks -path_delay min -to [get_pins [string range $flop 0 end-4]/D]
        }
        if {![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+library hold time} $text -> flop_hold]} {
            error "capture_skew: no hold check at [string range $flop 0 end-4]/D"
        }
        if {$hold eq "" || $flop_hold > $hold} { set hold $flop_hold }
    }
    if {$capture_clock eq "" || $macro_clock eq ""} { error "capture_skew: no clock arrival in $wrapper" }

    set skew   [expr {$capture_clock - $macro_clock}]
    set margin [expr {$output_hold - $skew - $hold}]
    puts $channel [format "%-26s %9.3f %9.3f %9.3f %9.3f %9.3f" $wrapper $macro_clock $capture_clock $skew $hold $margin]
    if {$margin < 0} { incr failed }
    incr wrappers
}

if {$wrappers != $sram_count} { error "capture_skew: $wrappers wrappers, expected $sram_count" }
puts $channel "capture_skew: $corner, $failed of $wrappers wrappers short of the output hold"
close $channel
if {$failed} { error "capture_skew: $failed wrappers short of the output hold at $corner" }
