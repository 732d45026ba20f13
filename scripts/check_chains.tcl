# ==============================================================================
# check_chains.tcl: scan chains of a database against the test rules
# ==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count    8
set balance_limit  4
set column_width   40.0
set wire_factor    2.0
set clock_pads     {u_pad_clk clk u_pad_host_clk host_clk u_pad_tck tck}
set tap_registers  {u_core.u_tap.state* u_core.u_tap.instruction* u_core.u_tap.test_mode*}

set ::failures 0
set ::drivers  [dict create]

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

# Input and output pin of a cell that a signal passes through, and whether it
# inverts; empty for every other cell
proc pass_pins {master} {
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} $master]} {
    return {A X 0}
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return {A Y 1}
  }
  return {}
}

# Cached, since the scan enable and clock nets have thousands of pins
proc driver_of {net} {
  set id [$net getId]
  if {![dict exists $::drivers $id]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    dict set ::drivers $id $driver
  }
  return [dict get $::drivers $id]
}

# Walks back from an input pin through buffers and inverters, and through
# clock gates when asked, to the first other driver: {driver inverted}
proc source_of {iterm {through_gates 0}} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pins   [pass_pins $master]
    if {$pins ne {}} {
      lassign $pins input output inverting
      set inverted [expr {$inverted ^ $inverting}]
      set net [[$inst findITerm $input] getNet]
    } elseif {$through_gates && [string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $driver $inverted]
    }
  }
  return {}
}

# Every pin that a net reaches through buffers and inverters: {iterm inverted}
proc loads_of {net} {
  set found   {}
  set pending [list [list $net 0]]
  set seen    [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pins [pass_pins [[$inst getMaster] getName]]
      if {$pins eq {}} {
        lappend found [list $iterm $inverted]
        continue
      }
      lassign $pins input output inverting
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pending [list $next [expr {$inverted ^ $inverting}]]
      }
    }
  }
  return $found
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  return [string match sg13g2_dllrq* [[$inst getMaster] getName]]
}

# The next chain element behind a scan input: a flop's SCD, a latch's D or the
# scan-out select's A1
proc is_scan_input {iterm} {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {[is_scan_flop $inst]} {
    return [expr {$pin eq "SCD"}]
  }
  if {[is_latch $inst]} {
    return [expr {$pin eq "D"}]
  }
  return [expr {[string match u_scan_out_* [$inst getName]] && $pin eq "A1"}]
}

# Clock tree of a clock pin, with _fall for an inverted clock
proc clock_domain {iterm} {
  set source [source_of $iterm 1]
  if {$source eq {}} {
    return ""
  }
  lassign $source driver inverted
  set name [[$driver getInst] getName]
  if {![dict exists $::clock_pads $name]} {
    return ""
  }
  set domain [dict get $::clock_pads $name]
  return [expr {$inverted ? "${domain}_fall" : $domain}]
}

proc tree {domain} {
  return [regsub {(_fall)?(_latch)?$} $domain {}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Scan cells of the design
# ------------------------------------------------------------------------------

set scan_flops   {}
set latches      {}
set plain_flops  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[is_latch $inst]} {
    lappend latches $inst
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    lappend plain_flops $inst
  }
}
puts "Scan flops [llength $scan_flops], lockup latches [llength $latches], plain flops [llength $plain_flops]"

# TAP registers stay plain
foreach pattern $tap_registers {
  set matched 0
  foreach inst $plain_flops {
    if {[string match $pattern [$inst getName]]} {
      incr matched
    }
  }
  if {$matched == 0} {
    fail "no plain flop matches the TAP register $pattern"
  }
}
foreach inst $plain_flops {
  set kept 0
  foreach pattern $tap_registers {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {!$kept} {
    fail "[$inst getName] is not a scan flop"
  }
}

# Scan enable
set scan_enable_pad [$block findInst u_pad_scan_en]
set scan_enable_pin ""
if {$scan_enable_pad eq "NULL"} {
  fail "no pad u_pad_scan_en"
} else {
  set scan_enable_pin [$scan_enable_pad findITerm p2c]
}
set unreached 0
foreach inst $scan_flops {
  set source [source_of [$inst findITerm SCE]]
  if {$source eq {} || [lindex $source 1] || [lindex $source 0] ne $scan_enable_pin} {
    incr unreached
    if {$unreached <= 5} {
      fail "SCE of [$inst getName] is not on the scan_en pad net"
    }
  }
}
if {$unreached > 5} {
  fail "$unreached SCE pins in all are not on the scan_en pad net"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set on_chain [dict create]
set chains   {}
for {set k 0} {$k < $chain_count} {incr k} {
  set elements {}
  set closed   0
  set pad [$block findInst u_pad_pdm_dat_$k]
  if {$pad eq "NULL"} {
    fail "chain $k: no pad u_pad_pdm_dat_$k"
    lappend chains [list $pad $elements $closed]
    continue
  }

  set net      [[$pad findITerm p2c] getNet]
  set previous "u_pad_pdm_dat_$k"
  while {$net ne "NULL"} {
    set targets {}
    foreach load [loads_of $net] {
      if {[is_scan_input [lindex $load 0]]} {
        lappend targets $load
      }
    }
    if {[llength $targets] == 0} {
      fail "chain $k: $previous feeds no scan input"
      break
    }
    if {[llength $targets] > 1} {
      set names [lmap target $targets {[[lindex $target 0] getInst] getName}]
      fail "chain $k: $previous feeds [llength $targets] scan inputs: [join $names {, }]"
      break
    }
    lassign [lindex $targets 0] iterm inverted
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$inverted} {
      fail "chain $k: the link from $previous to $name inverts"
    }
    if {[string match u_scan_out_* $name]} {
      if {$name ne "u_scan_out_$k"} {
        fail "chain $k ends on $name"
      }
      set closed 1
      break
    }
    if {[dict exists $on_chain $name]} {
      fail "chain $k reaches $name a second time (first on chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $k

    if {[is_latch $inst]} {
      set domain [clock_domain [$inst findITerm GATE_N]]
      if {$domain ne ""} {
        set domain "${domain}_latch"
      }
    } else {
      set domain [clock_domain [$inst findITerm CLK]]
    }
    if {$domain eq ""} {
      fail "chain $k: the clock of $name does not trace to a clock pad"
      set domain unknown
    }
    lappend elements [list $inst $domain]
    set previous $name
    set net [[$inst findITerm Q] getNet]
  }
  if {!$closed && $net eq "NULL"} {
    fail "chain $k stops at $previous, whose Q drives nothing"
  }
  lappend chains [list $pad $elements $closed]
}

# ------------------------------------------------------------------------------
# Rules of each chain
# ------------------------------------------------------------------------------

# Lockup latches: one exactly where the clock tree changes, clocked with the
# launching flop
set chain_index 0
foreach chain $chains {
  lassign $chain pad elements closed
  set last_flop   {}
  set last_latch  {}
  set position    0
  foreach element $elements {
    lassign $element inst domain
    set name [$inst getName]
    if {[string match *_latch $domain]} {
      if {$last_flop eq {}} {
        fail "chain $chain_index: lockup latch $name before the first flop"
      } elseif {$last_latch ne {}} {
        fail "chain $chain_index: two lockup latches in a row at $name"
      } elseif {[string match *stage1* [[lindex $last_flop 0] getName]]} {
        fail "chain $chain_index: lockup latch $name follows the synchronizer stage [[lindex $last_flop 0] getName]"
      } else {
        set launch_domain [lindex $last_flop 1]
        if {[regsub {_latch$} $domain {}] ne $launch_domain} {
          fail "chain $chain_index: $name is clocked on $domain, its launching flop [[lindex $last_flop 0] getName] on $launch_domain"
        }
        set tie [source_of [$inst findITerm RESET_B]]
        if {$tie eq {} || [lindex $tie 1] || ![string match sg13g2_tiehi* [[[[lindex $tie 0] getInst] getMaster] getName]]} {
          fail "chain $chain_index: RESET_B of $name is not tied high"
        }
      }
      set last_latch $element
    } else {
      if {$last_flop ne {}} {
        set crossing [expr {[tree [lindex $last_flop 1]] ne [tree $domain]}]
        set from_name [[lindex $last_flop 0] getName]
        if {$crossing && $last_latch eq {}} {
          fail "chain $chain_index: no lockup latch from $from_name ([lindex $last_flop 1]) to $name ($domain)"
        } elseif {!$crossing && $last_latch ne {}} {
          fail "chain $chain_index: lockup latch [[lindex $last_latch 0] getName] inside the $domain tree"
        }
      }
      set last_flop  $element
      set last_latch {}
    }
    incr position
  }
  if {$last_latch ne {}} {
    fail "chain $chain_index: lockup latch [[lindex $last_latch 0] getName] at the end of the chain"
  }
  if {$last_flop ne {} && [string match *stage1* [[lindex $last_flop 0] getName]]} {
    fail "chain $chain_index ends on the synchronizer stage [[lindex $last_flop 0] getName]"
  }

  # Every chain leaves from host_clk, the clock of its scan-out pad, so the
  # path to the pad is timed in the same domain whatever flop ends the chain
  if {$last_flop ne {} && [lindex $last_flop 1] ne "host_clk"} {
    fail "chain $chain_index ends on [[lindex $last_flop 0] getName] ([lindex $last_flop 1]), not on host_clk"
  }
  foreach element $elements {
    foreach pattern $tap_registers {
      if {[string match $pattern [[lindex $element 0] getName]]} {
        fail "chain $chain_index holds the TAP register [[lindex $element 0] getName]"
      }
    }
  }
  incr chain_index
}

# Scan-out selects
for {set k 0} {$k < $chain_count} {incr k} {
  set select [$block findInst u_scan_out_$k]
  if {$select eq "NULL"} {
    fail "no scan-out select u_scan_out_$k"
    continue
  }
  set pad [$block findInst u_pad_host_dout_$k]
  set pad_input [expr {$pad eq "NULL" ? "" : [$pad findITerm c2p]}]
  set reached 0
  set output [[$select findITerm X] getNet]
  if {$output ne "NULL"} {
    foreach load [loads_of $output] {
      if {[lindex $load 0] eq $pad_input && ![lindex $load 1]} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    fail "u_scan_out_$k does not drive the host_dout\[$k\] pad"
  }
  set source [source_of [$select findITerm S]]
  if {$source eq {} || [lindex $source 1] || ![string match u_core.u_tap.test_mode* [[[lindex $source 0] getInst] getName]]} {
    fail "the select of u_scan_out_$k is not the test_mode register"
  }
}

# Every scan flop and latch on a chain
set missing {}
foreach inst [concat $scan_flops $latches] {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan cells on no chain, first [lindex $missing 0]"
}

# ------------------------------------------------------------------------------
# Lengths and wire
# ------------------------------------------------------------------------------

# A chain that sweeps the box of its own cells in 40 um columns, up one
# column and down the next, runs the box height once per column, the box
# width once, and at most one column width sideways per link. The stitched
# order stays under one such sweep. Twice a sweep is the bound, which leaves
# room for cells moved by later stages, while an unordered chain runs several.
set rows   {}
set counts {}
set chain_index 0
foreach chain $chains {
  lassign $chain pad elements closed
  set flops   0
  set cycles  0
  set lockups 0
  set wire    0.0
  set xs      {}
  set ys      {}
  set previous $pad
  foreach element $elements {
    lassign $element inst domain
    if {[string match *_latch $domain]} {
      incr lockups
    } else {
      incr flops
      if {![string match *_fall $domain]} {
        incr cycles
      }
    }
    if {$previous ne "NULL"} {
      set wire [expr {$wire + [distance $previous $inst]}]
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    set previous $inst
  }
  set select [$block findInst u_scan_out_$chain_index]
  if {$closed && $select ne "NULL" && $previous ne "NULL"} {
    set wire [expr {$wire + [distance $previous $select]}]
  }

  set bound 0.0
  if {[llength $xs]} {
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set columns [expr {ceil($width / $column_width) + 1}]
    set bound [expr {$wire_factor * ($columns * $height + $width + [llength $xs] * $column_width)}]
  }
  if {$wire > $bound} {
    fail [format "chain %d: wire %.0f um over the bound of %.0f um" $chain_index $wire $bound]
  }

  set first [expr {[llength $elements] ? [[lindex $elements 0 0] getName] : "-"}]
  set last  [expr {[llength $elements] ? [[lindex $elements end 0] getName] : "-"}]
  lappend rows [list $chain_index $flops $cycles $lockups $wire $bound $first $last]
  lappend counts $flops
  incr chain_index
}

if {[llength $counts]} {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > $balance_limit} {
    fail "chain lengths differ by $spread flops, more than $balance_limit"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Cycles counts the rising-edge flops: a falling-edge flop between two of
# them adds half a cycle each side and no shift cycle
puts ""
puts [format "%-5s  %6s  %6s  %7s  %10s  %10s  %s" chain flops cycles lockups wire_um bound_um "first / last element"]
set total_flops   0
set total_lockups 0
set total_wire    0.0
foreach row $rows {
  lassign $row k flops cycles lockups wire bound first last
  puts [format "%-5d  %6d  %6d  %7d  %10.0f  %10.0f  %s" $k $flops $cycles $lockups $wire $bound $first]
  puts [format "%-5s  %6s  %6s  %7s  %10s  %10s  %s" "" "" "" "" "" "" $last]
  incr total_flops $flops
  incr total_lockups $lockups
  set total_wire [expr {$total_wire + $wire}]
}
puts [format "total  %6d  %6s  %7d  %10.0f" $total_flops "" $total_lockups $total_wire]
puts ""

# Chain order for the shift simulation
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  set file [open $::env(CHAINS) w]
  puts $file "# generated by scripts/check_chains.tcl from $::env(DATABASE)"
  puts $file "# chain position instance domain"
  set chain_index 0
  foreach chain $chains {
    set position 0
    foreach element [lindex $chain 1] {
      puts $file [format "%d %d %s %s" $chain_index $position [[lindex $element 0] getName] [lindex $element 1]]
      incr position
    }
    incr chain_index
  }
  close $file
}

# ------------------------------------------------------------------------------
# Hand-off listing
# ------------------------------------------------------------------------------

proc port_of {inst} {
  if {$inst eq "NULL"} {
    return "-"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return "-"
}

# Names are written as in the Verilog netlist, without the database's escapes
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set file [open $::env(SCAN_CHAINS) w]
  puts $file "# scan_chains.txt: scan chain order of the magdalena chip"
  puts $file "# Generated by scripts/check_chains.tcl from $::env(DATABASE)"
  puts $file "#"
  puts $file "# Position 0 follows the scan-in port. Length counts the flops, and a lockup"
  puts $file "# latch takes a position of its own. A flop is listed with the clock port and"
  puts $file "# edge that clock it, a lockup latch with the clock level at which it is open."
  set chain_index 0
  foreach chain $chains row $rows {
    lassign $row k flops cycles lockups
    puts $file ""
    puts $file [format "%-15s %d" chain $chain_index]
    puts $file [format "%-15s %s" scan_in [port_of [lindex $chain 0]]]
    puts $file [format "%-15s %s" scan_out [port_of [$block findInst u_pad_host_dout_$chain_index]]]
    puts $file [format "%-15s %d" length $flops]
    puts $file [format "%-15s %d" shift_cycles $cycles]
    puts $file [format "%-15s %d" lockup_latches $lockups]
    puts $file [format "%-8s  %-5s  %-8s  %-6s  %s" position kind clock active instance]
    set position 0
    foreach element [lindex $chain 1] {
      lassign $element inst domain
      set clock [regsub {(_fall)?(_latch)?$} $domain {}]
      set inverted [string match *_fall* $domain]
      if {[string match *_latch $domain]} {
        set kind   latch
        set active [expr {$inverted ? "high" : "low"}]
      } else {
        set kind   flop
        set active [expr {$inverted ? "fall" : "rise"}]
      }
      set name [string map {\\ {}} [$inst getName]]
      puts $file [format "%-8d  %-5s  %-8s  %-6s  %s" $position $kind $clock $active $name]
      incr position
    }
    incr chain_index
  }
  close $file
}

if {$::failures} {
  puts "RESULT chains FAIL ($::failures failures)"
  exit 1
}
puts "RESULT chains PASS"
