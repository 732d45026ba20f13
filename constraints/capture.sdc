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

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# With test_mode at 1 the host data pads show the chain ends. The tester reads
# them only while the chains shift, where shift.sdc times them against the
# tester clock, and never strobes them in the capture cycle. The crossing bound
# of one core period would count the host output budget against them, so they
# are bounded by one host period instead.
set_max_delay 40.0 -ignore_clock_latency -through [get_pins {u_scan_out_*/A1}]
