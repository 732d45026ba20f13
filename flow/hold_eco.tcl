# ==============================================================================
# hold_eco.tcl: hold repair on the routed chip in one sign-off mode
# ==============================================================================

# The flow repairs against flow.sdc, in which shift does not exist and the
# three clocks are asynchronous. Each sign-off mode is therefore loaded in a
# session of its own and its hold misses are repaired at both corners on
# extracted parasitics. The wires of every changed net are removed, and
# eco_route.tcl routes them all once the last mode is repaired.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(MODE)
read_db $::env(ECO_INPUT)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] lift_cells.tcl]

set block [ord::get_db_block]
set spef  [file rootname $::env(ECO_OUTPUT)].spef

# Nets changed by an earlier mode have no wires yet and are estimated from
# their placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts [format "before   %-7s setup %8.3f ns  hold %8.3f ns  hold TNS %9.3f ns" $mode \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Masters, places and pin counts before the repair, to find the nets that
# must be routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [$net getITermCount]
}

remove_fillers

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 \
  -max_buffer_percent 20 -verbose

# The resizer stops on inputs that need more than about 1.5 ns, such as the
# scan inputs against the tester's zero minimum delay at the pin edge, where
# it inserts and removes buffers in turn (RSZ-0064). Each such endpoint gets
# delay cells in series at its pin until it meets the margin.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set chained 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  for {set stage 0} {$stage < 12 && $slack < $::env(HOLD_SLACK_MARGIN)} {incr stage} {
    if {[catch {set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]}]} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name hold_${mode}_$chained -net_name hold_${mode}_${chained}_net
    incr chained
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
  }
}
puts "Delay cells in series at endpoints: $chained"

# Setup is repaired in the same mode, since a hold buffer can sit on a path
# that another mode times at its full period
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -verbose
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins $name] || [dict get $pins $name] != [$net getITermCount])} {
    lappend changed $net
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets changed in $mode: [llength $changed]"

puts [format "after    %-7s setup %8.3f ns  hold %8.3f ns  hold TNS %9.3f ns (placement estimate on changed nets)" $mode \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

write_db $::env(ECO_OUTPUT)
