# ==============================================================================
# eco_route.tcl: routing of the nets that the ECO changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_capacity.tcl]
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "Nets to route: $unrouted"

# The incremental router rebuilds its routes from the wires with some pins
# unreached, and the repair's netlist edits then stop it (GRT-0703). Every
# net is therefore routed globally again, which writes guides only, and the
# detailed router keeps the wires of the nets that did not change.
global_route -allow_congestion -congestion_iterations 30 -verbose
source [file join [file dirname [info script]] route_layers.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route.drc.rpt -verbose 1 \
  {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]]
# Each round of antenna repair costs a detailed route of the whole chip (5 to
# 6 minutes), and run 32's ECO routes took three rounds to settle 5, 2 and 1
# nets. The diodes are therefore sized with a 20% margin on the ratio.
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
