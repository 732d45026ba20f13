# ==============================================================================
# eco_route.tcl: routing of the nets changed by the hold repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_capacity.tcl]
set block [ord::get_db_block]

# The detailed router reads back some of its own Metal2 jogs into the SRAM
# pins as non-orthogonal wires (DRT-1010) and stops, so the nets of every
# macro pin are routed again together with the changed ones
set unrouted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "Nets to route: $unrouted"

# Guides for every net; the detailed router keeps the wires that exist and
# routes the nets that have none
global_route -allow_congestion
source [file join [file dirname [info script]] route_layers.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route.drc.rpt -verbose 1 \
  {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
