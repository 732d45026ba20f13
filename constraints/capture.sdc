# ==============================================================================
# capture.sdc: scan capture at the functional clock periods
# ==============================================================================

source constraints/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is low for the capture cycle between two shifts
set_case_analysis 0 [get_ports scan_en]

# SCAN_MODE is held in the TAP, so every clock gate is forced on and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_pins {u_core.u_tap.test_mode$*/Q}]

source constraints/environment.sdc
source constraints/ports.sdc
