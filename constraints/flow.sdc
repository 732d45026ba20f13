# ==============================================================================
# flow.sdc: placement, clock tree and routing in every mode at once
# ==============================================================================

# scan_en and test_mode are left free, so the scan paths are timed at the
# functional periods and get hold repair beside the functional paths. The
# sign-off modes fix both by case analysis.
source constraints/clocks.sdc
source constraints/environment.sdc
source constraints/ports.sdc

# ------------------------------------------------------------------------------
# Test paths
# ------------------------------------------------------------------------------

# test_mode is written only through the TAP and is static in every mode, where
# the sign-off constraints fix it by case analysis. Its fan-out to the clock
# gates, reset bypasses, memory wrappers and scan-out selects would otherwise
# read as crossings from tck.
set_false_path -from [get_cells {u_core.u_tap.test_mode$*}]

# A_BIST_EN has no timing check in the macro Liberty, so it is bounded to one
# core period as in bist.sdc
set_max_delay 8.6806 -through [get_pins {*u_macro/A_BIST_EN}]

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The clock pins are held to 150 ps at the typical corner. The tree's repair
# works at the slow corner, where the same edges are about 1.5 times slower.
set_max_transition 0.22 -clock_path [all_clocks]
