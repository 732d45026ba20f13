# ==============================================================================
# bist.sdc: concurrent memory BIST at 115.2 MHz
# ==============================================================================

source constraints/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off
set_case_analysis 0 [get_ports scan_en]

# SCAN_MODE is cleared, so the memory wrappers pass the BIST port through
set_case_analysis 0 [get_pins {u_core.u_tap.test_mode$*/Q}]

source constraints/environment.sdc
source constraints/ports.sdc

# ------------------------------------------------------------------------------
# BIST enable
# ------------------------------------------------------------------------------

# A_BIST_EN has no timing check in the macro Liberty, so its nets would go
# unchecked. They are bounded to one core period from the BIST controller. The
# pins are named with -through, since OpenSTA refuses them as -to endpoints
# but still ends the path there.
set_max_delay 8.6806 -through [get_pins {*u_macro/A_BIST_EN}]
