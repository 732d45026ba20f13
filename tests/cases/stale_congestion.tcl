# ==============================================================================
# stale_congestion.tcl: first global route after a congested one
# ==============================================================================

# The routing stage's first global route is run on the clock-tree database
# after a route with overflow, which leaves its congestion markers in the
# database. The stage's route must end without overflow, write no report and
# add no exit buffer, so those markers must not reach its report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
pin_access

# Route with overflow: every signal layer keeps a tenth of its tracks
set tech [[ord::get_db] getTech]
set adjustments {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend adjustments $name [$layer getLayerAdjustment]
  set_global_routing_layer_adjustment $name 0.9
}
global_route -allow_congestion -congestion_iterations 0
set block [ord::get_db_block]
set markers [lmap category [$block getMarkerCategories] {$category getName}]
puts "Markers after the route with overflow: $markers"
if {"Global route" ni $markers} {
  puts "RESULT stale-congestion FAIL: the route with overflow left no marker"
  return
}
foreach {name adjustment} $adjustments {
  set_global_routing_layer_adjustment $name $adjustment
}

# The stage's first route, through the hook
source_step_tcl PRE GLOBAL_ROUTE
set report $::env(REPORTS_DIR)/stale_congestion.rpt
set failed [catch {global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)} message]
if {$failed} {
  puts "RESULT stale-congestion FAIL: $message"
} elseif {[file exists $report]} {
  puts "RESULT stale-congestion FAIL: $report written"
} else {
  puts "RESULT stale-congestion PASS"
}
