# ==============================================================================
# timing_report.tcl
# Timing and design reports of a stage
# ==============================================================================

# Every corner is loaded and has its own parasitics, estimated from the placement
# or the global routes, or read from extraction (spef) by the caller. Setup is
# read at the slow corner, hold at every corner.
if {![info exists report_parasitics]} { set report_parasitics placement }
if {$report_parasitics ne "spef"} { estimate_parasitics -$report_parasitics }
set report_file $build_dir/reports/${report_name}_[format %.4f $PERIOD].rpt
file mkdir [file dirname $report_file]
close [open $report_file w]

proc report {args} {
    tee -file $::report_file -append $args
}

report puts "Period $PERIOD ns"
report puts [format "Setup at %-14s worst %8.3f ns  total %10.3f ns" $slow_corner \
    [worst_slack -max -scene $slow_corner] [total_negative_slack -max -scene $slow_corner]]
foreach {corner role rc} $corners {
    report puts [format "Hold at  %-14s worst %8.3f ns  total %10.3f ns" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
if {$report_setup_corners} {
    set channel [open $build_dir/reports/${report_name}_setup_[format %.4f $PERIOD].rpt w]
    foreach {corner role rc} $corners {
        puts $channel [format "Setup at %-14s worst %8.3f ns  total %10.3f ns" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
    }
    close $channel
}
report report_design_area
report report_cell_usage
report report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -format end -digits 3
report report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format end -digits 3
report report_checks -path_delay max -scenes $slow_corner -group_path_count 2 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report report_checks -path_delay min -scenes $fast_corner -group_path_count 1 -digits 3
report report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/sram_report.tcl

# The test inputs are constant under case analysis, which hides their nets from the
# limit checks, so these run once more with the case taken off.
unset_case_analysis [get_ports {scan_en test_mode}]
report puts "Limits with scan_en and test_mode free"
report report_check_types -max_slew -max_capacitance -max_fanout -violators
read_sdc $sdc_file
