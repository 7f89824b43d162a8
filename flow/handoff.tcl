# ==============================================================================
# handoff.tcl
# Abstract LEF and one corner's timing model
# ==============================================================================

source flow/settings.tcl
set build_dir  $::env(BUILD_DIR)
set out_dir    $::env(HANDOFF_DIR)
set corner     $::env(HANDOFF_CORNER)
set_thread_count $threads
file mkdir $out_dir

# One corner a session, so that each view carries its own corner's delays.
foreach {name role rc} $corners {
    if {$name eq $corner} { set corner_rc $rc }
}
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
set source [open $out_dir/nleq_func.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc_copy $out_dir/nleq_${corner}_no_drivers.sdc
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

write_timing_model -library_name nleq_$corner $out_dir/nleq_$corner.lib
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $out_dir/nleq.lef
}
