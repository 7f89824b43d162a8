# ==============================================================================
# clock_tree_count.tcl
# Trunk and leaf buffers of each clock tree
# ==============================================================================

# A tree buffer or inverter is a leaf if it drives a clock pin of a register,
# clock gate or macro, and trunk if it drives tree cells only. Clock gates are
# passed through and counted apart.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set report_file $::env(REPORT_FILE)

proc is_tree_cell {master} {
    regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv|clkdlybuf\w*|dlygate\w*)_\d+$} $master
}
proc is_gate {master} {
    regexp {__s?dlclkp_\d+$} $master
}

set out [open $report_file w]
set list [expr {[info exists ::env(LIST_FILE)] ? [open $::env(LIST_FILE) w] : ""}]
puts $out [format "%-8s %6s %6s %6s %6s" clock trunk leaf gates sinks]
foreach port {clk axi_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    set trunk 0
    set leaf 0
    set gates 0
    set sinks 0
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_tree_cell $master]} {
                set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                set next [$output getNet]
                if {$next eq "NULL"} continue
                set drives_sink 0
                foreach load [$next getITerms] {
                    if {![$load isInputSignal]} continue
                    if {![is_tree_cell [[[$load getInst] getMaster] getName]]} { set drives_sink 1 }
                }
                if {$drives_sink} { incr leaf } else { incr trunk }
                if {$list ne ""} { puts $list "[$inst getName] $port [expr {$drives_sink ? {leaf} : {trunk}}]" }
                lappend nets $next
            } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            } else {
                incr sinks
            }
        }
    }
    puts $out [format "%-8s %6d %6d %6d %6d" $port $trunk $leaf $gates $sinks]
}
close $out
if {$list ne ""} { close $list }
