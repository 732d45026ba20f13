# ==============================================================================
# insertion_delay.tcl: clk insertion delay at the slow corner
# ==============================================================================

set report $::env(REPORT)
file delete -force $report

set database $::env(DATABASE)
if {![file isfile $database]} {
  error "$database does not exist"
}

# A limit can be tightened for a test run, never relaxed
set limit 3.5
if {[info exists ::env(LIMIT)]} {
  if {![string is double -strict $::env(LIMIT)] || $::env(LIMIT) > $limit} {
    error "LIMIT must be a number no larger than $limit"
  }
  set limit $::env(LIMIT)
}

# ------------------------------------------------------------------------------
# Slow corner
# ------------------------------------------------------------------------------

read_db $database

source [file join [file dirname [info script]] timing_inputs.tcl]
set cell_liberty [read_corner_libraries slow]

read_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every register and SRAM clock pin of clk, behind the unit gates too
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  error "no register clock pin is reached by clk"
}

# Before clock tree synthesis each gate drives thousands of sinks, while a built
# tree keeps every leaf net to a few dozen. A leaf net above 100 sinks therefore
# means that the database has no tree.
set leaf_sinks {}
foreach pin $sinks {
  dict incr leaf_sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest_leaf [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
set tree_built  [expr {$widest_leaf <= 100}]

# Clocks are propagated before the estimate, which leaves ideal clock nets
# without parasitics
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set parasitics [read_parasitics]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Counted from the pad pin on the clk port, so that the board driver of the SDC
# is not part of the figure
set pad_pins {}
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    lappend pad_pins [$iterm getName]
  }
}
if {[llength $pad_pins] != 1} {
  error "the clk port does not reach exactly one pad pin"
}

# Ideal clocks reach every sink at the edge, so nothing is measured without a
# tree and the figure stays at zero
set latest_time   0.0
set earliest_time 0.0
set latest        "every sink"
if {$tree_built} {
  set origin [get_property [get_pins [lindex $pad_pins 0]] arrival_max_rise]
  set latest_time   -1.0
  set earliest_time 1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no rise arrival at [get_full_name $pin]"
    }
    set time [expr {$arrival - $origin}]
    if {$time > $latest_time} {
      set latest_time $time
      set latest [get_full_name $pin]
    }
    set earliest_time [expr {min($earliest_time, $time)}]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Database        $database"
lappend lines "Corner          slow_1p08V_125C, SDC constraints/func.sdc with its derates"
lappend lines "Parasitics      $parasitics"
lappend lines "Cell Liberty    $cell_liberty"
lappend lines "Sinks           [llength $sinks] register and SRAM clock pins of clk"
lappend lines "Widest leaf     $widest_leaf sinks"
if {$tree_built} {
  lappend lines "Clocks          propagated, rise arrival from [lindex $pad_pins 0]"
  set verdict [expr {$latest_time <= $limit ? "PASS" : "FAIL"}]
} else {
  lappend lines "Clocks          ideal, the database has no clock tree"
  set verdict FAIL
}
lappend lines [format "Earliest        %8.3f ns" $earliest_time]
lappend lines [format "Latest          %8.3f ns at %s" $latest_time $latest]
lappend lines [format "RESULT clock_insertion_ns %.3f %.2f %s" $latest_time $limit $verdict]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
