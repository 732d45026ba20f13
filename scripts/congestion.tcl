# ==============================================================================
# congestion.tcl: global-route congestion of a placed database
# ==============================================================================

read_db $::env(DATABASE)

# Layer adjustments as the routing stage will use them
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
source flow/route_capacity.tcl

# Pin access points first, as in the routing stage, so that pins under a pad
# or macro obstruction are reached from their open side
pin_access

# Before the clock tree the clock nets still have thousands of sinks each; they
# are left out here and routed on the tree's own resources later
global_route -allow_congestion -skip_large_fanout_nets 500 -verbose \
  -congestion_iterations 30 -congestion_report_file $::env(REPORT)
