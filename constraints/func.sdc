# ==============================================================================
# func.sdc: functional mode, imaging at 115.2 MHz
# ==============================================================================

source constraints/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off
set_case_analysis 0 [get_ports scan_en]

# The TAP decodes SCAN_MODE into this register, which is 0 while the chip images
set_case_analysis 0 [get_pins {u_core.u_tap.test_mode$*/Q}]

source constraints/environment.sdc
source constraints/ports.sdc
