# ==============================================================================
# sram_report.tcl
# SRAM read, kernel load and clock gate slack
# ==============================================================================

proc worst_path_slack {delay scene args} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc slack_text {slack} {
    if {$slack eq ""} { return "untimed" }
    return [format %.3f $slack]
}

set macro_cells [lmap inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $sram_masters} continue
    set inst
}]
if {[llength $macro_cells] != $sram_count} {
    error "sram_report: [llength $macro_cells] SRAM macros, expected $sram_count"
}

# ------------------------------------------------------------------------------
# Half-cycle read and macro inputs
# ------------------------------------------------------------------------------

report puts ""
report puts "SRAM paths, setup at $slow_corner and hold at $fast_corner (ns)"
report puts [format "%-34s %10s %10s %10s %10s" macro read_setup in_setup in_hold gate_setup]
foreach inst $macro_cells {
    set name [get_full_name $inst]
    set wrapper [string range $name 0 end-[string length .u_macro]]
    set read [worst_path_slack max $slow_corner -from [get_pins $name/dout0*]]
    set inputs [get_pins [lmap pin {csb0 web0 wmask0* addr0* din0*} { set pin $name/$pin }]]
    set setup [worst_path_slack max $slow_corner -to $inputs]
    set hold [worst_path_slack min $fast_corner -to $inputs]
    set gate [worst_path_slack max $slow_corner -to [get_pins $wrapper.u_gate_macro.u_cell/GATE]]
    foreach value [list $read $setup $hold $gate] {
        if {$value eq ""} { error "sram_report: $name has an untimed path group" }
    }
    report puts [format "%-34s %10s %10s %10s %10s" $name [slack_text $read] [slack_text $setup] \
        [slack_text $hold] [slack_text $gate]]
}

# ------------------------------------------------------------------------------
# Kernel load and register gates
# ------------------------------------------------------------------------------

set capture_pins [get_pins -hierarchical g_kernel_bank*.u_bank.dout*/CLK]
set coefficient_pins [get_pins -hierarchical u_lms.g_set*.word*/D]
if {![llength $capture_pins] || ![llength $coefficient_pins]} {
    error "sram_report: no kernel capture or coefficient registers found"
}
set load [worst_path_slack max $slow_corner -from $capture_pins -to $coefficient_pins]
report puts [format "Kernel load, capture registers to coefficient sets: setup %s" [slack_text $load]]

set gate_pins [get_pins -hierarchical *u_gate_*.u_cell/GATE]
set gate_worst ""
foreach pin $gate_pins {
    set slack [worst_path_slack max $slow_corner -to $pin]
    if {$slack eq ""} continue
    if {$gate_worst eq "" || $slack < [lindex $gate_worst 0]} { set gate_worst [list $slack [get_full_name $pin]] }
}
report puts [format "Clock gate enables, %d gates: worst setup %s at %s" [llength $gate_pins] \
    [slack_text [lindex $gate_worst 0]] [lindex $gate_worst 1]]
