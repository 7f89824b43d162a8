# ==============================================================================
# scan_shift.tcl
# Verilog netlist of a layout database
# ==============================================================================

read_db       $::env(DB_FILE)
write_verilog $::env(VERILOG_FILE)
