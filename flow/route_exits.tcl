# ==============================================================================
# route_exits.tcl: buffers for nets routed over the SRAM columns
# ==============================================================================

# A column's strips block every vertical layer, so a net between a pin
# channel and a point above or below it in the same column can only leave
# the channel at one end. The global router takes that detour only when it
# lies near the net's bounding box, and otherwise routes over the macros
# (about 100 nets in runs 11 and 15). The nets that the router's own report
# shows on a vertical layer over a macro get a buffer at the corridor end of
# each channel that they leave, so that every segment has an L-shaped route
# round the column. Clock nets are left out, since a buffer there would skew
# the tree.

proc route_exit_setup {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set ::route_exit_width [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]

  # Column macros are the ones off the south core edge, grouped by left edge
  set ::route_exit_macros {}
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend ::route_exit_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] != [$core yMin]} {
      dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    }
  }

  # Pin channels are the gaps of 30 um or more between stacked macros; a
  # macro pin lies 0.13 um inside its outline and counts to the channel
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set offset [expr {round(4.0 * $dbu)}]
  set ::route_exit_tolerance [expr {round(1.0 * $dbu)}]
  set ::route_exit_columns {}
  set ::route_exit_channels {}
  set column 0
  dict for {left macros} $columns {
    set macros [lsort -integer -index 0 $macros]
    set right [lindex $macros 0 2]
    lappend ::route_exit_columns [list $left $right]
    if {$right < $middle} {
      set exit_x [expr {$right + $offset}]
    } else {
      set exit_x [expr {$left - $offset - $::route_exit_width}]
    }
    for {set index 1} {$index < [llength $macros]} {incr index} {
      set low  [lindex $macros [expr {$index - 1}] 1]
      set high [lindex $macros $index 0]
      if {$high - $low >= round(30.0 * $dbu)} {
        lappend ::route_exit_channels [list $column $left $low $right $high $exit_x]
      }
    }
    incr column
  }
  set ::route_exit_pass 0
}

proc route_exit_channel {x y} {
  set tolerance $::route_exit_tolerance
  set index 0
  foreach channel $::route_exit_channels {
    lassign $channel column x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance} {
      return $index
    }
    incr index
  }
  return -1
}

proc route_exit_column {x} {
  set index 0
  foreach column $::route_exit_columns {
    lassign $column x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return $index
    }
    incr index
  }
  return -1
}

proc route_exit_over_macro {x y} {
  foreach box $::route_exit_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Congestion markers of earlier routes, and their report
proc route_exit_clear {report} {
  set block [ord::get_db_block]
  foreach category [$block getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  file delete -force $report
}

# ------------------------------------------------------------------------------
# Nets over the macros, from the congestion report
# ------------------------------------------------------------------------------

proc route_exit_nets {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set names [dict create]
  set file [open $report]
  set type ""
  set sources {}
  set capacity -1
  while {[gets $file line] >= 0} {
    if {[regexp {violation type: (\w+)} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {capacity:(\d+)} $line -> capacity]} {
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    if {$type eq "Vertical" && $capacity == 0 && [route_exit_over_macro $x $y]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set names $name 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

proc route_exit_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# One pass: buffers, legalization and an incremental route
# ------------------------------------------------------------------------------

# An incremental route writes its congestion to the file of the stage's first
# full route, whatever file it is given, so every pass reads that one
proc route_exits {report congested} {
  if {![info exists ::route_exit_pass]} {
    route_exit_setup
    set ::route_exit_report $report
  }
  set report $::route_exit_report
  incr ::route_exit_pass
  set pass $::route_exit_pass
  if {!$congested} {
    if {[file exists $report]} {
      set file [open $report]
      set text [read $file]
      close $file
      if {[string match "*violation type*" $text]} {
        error "Route exits: $report lists overflow, but the router reported none"
      }
    }
    puts "Route exits, pass $pass: no overflow, no buffers"
    return
  }
  if {![file exists $report]} {
    error "Route exits: congestion report $report not written"
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set names [route_exit_nets $report]

  # A channel group needs an exit when another pin of its net lies in the
  # same column outside the channel
  set work {}
  set clocks 0
  set skipped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "Route exits: $name of the report not found"
      incr skipped
      continue
    }
    if {[$net isSpecial] || [$net getBTermCount] > 0} {
      puts "Route exits: $name left, a port or special net"
      incr skipped
      continue
    }
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
      incr clocks
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [route_exit_point $iterm] x y
      set entry [list $iterm $x $y [route_exit_channel $x $y] [route_exit_column $x]]
      if {[$iterm isOutputSignal]} {
        set driver $entry
      } else {
        lappend pins $entry
      }
    }
    if {$driver eq ""} {
      puts "Route exits: $name left, no driver"
      incr skipped
      continue
    }
    set all [concat [list $driver] $pins]
    set exits {}
    foreach channel [lsort -unique -integer [lmap pin $all {lindex $pin 3}]] {
      if {$channel < 0} {
        continue
      }
      set column [lindex $::route_exit_channels $channel 0]
      foreach pin $all {
        if {[lindex $pin 3] != $channel && [lindex $pin 4] == $column} {
          lappend exits $channel
          break
        }
      }
    }
    if {[llength $exits] > 0} {
      lappend work [list $name [lindex $driver 3] $pins $exits]
    } else {
      set points [lmap pin $all {format "%.0f,%.0f" [expr {[lindex $pin 1] / double($dbu)}] [expr {[lindex $pin 2] / double($dbu)}]}]
      puts "Route exits: $name left, no channel pin with another pin in its column: $points"
      incr skipped
    }
  }

  if {[llength $work] == 0} {
    puts "Route exits, pass $pass: [llength $names] nets over the macros, none buffered, $clocks clock nets and $skipped others left"
    return
  }

  # A driver in a channel gets one buffer at its end that drives everything
  # outside it, since the corridor reaches every other channel of the column.
  # Otherwise the loads in each channel get a buffer at its end. The buffers
  # go in before the incremental route starts, as the flow's own repair does.
  # Once a global route exists, each new buffer is legalized at once, and the
  # legalizer stops on a division by zero unless it has run before.
  detailed_placement
  estimate_parasitics -global_routing
  set count 0
  foreach item $work {
    lassign $item name driver_channel pins exits
    foreach channel $exits {
      if {$driver_channel in $exits} {
        break
      }
      set loads [lmap pin $pins {expr {[lindex $pin 3] == $channel ? [get_pins [[lindex $pin 0] getName]] : [continue]}}]
      lassign [lindex $::route_exit_channels $channel] column x0 y0 x1 y1 exit_x
      insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads \
        -location [list [expr {$exit_x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name route_exit_${pass}_$count
      incr count
    }
    if {$driver_channel >= 0 && $driver_channel in $exits} {
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [route_exit_point $iterm] x y
        if {[route_exit_channel $x $y] != $driver_channel} {
          lappend loads [get_pins [$iterm getName]]
        }
      }
      if {[llength $loads] > 0} {
        lassign [lindex $::route_exit_channels $driver_channel] column x0 y0 x1 y1 exit_x
        insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads \
          -location [list [expr {$exit_x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
          -buffer_name route_exit_${pass}_$count
        incr count
      }
    }
  }
  puts "Route exits, pass $pass: [llength $names] nets over the macros, [llength $work] buffered with $count buffers, $clocks clock nets and $skipped others left"

  ::global_route_stock -start_incremental
  detailed_placement
  route_exit_clear $report
  ::global_route_stock -end_incremental -allow_congestion
  if {[file exists $report]} {
    file copy -force $report [file rootname $report]_exits_$pass.rpt
  } else {
    puts "Route exits, pass $pass: no overflow after the buffers"
  }
}
