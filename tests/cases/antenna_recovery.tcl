# ==============================================================================
# antenna_recovery.tcl: routing stage's antenna repair without routes
# ==============================================================================

# Where the stage's routes keep overflow, the antenna repair's own reroute
# stops on GRT-0232 or leaves the stage without routes (run 48). Here the
# repair is entered on the clock-tree database with no global route at all,
# so the stock command stops at once (GRT-0045), and it runs as the stage
# runs it, through the hook. The stage must go on, with routes and
# parasitics estimated from them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
pin_access
source_step_tcl PRE GLOBAL_ROUTE

proc fail {message} {
  puts "RESULT antenna-recovery FAIL: $message"
  exit 1
}

if {[grt::have_routes]} {
  fail "the clock-tree database has global routes"
}
if {[catch {repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)} message]} {
  fail "repair_antennas: $message"
}
if {![grt::have_routes]} {
  fail "no routes after the antenna repair"
}
if {[catch {estimate_parasitics -global_routing} message]} {
  fail "estimate_parasitics: $message"
}
puts "RESULT antenna-recovery PASS"
