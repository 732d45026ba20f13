# ==============================================================================
# clock_branches.tcl: clk latency of each branch of the tree, slow corner
# ==============================================================================

# A report, not a check: for each gated branch and for the registers without a
# gate (the free branch), the sink count, the arrival at the gate output, the
# balancing chain of sg13g2_buf_4 stages at its top with its delay, and the
# earliest, mean and latest register arrival. Then the latest sinks of the
# chip, each with the tree net that feeds its leaf buffer: the distance and
# the delay from that net's driver to the leaf buffer's input, and the slew
# there. Arrivals count from the pad pin on the clk port, as in
# insertion_delay.tcl.

set report $::env(REPORT)
file delete -force $report

set database $::env(DATABASE)
if {![file isfile $database]} {
  error "$database does not exist"
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] timing_inputs.tcl]
set cell_liberty [read_corner_libraries slow]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set parasitics [read_parasitics]

set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  error "no register clock pin is reached by clk"
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

set pad_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    lappend pad_pins $iterm
  }
}
if {[llength $pad_pins] != 1} {
  error "the clk port does not reach exactly one pad pin"
}
set pad_inst [[lindex $pad_pins 0] getInst]
set origin [get_property [get_pins [[lindex $pad_pins 0] getName]] arrival_max_rise]

proc clean {name} {
  return [string map {\\ ""} $name]
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no rise arrival at $pin_name"
  }
  return [expr {$value - $::origin}]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register and macro clock pins below a net, through buffers and inverters,
# stopping at clock gates
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    if {[is_tree_cell $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend found {*}[sinks_below $below]
      }
    } else {
      lappend found [clean [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# Chains of balancing stages: each chain starts at a stage whose input is not
# driven by another stage of the branch
proc chain_delays {name} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match branch_delay_${name}* [$inst getName]]} {
      lappend stages $inst
    }
  }
  set delays {}
  foreach inst $stages {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[string match branch_delay_${name}* $driver]} {
      continue
    }
    set last $inst
    set length 1
    while {1} {
      set next ""
      foreach iterm [[output_net $last] getITerms] {
        if {[$iterm isInputSignal] && [string match branch_delay_${name}* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      set last $next
      incr length
    }
    set head [clean [$inst getName]]
    set tail [clean [$last getName]]
    lappend delays [list $length [expr {[arrival $tail/X] - [arrival $head/A]}]]
  }
  return [list [llength $stages] $delays]
}

# Chain delays as text, one figure for each top net of the branch
proc chain_text {delays} {
  if {![llength $delays]} {
    return "-"
  }
  return [join [lmap delay $delays {format %.3f [lindex $delay 1]}] /]
}

proc summary {values} {
  if {![llength $values]} {
    error "a branch with no timed sink"
  }
  return [list [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Database        $database"
lappend lines "Corner          slow_1p08V_125C, SDC constraints/func.sdc with its derates"
lappend lines "Parasitics      $parasitics"
lappend lines "Cell Liberty    $cell_liberty"
lappend lines "Arrivals        rise, from [clean [$pad_inst getName]]/[[[lindex $pad_pins 0] getMTerm] getName], in ns"
lappend lines ""
lappend lines [format "%-10s %6s %6s %6s %9s %6s %6s %6s" \
  branch sinks gate stages chain_ns earliest mean latest]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no clock gate in the design"
}

# Only the pins that the timer counts as clk register pins are summed: the
# walk also meets antenna diodes and the SRAMs' BIST clock pins, which the
# func mode does not time
set timed {}
foreach pin $sinks {
  dict set timed [get_full_name $pin] 0
}
proc timed_only {pins} {
  set kept {}
  foreach pin $pins {
    if {[dict exists $::timed $pin]} {
      dict incr ::timed $pin
      lappend kept $pin
    }
  }
  return $kept
}

set counted 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  if {![regexp {u_gate_([a-z]+)} [$gate getName] -> name]} {
    error "clock gate [$gate getName] has no branch name"
  }
  set gate_out [clean [$gate getName]]/GCLK
  set values {}
  foreach pin [timed_only [sinks_below [[$gate findITerm GCLK] getNet]]] {
    lappend values [arrival $pin]
  }
  incr counted [llength $values]
  lassign [summary $values] earliest mean latest
  lassign [chain_delays $name] stages delays
  set chain [chain_text $delays]
  lappend lines [format "%-10s %6d %6.3f %6d %9s %6.3f %6.3f %6.3f" \
    $name [llength $values] [arrival $gate_out] $stages $chain \
    $earliest $mean $latest]
}

set free_pins [timed_only [sinks_below [output_net $pad_inst]]]
set values [lmap pin $free_pins {arrival $pin}]
incr counted [llength $values]
lassign [summary $values] earliest mean latest
lassign [chain_delays free] stages delays
set chain [chain_text $delays]
lappend lines [format "%-10s %6d %6s %6d %9s %6.3f %6.3f %6.3f" \
  free [llength $values] - $stages $chain $earliest $mean $latest]

dict for {pin count} $timed {
  if {$count != 1} {
    error "the walk reached $pin $count times"
  }
}
lappend lines "Sinks           $counted, each in one branch"

# ------------------------------------------------------------------------------
# Latest sinks and the nets that feed their leaves
# ------------------------------------------------------------------------------

set rows {}
foreach pin $sinks {
  lappend rows [list [arrival [get_full_name $pin]] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]

lappend lines ""
lappend lines "Latest leaves: the leaf buffer, its latest sink, and the net that feeds it"
lappend lines [format "%-40s %6s %-40s %7s %7s %6s  %s" leaf sink feeder distance wire_ns slew latest_sink]
set seen {}
foreach row $rows {
  lassign $row time pin
  set net [get_nets -of_objects [get_pins $pin]]
  set leaf_pin [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $leaf_pin] != 1} {
    continue
  }
  set leaf [file dirname [get_full_name $leaf_pin]]
  if {$leaf in $seen} {
    continue
  }
  lappend seen $leaf
  set leaf_inst [$block findInst $leaf]
  if {$leaf_inst eq "NULL" || ![is_tree_cell $leaf_inst]} {
    continue
  }
  set leaf_in [get_pins $leaf/A]
  set feeder_pin [get_pins -of_objects [get_nets -of_objects $leaf_in] -filter "direction==output"]
  set feeder [file dirname [get_full_name $feeder_pin]]
  set feeder_inst [$block findInst $feeder]
  lassign [$leaf_inst getLocation] lx ly
  lassign [$feeder_inst getLocation] fx fy
  set distance [expr {(abs($lx - $fx) + abs($ly - $fy)) / double($dbu)}]
  set wire [expr {[arrival $leaf/A] - [arrival [get_full_name $feeder_pin]]}]
  lappend lines [format "%-40s %6.3f %-40s %5.0f um %7.3f %6.3f  %s" \
    $leaf $time $feeder $distance $wire [get_property $leaf_in slew_max] [file dirname $pin]]
  if {[llength $seen] >= 12} {
    break
  }
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
