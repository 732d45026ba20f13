# ==============================================================================
# clock_split.tcl: ECO clock step on a root buffer with 32 loads
# ==============================================================================

# Session 1 moves register clock pins of host_clk onto the net of its root
# buffer until that net carries 32 registers, then runs the ECO clock step in
# the func mode. Session 2 runs the step again in the shift mode on the
# database of session 1, as the next session of an ECO pass does. Both must
# end without error, with no clock buffer over the fanout limit.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "RESULT clock-split FAIL: $message"
  exit 1
}

set session $::env(CLOCK_SPLIT_SESSION)
set stem    $::env(RESULTS_DIR)/clock_split
set mode    [expr {$session == 1 ? "func" : "shift"}]
read_db [expr {$session == 1 ? "$::env(RESULTS_DIR)/4_cts.odb" : "${stem}_1.odb"}]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set root  [$block findInst clkbuf_0_host_clk_core]
if {$root eq "NULL"} {
  fail "no clkbuf_0_host_clk_core in the clock-tree database"
}

# Case: 32 registers on the root net
if {$session == 1} {
  set root_net [[$root findITerm X] getNet]
  set on_root 0
  set others {}
  foreach pin [get_pins -of_objects [all_registers -clock host_clk -edge_triggered] -filter "is_register_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq $root_net} {
      incr on_root
    } else {
      lappend others $iterm
    }
  }
  if {$on_root + [llength $others] < 32} {
    fail "host_clk has only [expr {$on_root + [llength $others]}] registers"
  }
  foreach iterm [lrange $others 0 [expr {31 - $on_root}]] {
    $iterm disconnect
    $iterm connect $root_net
  }
  puts "Root net [$root_net getName]: [expr {max($on_root, 32)}] registers, [llength [$root_net getITerms]] pins"
}

set failed [catch {source [file join [file dirname [info script]] .. .. flow eco_clock.tcl]} message]
if {$failed} {
  fail "session $session: $message"
}

# Fanout of every clock buffer, antenna diodes not counted
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer ""
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
      set buffer [$inst getName]
    } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$buffer ne "" && $loads > 8} {
    lappend over "$buffer ($loads)"
  }
}
if {$session == 1} {
  write_db ${stem}_1.odb
}
if {[llength $over] > 0} {
  fail "session $session: clock buffers over 8 loads: [join $over {, }]"
}

if {$session == 1} {
  puts "RESULT clock-split session 1 done"
} else {
  puts "RESULT clock-split PASS"
}
