# ==============================================================================
# eco_route.tcl: routing of the repaired database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_capacity.tcl]
set block [ord::get_db_block]

# Routing only the changed nets failed on run 26: the detailed router read
# back its own jogs into SRAM, pad and clock pins as non-orthogonal wires
# (DRT-1010) and stopped, and with the old wires held the first iteration
# stood at 207,856 violations halfway. Every signal and clock net is
# therefore routed again from its global route, as in the routing stage,
# which took the first route of run 26 to zero violations in 27 minutes.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "Nets to route: $unrouted"

global_route -allow_congestion -congestion_iterations 30 -verbose
source [file join [file dirname [info script]] route_layers.tcl]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route.drc.rpt -verbose 1 \
  {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]]
detailed_route {*}$route_args

# Antenna repair as in the routing stage
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
