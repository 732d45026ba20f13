# ==============================================================================
# antenna_recovery.tcl: routing stage's antenna repair on a congested route
# ==============================================================================

# The clock-tree database is routed with one gcell that has no tracks, so
# that the antenna repair's reroute meets overflow that no route can remove,
# as it did where the stage's routes kept one unit. The antenna repair then runs
# as the stage runs it, through the hook.
# The stage must go on, with routes left and parasitics estimated from them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
pin_access
source_step_tcl PRE GLOBAL_ROUTE

proc fail {message} {
  puts "RESULT antenna-recovery FAIL: $message"
  exit 1
}

# Route with overflow: no track left in the gcell of channel C beside the
# pins of csm3 where the stage's routes kept one unit of overflow in run 48
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_region_adjustment {1843.2 1605.6 1850.4 1612.8} -layer $name -adjustment 1.0
}
::global_route_stock -allow_congestion -congestion_iterations 0
utl::teeStringBegin
check_antennas
set antennas [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antennas -> violations] || $violations == 0} {
  fail "the route with overflow left no antenna violation"
}
puts "Antenna nets on the route with overflow: $violations"

# The stage's antenna repair and parasitics estimate
utl::teeStringBegin
set failed [catch {repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)} message]
set output [utl::teeStringEnd]
if {$failed} {
  fail "repair_antennas: $message"
}
if {![grt::have_routes]} {
  fail "no routes after the antenna repair"
}
if {[catch {estimate_parasitics -global_routing} message]} {
  fail "estimate_parasitics: $message"
}
puts "Overflow after the antenna repair: [expr {[regexp {GRT-0115} $output] ? "reported" : "none"}]"
puts "RESULT antenna-recovery PASS"
