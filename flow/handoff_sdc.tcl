# ==============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one revision and mode
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/$::env(HANDOFF_DB)

# The session reads the hand-off parasitics of every corner before the
# constraints, as the sign-off reads its own, so that each port budget takes a
# reference register near the mean arrival on these wires. Without
# HANDOFF_SPEF_STEM it reads none, as release 3.0 did. write_sdc then resolves
# the periods, margins and budgets into numbers.
if {$::env(HANDOFF_SPEF_STEM) ne ""} {
    foreach {corner role rc} $corners {
        read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)_$corner.spef
    }
}
set PERIOD       $::env(PERIOD)
set SHIFT_PERIOD $::env(SHIFT_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Driving cells without a library
# ------------------------------------------------------------------------------

# write_sdc names the library of the first corner in every driving cell, which
# a session that loads another corner's library cannot read. The cell name
# alone is found in whichever corner's library is loaded.
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {[regexp -line {^[^#].*-library} $text line]} { error "handoff_sdc.tcl: a library is still named: $line" }
set copy [open $::env(HANDOFF_SDC) w]
puts -nonewline $copy $text
close $copy
puts "handoff_sdc.tcl: $named driving cells without a library name"

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# Each budget's reference register against the mean arrival of its clock's
# registers, at every corner, as the clock reports take them.
source flow/clock_procs.tcl
set references {}
foreach line [split $text "\n"] {
    if {[regexp {get_clocks \{([^\}]+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
set listing [open $::env(HANDOFF_REFERENCES) w]
puts $listing [format "%-8s %-14s %8s %8s %8s  %s" clock corner mean arrival gap reference]
dict for {clock pins} $references {
    set sinks [clock_sinks $clock]
    foreach {corner role rc} $corners {
        set times {}
        foreach pin [dict values $sinks] {
            set time [rise_arrival $pin $clock $corner]
            if {$time ne ""} { lappend times $time }
        }
        set average [mean $times]
        foreach pin [dict keys $pins] {
            set arrival [rise_arrival [get_pins $pin] $clock $corner]
            puts $listing [format "%-8s %-14s %8.4f %8.4f %+8.4f  %s" $clock $corner $average $arrival \
                [expr {$arrival - $average}] $pin]
        }
    }
}
close $listing
