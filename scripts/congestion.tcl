# ==============================================================================
# congestion.tcl: global-route congestion of a placed database
# ==============================================================================

read_db $::env(DATABASE)

# Layer adjustments as the routing stage will use them
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5

global_route -allow_congestion -congestion_report_file $::env(REPORT)
