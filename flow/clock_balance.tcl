# ==============================================================================
# clock_balance.tcl: clk branches brought to one latency
# ==============================================================================

# The tree builder balances each gated branch on its own, and the registers
# that hang on clk without a gate on a tree of their own, so branches arrive
# up to 2.4 ns apart. Each gate first gets its branch's top buffer beside it,
# since the gate cell is too weak to drive the wire to the branch's centre.
# Then every branch whose mean register latency lies short of the latest one
# gets a chain of buffers at its top, sized from the measured delay of one
# stage, as far as the insertion limit allows.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Register and macro clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend found {*}[clock_sinks $below]
      }
    } else {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

proc reaches_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
    if {[is_tree_cell $inst] && [output_net $inst] ne "NULL" && [reaches_gate [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

# Inputs where the ungated registers' subtrees leave the trunk to the gates
proc free_entries {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    if {[is_tree_cell $inst] && [output_net $inst] ne "NULL" && [reaches_gate [output_net $inst]]} {
      lappend found {*}[free_entries [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc entry_sinks {entries} {
  set found {}
  foreach iterm $entries {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      if {[output_net $inst] ne "NULL"} {
        lappend found {*}[clock_sinks [output_net $inst]]
      }
    } else {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

# ------------------------------------------------------------------------------
# Top buffers beside the gates
# ------------------------------------------------------------------------------

foreach gate $gates {
  set box [$gate getBBox]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [is_tree_cell $inst]} {
      $inst setLocation [$box xMax] [$box yMin]
      $inst setPlacementStatus PLACED
    }
  }
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# A branch is the list of input pins at its top, where delay goes in
set branches {}
foreach gate $gates {
  regexp {u_gate_([a-z]+)} [$gate getName] -> group
  set entries {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend entries $iterm
    }
  }
  dict set branches $group $entries
}
set trunk [[[$block findInst u_pad_clk] findITerm p2c] getNet]
dict set branches free [free_entries $trunk]

# A branch whose tops sit on several nets gets one chain on each
proc delay_branch {name entries stages} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_net {}
  foreach iterm $entries {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net iterms} $by_net {
    set box  [[[lindex $iterms 0] getInst] getBBox]
    set pins [get_pins [lmap iterm $iterms {pin_name $iterm}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name branch_delay_$name -net_name branch_delay_${name}_net
    }
  }
}

proc branch_latencies {branches} {
  set measured [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set by_name {}
  dict for {pin corners} $measured {
    dict set by_name [get_full_name $pin] [dict get $corners slow]
  }
  set result {}
  dict for {name entries} $branches {
    set values {}
    foreach pin [entry_sinks $entries] {
      if {[dict exists $by_name $pin]} {
        lappend values [dict get $by_name $pin]
      }
    }
    if {![llength $values]} {
      error "no timed register in clock branch $name"
    }
    dict set result $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  return $result
}

proc report_branches {title latencies} {
  puts $title
  puts [format "  %-12s %8s %8s" branch mean latest]
  dict for {name latency} $latencies {
    lassign $latency mean latest
    puts [format "  %-12s %6.3f ns %6.3f ns" $name [expr {$mean * 1e9}] [expr {$latest * 1e9}]]
  }
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# Every gate first drives one stage, so that its load is the same whatever
# the chain behind it, and the stage measured below adds linearly
dict for {name entries} $branches {
  if {$name ne "free"} {
    delay_branch $name $entries 1
  }
}
detailed_placement
estimate_parasitics -placement

set before [branch_latencies $branches]
report_branches "Branch latency, slow corner, before balancing" $before

# Branches are brought to the latest mean, but no register of a branch is
# delayed beyond the insertion limit of 3.5 ns from the pad
set insertion_limit 3.5e-9
set target 0.0
dict for {name latency} $before {
  set target [expr {max($target, [lindex $latency 0])}]
}
set probe ""
dict for {name latency} $before {
  if {$name ne "free" && [lindex $latency 0] < $target - 0.3e-9 && [lindex $latency 1] < $insertion_limit - 0.3e-9} {
    set probe $name
    break
  }
}
if {$probe eq ""} {
  error "no gated branch lies short enough to measure a delay stage"
}

delay_branch $probe [dict get $branches $probe] 1
detailed_placement
estimate_parasitics -placement
set probed [dict get [branch_latencies [dict create $probe [dict get $branches $probe]]] $probe]
set stage_delay [expr {[lindex $probed 0] - [lindex [dict get $before $probe] 0]}]
puts [format "Delay stage: %.3f ns" [expr {$stage_delay * 1e9}]]
if {$stage_delay < 20e-12} {
  error "a delay stage measured [expr {$stage_delay * 1e12}] ps"
}

dict for {name entries} $branches {
  lassign [dict get $before $name] mean latest
  set wanted [expr {min($target - $mean, $insertion_limit - $latest)}]
  set stages [expr {max(0, int(round($wanted / $stage_delay)))}]
  if {$name eq $probe} {
    incr stages -1
  }
  if {$stages > 0} {
    delay_branch $name $entries $stages
  }
}
detailed_placement
estimate_parasitics -placement

report_branches "Branch latency, slow corner, after balancing" [branch_latencies $branches]
