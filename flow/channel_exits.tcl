# ==============================================================================
# channel_exits.tcl: buffers where nets leave the pin channels
# ==============================================================================

# A column's strips block every vertical layer, so a net between a pin
# channel and a point above or below the column can only leave the channel
# at one of its ends. The global router takes that detour only when it lies
# inside the net's bounding box, and it routed 110 such nets straight over
# the macros instead (run 11). Each channel group of such a net gets a
# buffer at the channel's corridor end, so that every net segment has an
# L-shaped route that crosses no macro.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set exit_master [$db findMaster sg13g2_buf_4]
set corridor_offset [expr {round(4.0 * $dbu)}]
set minimum_channel [expr {round(30.0 * $dbu)}]

# ------------------------------------------------------------------------------
# Columns and their channels
# ------------------------------------------------------------------------------

# Column macros are the ones off the south core edge, grouped by left edge
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    continue
  }
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}

# The flow sources hooks inside a procedure, and the procedures below read
# these two lists
global channels column_boxes
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_boxes {}
set channels {}
dict for {left macros} $columns {
  set macros [lsort -integer -index 0 $macros]
  set right  [lindex $macros 0 2]
  set bottom [lindex $macros 0 0]
  set top    [lindex $macros end 1]
  lappend column_boxes [list $left $bottom $right $top]
  if {$right < $middle} {
    set exit_x [expr {$right + $corridor_offset}]
  } else {
    set exit_x [expr {$left - $corridor_offset - [$exit_master getWidth]}]
  }
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set low  [lindex $macros [expr {$index - 1}] 1]
    set high [lindex $macros $index 0]
    if {$high - $low >= $minimum_channel} {
      lappend channels [list $left $low $right $high $exit_x [expr {($left + $right) / 2}]]
    }
  }
}
puts "Channel exits: [llength $column_boxes] columns, [llength $channels] pin channels"

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Channel index of a point, or -1 outside every channel
proc channel_of {x y} {
  set index 0
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

proc under_column {x} {
  foreach box $::column_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Nets that need an exit
# ------------------------------------------------------------------------------

# A channel group needs an exit when another pin of its net lies outside the
# channel's height and under or over a column, since both L-shapes between
# them then cross a macro. Pins in the corridor or the open south band are
# reached without one. A group in the outer half of its channel is left to
# the router, whose detour through the strip beside the column is short, and
# the corridor keeps its tracks for the rest.
set work {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] > 64 || [$net getBTermCount] > 0} {
    continue
  }
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    set channel [channel_of $x $y]
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y $channel]
    } else {
      lappend pins [list $iterm $x $y $channel]
    }
  }
  if {$driver eq "" || [llength $pins] == 0} {
    continue
  }
  set all [concat [list $driver] $pins]
  set exits {}
  foreach channel [lsort -unique -integer [lmap pin $all {lindex $pin 3}]] {
    if {$channel < 0} {
      continue
    }
    lassign [lindex $channels $channel] x0 y0 x1 y1 exit_x centre
    set group [lmap pin $all {expr {[lindex $pin 3] == $channel ? [lindex $pin 1] : [continue]}}]
    set mean [expr {[tcl::mathop::+ {*}$group] / double([llength $group])}]
    if {abs($mean - $exit_x) > abs($centre - $exit_x)} {
      continue
    }
    foreach pin $all {
      lassign $pin iterm x y other
      if {$other != $channel && ($y < $y0 || $y > $y1) && [under_column $x]} {
        lappend exits $channel
        break
      }
    }
  }
  if {[llength $exits] > 0} {
    lappend work [list $net $driver $pins $exits]
  }
}

# ------------------------------------------------------------------------------
# Exit buffers
# ------------------------------------------------------------------------------

# Loads in a channel get a buffer at its end first. A driver in a channel
# then gets one at its end that drives everything outside it. The resizer
# refuses to edit nets without parasitics of a known kind (EST-0104).
estimate_parasitics -placement
set inserted 0
set count 0
foreach item $work {
  lassign $item net driver pins exits
  set driver_channel [lindex $driver 3]
  set name [$net getName]

  foreach channel $exits {
    if {$channel == $driver_channel} {
      continue
    }
    set loads {}
    foreach pin $pins {
      if {[lindex $pin 3] == $channel} {
        lappend loads [lindex $pin 0]
      }
    }
    lassign [lindex $channels $channel] x0 y0 x1 y1 exit_x
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
      -load_pins [lmap iterm $loads {get_pins [$iterm getName]}] \
      -location [list [expr {$exit_x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name channel_exit_$count]
    incr count
    incr inserted
  }

  if {$driver_channel >= 0 && $driver_channel in $exits} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [pin_point $iterm] x y
      if {[channel_of $x $y] != $driver_channel} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0} {
      lassign [lindex $channels $driver_channel] x0 y0 x1 y1 exit_x
      insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
        -load_pins [lmap iterm $loads {get_pins [$iterm getName]}] \
        -location [list [expr {$exit_x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name channel_exit_$count
      incr count
      incr inserted
    }
  }
}

puts "Channel exits: [llength $work] nets, $inserted buffers"
