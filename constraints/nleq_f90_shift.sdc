# ==============================================================================
# nleq_f90_shift.sdc
# Scan shift mode constraints of the speed grade nleq_f90
# ==============================================================================

if {![info exists SHIFT_PERIOD]} {
    set SHIFT_PERIOD [expr {[info exists ::env(SHIFT_PERIOD)] ? $::env(SHIFT_PERIOD) : 40.0}]
}
set PERIOD     $SHIFT_PERIOD
set AXI_PERIOD $SHIFT_PERIOD

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock ports carry the tester's scan clock, rising edges aligned at the pins.
create_clock -name clk     -period $PERIOD     [get_ports clk]
create_clock -name axi_clk -period $AXI_PERIOD [get_ports axi_clk]

# Each SRAM's clk1 is clk through its wrapper's port 1 clock gate, left out of
# the tree's balancing but timed as in the functional mode.

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps so that it never falls below.
set clk_setup_margin   [expr {ceil(0.03 * $PERIOD * 1e4) / 1e4}]
set axi_setup_margin   [expr {ceil(0.03 * $AXI_PERIOD * 1e4) / 1e4}]
set hold_margin        0.05
set alignment          0.10

set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin      [get_clocks clk]
set_clock_uncertainty -setup $axi_setup_margin [get_clocks axi_clk]
set_clock_uncertainty -hold  $hold_margin      [get_clocks axi_clk]

# Crossings between clk and axi_clk carry the chip's 100 ps alignment tolerance on top.
set_clock_uncertainty -setup [expr {$axi_setup_margin + $alignment}] -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$clk_setup_margin + $alignment}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  [expr {$hold_margin + $alignment}]      -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  [expr {$hold_margin + $alignment}]      -from [get_clocks axi_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test_mode high, so both resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# No cell meets the SRAMs' own 0.04 ns limit on their address and mask pins, so the
# layout reads their views without it, and every net, those pins included, is held here.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Symbol input link
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set in_inputs   [get_ports -filter "direction == input"  in_*]
set in_outputs  [get_ports -filter "direction == output" in_*]
set_input_delay  {*}$outside -max [expr {0.50 * $PERIOD}] $in_inputs
set_input_delay  {*}$outside -min 0.0                     $in_inputs
set_output_delay {*}$outside -max [expr {0.50 * $PERIOD}] $in_outputs
set_output_delay {*}$outside -min 0.0                     $in_outputs

# ------------------------------------------------------------------------------
# Equalized output link
# ------------------------------------------------------------------------------

set out_inputs  [get_ports -filter "direction == input"  out_*]
set out_outputs [get_ports -filter "direction == output" out_*]
set_input_delay  {*}$outside -max [expr {0.50 * $PERIOD}] $out_inputs
set_input_delay  {*}$outside -min 0.0                     $out_inputs
set_output_delay {*}$outside -max [expr {0.50 * $PERIOD}] $out_outputs
set_output_delay {*}$outside -min 0.0                     $out_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -max [expr {0.50 * $AXI_PERIOD}] $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0                         $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.50 * $AXI_PERIOD}] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0                         $axi_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$outside     -max [expr {0.50 * $PERIOD}]     [get_ports rst_n]
set_input_delay {*}$outside     -min 0.0                         [get_ports rst_n]
set_input_delay {*}$axi_outside -max [expr {0.50 * $AXI_PERIOD}] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0                         [get_ports axi_rst_n]

# rst_n is asynchronous. It enters the synchronizer of nleq_reset_sync and, through the
# test bypass, the register resets, where the tester holds it steady during shift. Its
# wires are bounded to one scan period and have no hold check.
set_max_delay -ignore_clock_latency $PERIOD -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous. It enters the synchronizer of nleq_reset_sync and, through the
# test bypass, the register resets, where the tester holds it steady during shift. Its
# wires are bounded to one scan period and have no hold check.
set_max_delay -ignore_clock_latency $AXI_PERIOD -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Chain 7 holds the axi_clk registers, chains 0 to 6 those of clk.
set clk_test_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside     -max [expr {0.50 * $PERIOD}]     $clk_test_inputs
set_input_delay  {*}$outside     -min 0.0                         $clk_test_inputs
set_output_delay {*}$outside     -max [expr {0.50 * $PERIOD}]     $clk_test_outputs
set_output_delay {*}$outside     -min 0.0                         $clk_test_outputs
set_input_delay  {*}$axi_outside -max [expr {0.50 * $AXI_PERIOD}] [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_outside -min 0.0                         [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max [expr {0.50 * $AXI_PERIOD}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0                         [get_ports {scan_out[7]}]
