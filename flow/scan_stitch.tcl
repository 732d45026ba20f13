# ==============================================================================
# scan_stitch.tcl: eight scan chains in placement order
# ==============================================================================

# Runs after global placement. Chain k enters on pdm_dat[k] at the west edge,
# takes the k-th band of core flops from the south, west to east, and leaves
# through the scan-out select u_scan_out_k on host_dout[k] at the east edge.
# The tck flops join the chain nearest to them behind a lockup latch. Every
# chain ends on its own slice of the host_clk flops, so each scan-out path
# starts in the domain of the host port whatever the placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count  8
set column_width 40.0
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

set clock_pads {u_pad_clk clk u_pad_host_clk host_clk u_pad_tck tck}

# Walks from a clock pin back through clock gates and inverters to the pad.
# A flop behind an odd number of inverters is clocked on the falling edge.
proc clock_domain {iterm clock_pads} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_pads $name]} {
      set domain [dict get $clock_pads $name]
      return [expr {$inverted ? "${domain}_fall" : $domain}]
    }
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $name ($master)"
    }
  }
  error "clock of [[$iterm getInst] getName] has no pad"
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK] $clock_pads]
  dict lappend flops $domain $inst
}
dict for {domain members} $flops {
  puts "Scan flops on $domain: [llength $members]"
}
foreach domain [dict keys $flops] {
  if {$domain ni {clk host_clk tck tck_fall}} {
    error "no chain plan for scan flops on $domain"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# The core flops fill eight bands split by height. Each chain holds its
# slice of the host_clk flops, and the band nearest the tck flops holds them
# too, so the bands are shortened by their tails and all chains stay within
# one flop of each other.
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
}

proc by_height {members} {
  lsort -command {apply {{a b} {
    set ya [lindex [centre $a] 1]
    set yb [lindex [centre $b] 1]
    expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
  }}} $members
}

set core_flops [by_height [dict get $flops clk]]

# Bands as they would fall without the other domains, to pick their chains
set band_centres {}
set start 0
foreach length $lengths {
  set middle [lindex $core_flops [expr {$start + $length / 2}]]
  lappend band_centres [lindex [centre $middle] 1]
  incr start $length
}

# The falling-edge TAP flop (tdo) joins the tck flops one place before their
# end. Each of its neighbours is then half a period away, and it never drives
# the scan-out pad, whose budget counts from the rising edge.
set tap_falling {}
if {[dict exists $flops tck_fall]} {
  set tap_falling [dict get $flops tck_fall]
  dict unset flops tck_fall
}

set tails [lrepeat $chain_count {}]
if {[dict exists $flops tck]} {
  set members [dict get $flops tck]
  set sum 0
  foreach inst $members {
    set sum [expr {$sum + [lindex [centre $inst] 1]}]
  }
  set mean [expr {$sum / [llength $members]}]
  set best 0
  for {set k 1} {$k < $chain_count} {incr k} {
    if {abs([lindex $band_centres $k] - $mean) < abs([lindex $band_centres $best] - $mean)} {
      set best $k
    }
  }
  lset tails $best [list [list tck $members]]
}

# The host_clk flops are cut by height into one slice a chain, the lowest
# slice for the lowest band
if {![dict exists $flops host_clk] || [llength [dict get $flops host_clk]] < $chain_count} {
  error "fewer host_clk scan flops than chains"
}
set host_flops [by_height [dict get $flops host_clk]]
set host_count [llength $host_flops]
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set slice [expr {$host_count / $chain_count + ($k < $host_count % $chain_count ? 1 : 0)}]
  set members [lrange $host_flops $start [expr {$start + $slice - 1}]]
  lset tails $k [concat [lindex $tails $k] [list [list host_clk $members]]]
  incr start $slice
}

# ------------------------------------------------------------------------------
# Order inside each band
# ------------------------------------------------------------------------------

# The SRAM columns above the south band, from the placed macros. No vertical
# layer is open over a macro, so a chain that walked a 40 um column through
# them would cross every macro strip once per column.
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set ::west_field [list [$core xMax] [$core yMax] [$core xMin]]
set ::east_field [list [$core xMin] [$core yMax] [$core xMax]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] == [$core yMin]} {
    continue
  }
  if {[$box xMax] < $middle} {
    lassign $::west_field left bottom right
    set ::west_field [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] [expr {max($right, [$box xMax])}]]
  } else {
    lassign $::east_field left bottom right
    set ::east_field [list [expr {min($left, [$box xMin])}] [expr {max(0, min($bottom, [$box yMin]))}] [expr {max($right, [$box xMax])}]]
  }
}

# Flops within a column's field (its pin channels and interface rows) are
# walked row by row, west to east and back, and the field is taken as a whole
# at its place in the west-to-east order. Elsewhere the walk goes through
# columns 40 um wide from west to east, south to north and back.
proc snake {members column_width} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set row [expr {round(3.78 * $dbu)}]
  lassign $::west_field west_left west_bottom west_right
  lassign $::east_field east_left east_bottom east_right
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    if {$x >= $west_left && $x <= $west_right && $y >= $west_bottom} {
      set column [expr {int($west_left / ($column_width * $dbu))}]
      set line [expr {$y / $row}]
      set key [expr {$line * 100000000 + ($line % 2 ? -$x : $x)}]
    } elseif {$x >= $east_left && $x <= $east_right && $y >= $east_bottom} {
      set column [expr {int($east_left / ($column_width * $dbu))}]
      set line [expr {$y / $row}]
      set key [expr {$line * 100000000 + ($line % 2 ? -$x : $x)}]
    } else {
      set column [expr {int($x / ($column_width * $dbu))}]
      set key [expr {$column % 2 ? -$y : $y}]
    }
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc shift_into {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc place_beside {inst reference} {
  set box [$reference getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set latches 0
set start   0
for {set k 0} {$k < $chain_count} {incr k} {
  set tail_length 0
  foreach tail [lindex $tails $k] {
    incr tail_length [llength [lindex $tail 1]]
    if {[lindex $tail 0] eq "tck"} {
      incr tail_length [llength $tap_falling]
    }
  }
  set band_length [expr {[lindex $lengths $k] - $tail_length}]
  set band [lrange $core_flops $start [expr {$start + $band_length - 1}]]
  incr start $band_length

  # No segment ends on a synchronizer's first stage, whose output would then
  # reach a lockup latch or, at the chain's end, a pad through the scan-out
  # select. The last other flop of the segment takes the end instead.
  set segments {}
  foreach segment [concat [list [list clk $band]] [lindex $tails $k]] {
    lassign $segment domain members
    set order [snake $members $column_width]
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [string match *stage1* [[lindex $order $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $k: the $domain segment holds only first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    if {$domain eq "tck" && [llength $tap_falling]} {
      set order [linsert $order end-1 {*}$tap_falling]
    }
    lappend segments [list $domain $order]
  }

  set pad_net [[[$block findInst u_pad_pdm_dat_$k] findITerm p2c] getNet]
  set previous $pad_net
  set previous_flop ""
  set previous_domain ""
  set count 0
  foreach segment $segments {
    lassign $segment domain members
    foreach inst $members {
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        # Lockup latch, open while the launching clock is low, so the next
        # tree may clock up to half a period late
        set name "scan_lockup_${k}_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
        set high  [odb::dbNet_create $block "${name}_reset_b"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [net_of [$latch findITerm Q] "${name}_q"]
        place_beside $latch $previous_flop
        place_beside $tie $previous_flop
        incr latches
      }
      shift_into [$inst findITerm SCD] $previous
      set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
      set previous_flop $inst
      set previous_domain $domain
      incr count
    }
  }

  # The chain's end replaces the constant on the scan-out select
  set select [$block findInst u_scan_out_$k]
  set constant [[$select findITerm A1] getNet]
  shift_into [$select findITerm A1] $previous
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
    odb::dbInst_destroy $tie
  }

  puts [format "Chain %d: %5d flops, pdm_dat\[%d\] to host_dout\[%d\], ends on %s" \
    $k $count $k $k [$previous_flop getName]]
}
puts "Lockup latches: $latches"

# The new latches and ties join the supply nets
global_connect
