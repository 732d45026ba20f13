# ==============================================================================
# route_layers.tcl: signal layers for detailed routing
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A guide above Metal5 would give the detailed router a signal on the grid's
# layers, so the stage stops on one
set block [ord::get_db_block]
set top [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set above 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
      incr above
    }
  }
}
if {$above > 0} {
  error "Global-route guides above $::env(MAX_ROUTING_LAYER): $above"
}
puts "Global-route guides above $::env(MAX_ROUTING_LAYER): none"
