# ==============================================================================
# pnr_settings.tcl
# laypnr settings of the layout stages
# ==============================================================================

# Repairs buffer nets against switching neighbours unless told not to, a cost
# that no limit of the specification asks for.
set_signoff_parts -noise_cures 0

# Every port keeps the buffer that the flow puts on it, which setup repair would
# otherwise take out where it costs time.
set_opt_config -keep_port_buffers 1
