# ==============================================================================
# handoff_top.tcl
# Boundary slack of the block or of its timing model
# ==============================================================================

# The caller sets side (block or model), mode, handoff_dir, corner, cell_lib, sram_libs,
# work_dir, block_spef (the block's parasitics) and, for the model, top_verilog,
# top_name and prefixes.

# ------------------------------------------------------------------------------
# Comparison constraints
# ------------------------------------------------------------------------------

# The hand-off constraints are rewritten for one copy of the block. Port delays
# refer to the clock at its port, because the model has no internal clock pins.
# The reset budgets stay on both sides. The block keeps its own derates. The top
# keeps the global derates for its own cells and nets, and sets the model's cell
# to 1.0 as the integration notes ask, since the model holds the block's derates.
# The SRAM derates name cells that the top does not have. Driving cells come from
# the corner's own library, since each session reads one corner.
proc comparison_constraints {handoff_sdc prefix side} {
    set source [open $handoff_sdc]
    set text [string map {"\\\n" " "} [read $source]]
    close $source

    set commands {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        set command [lindex [split $line] 0]
        if {$command eq "current_design"} { continue }
        if {$command eq "set_timing_derate" && $side eq "model" && [string match "*get_lib_cells*" $line]} { continue }

        regsub -all {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
        regsub -all {\s+-library\s+\S+} $line {} line
        regsub -all {get_ports \{([^\}]*)\}} $line "get_ports {${prefix}\\1}" line
        regsub -all {get_clocks \{([^\}]*)\}} $line "get_clocks {${prefix}\\1}" line
        regsub -all {\s-name\s+(\S+)} $line " -name ${prefix}\\1" line
        if {$command eq "set_clock_uncertainty" && ![regexp {from} $line]} {
            regsub {\s(\S+)$} $line " ${prefix}\\1" line
        }
        lappend commands $line
    }
    if {$side eq "model"} {
        foreach type {-cell_delay -cell_check} {
            foreach edge {-early -late} {
                lappend commands "set_timing_derate $type $edge 1.0 \[get_lib_cells {*/nleq}\]"
            }
        }
    }
    return $commands
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_liberty $cell_lib
set handoff_sdc $handoff_dir/nleq_$mode.sdc
set sdc_file $work_dir/${side}_${mode}_$corner.sdc
set sdc [open $sdc_file w]
if {$side eq "block"} {
    foreach sram $sram_libs { read_liberty $sram }
    read_verilog $handoff_dir/nleq.v
    link_design nleq
    set prefixes [list ""]
    puts $sdc [join [comparison_constraints $handoff_sdc "" block] "\n"]
} else {
    read_liberty $handoff_dir/nleq_${mode}_$corner.lib
    read_verilog $top_verilog
    link_design $top_name
    foreach prefix $prefixes {
        puts $sdc [join [comparison_constraints $handoff_sdc $prefix model] "\n"]
    }
}
close $sdc
read_sdc $sdc_file
if {$side eq "block"} {
    read_spef $block_spef
}

# ------------------------------------------------------------------------------
# Slack of every port
# ------------------------------------------------------------------------------

# One line a port: side, corner, copy, port, direction, setup and hold slack in ns,
# with "none" where no constrained path passes the port.
proc slack_text {value} {
    if {abs($value) > 1e20} { return none }
    return [format "%.4f" $value]
}

# In the block's netlist the reset pins also reach the SRAM wrappers' scan test
# logic, where each mode's case analysis ends the path at a gate before any
# register. Such a path checks nothing and the models leave it out, so a reset
# port's slack is that of its worst path to a register.
proc reset_slack {port min_max} {
    foreach path [find_timing_paths -from $port -path_delay $min_max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path endpoint_clock_pin] ne ""} { return [get_property $path slack] }
    }
    return 1e30
}

set clock_ports {clk axi_clk}
set port_count 0
foreach prefix $prefixes {
    set copy [expr {$prefix eq "" ? "block" : [string trimright $prefix _]}]
    foreach port [lsort [get_ports -quiet ${prefix}*]] {
        set name [string range [get_name $port] [string length $prefix] end]
        if {$name in $clock_ports} { continue }
        set direction [get_property $port direction]
        if {[string match *rst_n $name]} {
            set setup [reset_slack $port max]
            set hold [reset_slack $port min]
        } else {
            set setup [get_property $port slack_max]
            set hold [get_property $port slack_min]
        }
        puts [format "PORT %-5s %-12s %-5s %-16s %-6s %10s %10s" $side $mode/$corner $copy $name \
            $direction [slack_text $setup] [slack_text $hold]]
        incr port_count
    }
}

foreach clock [lsort [get_clocks *]] {
    puts [format "CLOCK %-5s %-12s %-12s %10.4f" $side $mode/$corner [get_name $clock] [get_property $clock period]]
}
puts "DONE $side $mode $corner $port_count ports"
