# ==============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one revision and mode
# ==============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

source flow/views.tcl
read_db $build_dir/$::env(HANDOFF_DB)

# The session reads the constraints as the flow's timing reports do, so that the
# port budgets take the same reference register. write_sdc then resolves the
# periods, margins and budgets into numbers.
set PERIOD       $::env(PERIOD)
set SHIFT_PERIOD $::env(SHIFT_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
