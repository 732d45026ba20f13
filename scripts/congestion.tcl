# ==============================================================================
# congestion.tcl: global-route congestion of a placed database
# ==============================================================================

read_db $::env(DATABASE)

# Layer adjustments as the routing stage will use them
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Before the clock tree the clock nets still have thousands of sinks each; they
# are left out here and routed on the tree's own resources later
global_route -allow_congestion -skip_large_fanout_nets 500 -verbose \
  -congestion_report_file $::env(REPORT)
