# ==============================================================================
# stale_congestion.tcl: first global route after a congested one
# ==============================================================================

# The routing stage's first global route is run on the clock-tree database
# with a congestion marker already in it, as a route with overflow leaves
# it. The route must end without overflow, write no report and add no exit
# buffer, so the marker must not reach the report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access

# Marker of an earlier route, over the first macro
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set box      [$macro getBBox]
set category [odb::dbMarkerCategory_createOrReplace $block "Global route"]
set vertical [odb::dbMarkerCategory_create $category "Vertical congestion"]
set marker   [odb::dbMarker_create $vertical]
$marker addShape [odb::Rect [$box xMin] [$box yMin] [expr {[$box xMin] + 7200}] [expr {[$box yMin] + 7200}]]
$marker setComment "capacity:0 usage:1 overflow:1"
puts "Planted marker: [$marker getComment] over [$macro getName]"

set report $::env(REPORTS_DIR)/stale_congestion.rpt
set failed [catch {global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)} message]
if {$failed} {
  puts "RESULT stale-congestion FAIL: $message"
} elseif {[file exists $report]} {
  puts "RESULT stale-congestion FAIL: $report written"
} else {
  puts "RESULT stale-congestion PASS"
}
