# ==============================================================================
# post_cts.tcl: branch balancing and timing repair against the built tree
# ==============================================================================

# Branch latencies are measured with the sign-off helpers that the
# constraints use, on propagated clocks
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
global_connect

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again before any repair. They are
# read once, since a port's delay against a reference pin cannot be replaced.
source $::env(MAGDALENA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
