# ==============================================================================
# post_cts.tcl: branch balancing and timing repair against the built tree
# ==============================================================================

# Branch latencies are measured with the sign-off helpers that the
# constraints use, on propagated clocks
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf buffers beside their registers
# ------------------------------------------------------------------------------

# The tree builder placed some leaf buffers on the far side of a macro from
# their registers, up to 400 um away, and their nets then had to cross a
# macro strip (52 of 1,359 leaves in run 9). A leaf buffer more than 40 um
# from the centre of its sinks is moved there and legalized. The tree's
# dummy loads do not count as sinks, since legalization had put some of them
# under the next macro (8 nets over csm3 in run 11), and each is moved next
# to its driver.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0
set dummies {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set xs 0
  set ys 0
  set sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $inst
      continue
    }
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    incr sinks
  }
  if {$driver eq "" || $sinks == 0 || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set x [expr {$xs / $sinks}]
  set y [expr {$ys / $sinks}]
  lassign [$driver getLocation] driver_x driver_y
  if {hypot($driver_x - $x, $driver_y - $y) > 40.0 * $dbu} {
    $driver setLocation $x $y
    incr moved
  }
}
puts "Leaf buffers moved to their sinks: $moved"

foreach dummy $dummies {
  set input ""
  foreach iterm [$dummy getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $dummy setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}
puts "Dummy loads moved to their drivers: [llength $dummies]"

# ------------------------------------------------------------------------------
# Macro clock leaves
# ------------------------------------------------------------------------------

# The tree builder hangs the tied A_CLK and A_BIST_CLK pins of up to four
# macros on one net of up to 480 um, whose slew came to 0.391 ns at the fast
# corner against the macro Liberty's 0.38 ns. Each macro gets a leaf buffer
# of its own just outside its pin edge, so its clock pins see a few microns
# of wire whatever the placement.
proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_leaves 0
foreach inst $macros {
  set clock_pin [$inst findITerm A_CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  # The tree builder may hang the two pins on different leaves, so
  # A_BIST_CLK first rejoins the net of A_CLK. A leaf that fed A_BIST_CLK
  # alone is removed first, so that no buffer is left without a load. The
  # edits go through the timer's own commands, since a database edit leaves
  # the parasitics estimate inconsistent (EST-0104).
  set macro_name [string map {\\ ""} [$inst getName]]
  set bist_clock_pin [$inst findITerm A_BIST_CLK]
  set old_net [$bist_clock_pin getNet]
  if {$old_net ne [$clock_pin getNet]} {
    set driver ""
    set remaining 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr remaining
      }
    }
    if {$remaining == 1 && $driver ne "" && [is_tree_buffer $driver]} {
      set driver_name [$driver getName]
      if {[llength [get_cells -quiet $driver_name]] != 1} {
        error "leaf $driver_name is not found by name"
      }
      remove_buffers $driver_name
      puts "Leaf $driver_name, which fed $macro_name/A_BIST_CLK alone, is removed"
    }
    set pin [get_pins $macro_name/A_BIST_CLK]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets -of_objects [get_pins $macro_name/A_CLK]] $pin
  }
  set loads {}
  foreach iterm [list $clock_pin $bist_clock_pin] {
    lappend loads $macro_name/[[$iterm getMTerm] getName]
  }
  set macro_box [$inst getBBox]
  set pin_box   [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] / double($dbu) - 4.0}]
  } else {
    set y [expr {[$macro_box yMax] / double($dbu) + 0.5}]
  }
  insert_buffer -load_pins [get_pins $loads] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name clkbuf_macro_$macro_leaves -net_name clknet_macro_$macro_leaves
  incr macro_leaves
}
puts "Macro clock leaves: $macro_leaves"
detailed_placement

source [file join [file dirname [info script]] clock_balance.tcl]
global_connect

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again before any repair. They are
# read once, since a port's delay against a reference pin cannot be replaced.
source $::env(MAGDALENA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
