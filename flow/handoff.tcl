# ==============================================================================
# handoff.tcl
# Abstract LEF and one mode and corner's timing model
# ==============================================================================

source flow/settings.tcl
set build_dir  $::env(BUILD_DIR)
set out_dir    $::env(HANDOFF_DIR)
set work_dir   $::env(HANDOFF_WORK)
set corner     $::env(HANDOFF_CORNER)
set mode       $::env(HANDOFF_MODE)
set_thread_count $threads
file mkdir $work_dir

# One corner a session, so that each view carries its own corner's delays.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty [glob $sram_view_dir/${master}_TT_*.lib]
}
read_db $build_dir/$::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------

# The timing model would count the port drivers into every arc, so the views are
# written from the hand-off constraints without their set_driving_cell lines.
set source [open $out_dir/nleq_$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc_copy $work_dir/nleq_${mode}_${corner}_no_drivers.sdc
set copy [open $sdc_copy w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $copy
read_sdc $sdc_copy
read_spef $out_dir/nleq_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name nleq_${mode}_$corner $work_dir/nleq_${mode}_$corner.written.lib

# The reset budgets ignore clock latency, so their checks are written again with
# ideal clocks, one reset port at a time, for scripts/timing_model.py to put into
# the model. Each ideal clock takes the slew of the register clock pin that ends
# the port's worst path, since a setup or recovery time follows the clock slew.
# Paths that end inside the SRAM wrappers' scan test logic, at a gate that the
# mode's case analysis holds, reach no register and are passed over.
set reset_ports {rst_n axi_rst_n}
set reset_clocks {}
foreach port $reset_ports {
    set path ""
    foreach candidate [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack -group_path_count 1000] {
        if {[get_property $candidate endpoint_clock_pin] ne ""} { set path $candidate; break }
    }
    if {$path eq ""} { error "no path from $port to a register" }
    set clock_pin [get_property $path endpoint_clock_pin]
    lappend reset_clocks $port [get_name [get_property $path endpoint_clock]] [get_property $clock_pin slew_max_rise]
    puts [format "reset %s ends at %s, clock slew %.4f ns" $port [get_full_name [get_property $path endpoint]] \
        [get_property $clock_pin slew_max_rise]]
}

unset_propagated_clock [all_clocks]
foreach {port clock slew} $reset_clocks {
    set_clock_transition $slew [get_clocks $clock]
    write_timing_model -library_name nleq_${mode}_$corner $work_dir/nleq_${mode}_${corner}_$port.ideal.lib
}

if {$mode eq "func" && $corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $work_dir/nleq.written.lef
}
