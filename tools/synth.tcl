# ==============================================================================
# synth.tcl
# gatesyn script for the nleq netlist
# ==============================================================================

# gatesyn tools/synth.tcl SETTINGS SDC OUT_DIR SOURCES..
lassign $argv settings sdc out_dir
set sources [lrange $argv 3 end]
source $settings
file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner comes first and sets the units; the macros' typical views come last.
read_liberty -dont_use $dont_use_cells $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
foreach master $sram_masters {
    read_liberty [glob $sram_view_dir/${master}_TT_*.lib]
}
read_lef $tech_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_view_dir/$master.lef
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay, so that
# the sign-off's register-by-register proof and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high

set define_options {}
foreach define $rtl_defines {
    lappend define_options -define $define
}
read_rtl -top $design_top {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis and outputs
# ------------------------------------------------------------------------------

synthesize -effort $synth_effort -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
write_register_record         $out_dir/registers.tsv
write_netlist                 $out_dir/$design_top.v
