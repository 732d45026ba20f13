# ==============================================================================
# eco_clock.tcl: clock fanout and sink slew on the routed tree
# ==============================================================================

set clock_fanout_limit 8
set clock_sink_slew    [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.17}]

# Antenna diodes on a clock net are no loads of its driver
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc register_clock_pin {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
  return [expr {$pin ne "" && [get_property $pin is_register_clock]}]
}

# A buffer of this script is taken out again when it drives anything but
# register clock pins. The first form took the diodes for loads and the
# free branch's delay chain for a register, and added 0.43 ns to that branch.
proc remove_clock_buffer {block buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc load_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_eco_* $name] && ![string match clkbuf_*_twin* $name]} {
    continue
  }
  set loads [clock_loads [[$inst findITerm X] getNet]]
  set registers [llength [lmap iterm $loads {expr {[register_clock_pin $iterm] ? 1 : [continue]}}]]
  if {[string match clkbuf_eco_* $name] && $registers == [llength $loads] && $registers > 0} {
    continue
  }
  if {[string match *_twin* $name] && [llength $loads] > 0} {
    continue
  }
  remove_clock_buffer $block $inst
  incr removed
}
puts "Clock buffers of an earlier form removed: $removed"

# ------------------------------------------------------------------------------
# Fanout of the gated branch roots
# ------------------------------------------------------------------------------

# Names of the buffers added here are taken free in every session, because
# each mode's session of each pass runs this script on the database of the
# session before it
proc free_index {block stem net_stem} {
  for {set index 0} {[$block findInst $stem$index] ne "NULL" || [$block findNet $net_stem$index] ne "NULL"} {incr index} {}
  return $index
}

# The tree builder follows the placement and can give a root buffer any
# number of loads over the Liberty fanout limit (16 at the auto and bins
# register branches, 32 at the host_clk root in another build). The loads
# are cut in order of x into the fewest groups within the limit. The west
# group stays on the buffer and every other group gets a buffer of the same
# size on the same input net at its centre, so all keep one buffer level.
# A parent that the new buffers take over the limit is split in the next
# round.
set split 0
for {set round 1} {1} {incr round} {
  set crowded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]] &&
        [llength [clock_loads $net]] > $clock_fanout_limit} {
      lappend crowded $net
    }
  }
  if {[llength $crowded] == 0} {
    break
  }

  foreach net $crowded {
    set buffer [[clock_driver $net] getInst]
    set input  [[$buffer findITerm A] getNet]
    set loads  [clock_loads $net]
    set sorted [lmap pair [lsort -integer -index 0 [lmap iterm $loads {
      list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]] {lindex $pair 1}]
    set count  [llength $sorted]
    set groups [expr {($count + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    for {set group 1} {$group < $groups} {incr group} {
      set moved [lrange $sorted [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      lassign [load_centre $moved] x y
      set index [free_index $block [$buffer getName]_twin [$net getName]_twin]
      set twin [new_clock_buffer $block [$buffer getMaster] [$buffer getName]_twin$index $x $y]
      set twin_net [odb::dbNet_create $block [$net getName]_twin$index]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $twin_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
      }
    }
    puts "Clock buffer [$buffer getName]: $count loads in $groups groups (round $round)"
    incr split
  }
}
puts "Clock buffers split: $split"

# ------------------------------------------------------------------------------
# Slow register clock pins
# ------------------------------------------------------------------------------

# The tree builder leaves some registers on a net that also feeds the next
# level of buffers, so their clock pin sees the whole trunk wire (448 ps of
# slew at a csm3 read register, run 26). It can also leave a leaf buffer at
# the root cluster with a few of its registers 500 um away (219 ps at the
# typical corner at bin_lo read registers, run 32). The slow pins of such a
# net get a buffer at their centre, of the net's own leaf size on a trunk and
# of the driver's size on a leaf, so that only the buffer's input sees the
# long wire.
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  set leaf_master ""
  if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set leaf_master [[$driver getInst] getMaster]
  }
  set slow {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set leaf_master [$inst getMaster]
      continue
    }
    if {[[$inst getMaster] isBlock] || ![register_clock_pin $iterm]} {
      continue
    }
    set pin [get_pins -quiet [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
    if {[get_property $pin slew_max] > $clock_sink_slew} {
      lappend slow $iterm
    }
  }
  if {$leaf_master eq "" || [llength $slow] == 0} {
    continue
  }
  lassign [load_centre $slow] x y
  set index [free_index $block clkbuf_eco_ clknet_eco_]
  set name clkbuf_eco_$index
  set buffer [new_clock_buffer $block $leaf_master $name $x $y]
  set leaf_net [odb::dbNet_create $block clknet_eco_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts "Clock net [$net getName]: [llength $slow] register clock pins moved below $name"
  incr buffered
}
puts "Clock buffers added at slow register clock pins: $buffered"

# ------------------------------------------------------------------------------
# Trunk wires round a macro column
# ------------------------------------------------------------------------------

# The tree builder clusters by distance and does not see the macros. A trunk
# buffer under the east column fed the csm2 and csm3 address leaves in their
# pin channel round the end of the column, over 0.547 pF with 0.94 ns of slew
# at the leaf inputs, and those leaves held the latest sinks (3.414 ns on the
# routed chip before the ECO, run 44). Clock buffers whose input slew is over
# 0.5 ns at the slow corner get a repeater of their driver's size at the
# mouth of their channel on the driver's side, or halfway to the driver
# outside a channel, so that the wire is cut in two. Below that slew the
# repeater's own delay takes what the shorter wires save. Only the passes
# before the last add them, so that the clocks they change are repaired
# again.
proc channel_mouth {block loads_x loads_y driver_x driver_y} {
  set below ""
  set above ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$loads_x < [$box xMin] || $loads_x > [$box xMax]} {
      continue
    }
    if {[$box yMax] <= $loads_y && ($below eq "" || [$box yMax] > [$below yMax])} {
      set below $box
    }
    if {[$box yMin] >= $loads_y && ($above eq "" || [$box yMin] < [$above yMin])} {
      set above $box
    }
  }
  set reach [expr {100 * $::dbu}]
  if {$below eq "" || $above eq "" || $loads_y - [$below yMax] > $reach || [$above yMin] - $loads_y > $reach} {
    return [list [expr {($loads_x + $driver_x) / 2}] [expr {($loads_y + $driver_y) / 2}]]
  }
  set west [expr {max([$below xMin], [$above xMin])}]
  set east [expr {min([$below xMax], [$above xMax])}]
  if {abs($driver_x - $west) + $loads_x - $west <= abs($driver_x - $east) + $east - $loads_x} {
    return [list [expr {$west - 10 * $::dbu}] $loads_y]
  }
  return [list [expr {$east + 2 * $::dbu}] $loads_y]
}

set ::dbu [$block getDbUnitsPerMicron]
set repeaters 0
if {!([info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL))} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set far {}
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set pin [get_pins -quiet [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
      if {$pin ne "" && [get_property $pin slew_max] > 0.5} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    lassign [load_centre $far] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [channel_mouth $block $x $y $driver_x $driver_y] x y
    set index [free_index $block clkbuf_repeater_ clknet_repeater_]
    set name clkbuf_repeater_$index
    set repeater [new_clock_buffer $block [[$driver getInst] getMaster] $name $x $y]
    set far_net [odb::dbNet_create $block clknet_repeater_$index]
    $far_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    puts [format "Clock net %s: %d clock buffers moved below %s at (%.1f, %.1f)" [$net getName] [llength $far] \
      $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    incr repeaters
  }
}
puts "Clock repeaters added on trunk wires: $repeaters"

# ------------------------------------------------------------------------------
# BIST clock pins of the macros
# ------------------------------------------------------------------------------

# A macro takes the same clock on A_CLK and A_BIST_CLK, 1.5 um apart, and the
# tree builder can hang the two pins on different leaves. The BIST pin of
# ring1 was then reached by a 400 um detour round its column, with 1.77 ns of
# slew at the slow corner (run 30). Where both leaves hang from one net, the
# BIST pin joins the leaf of the functional pin.
set joined 0
foreach inst [$block getInsts] {
  set functional [$inst findITerm A_CLK]
  set bist [$inst findITerm A_BIST_CLK]
  if {![[$inst getMaster] isBlock] || $functional eq "NULL" || $bist eq "NULL"} {
    continue
  }
  set functional_net [$functional getNet]
  set bist_net [$bist getNet]
  if {$functional_net eq "NULL" || $bist_net eq "NULL" || $functional_net eq $bist_net} {
    continue
  }
  set parents {}
  foreach net [list $functional_net $bist_net] {
    set driver [clock_driver $net]
    set input [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    lappend parents [expr {$input eq "NULL" ? "" : [$input getNet]}]
  }
  if {[lindex $parents 0] eq "" || [lindex $parents 0] ne [lindex $parents 1]} {
    puts "Macro [$inst getName]: clock pins on leaves of different nets, left as they are"
    continue
  }
  $bist disconnect
  $bist connect $functional_net
  puts "Macro [$inst getName]: A_BIST_CLK moved from [$bist_net getName] to [$functional_net getName]"
  incr joined
}
puts "Macro BIST clock pins joined to their functional leaf: $joined"

# A clock buffer left with no load but antenna diodes, such as a leaf whose
# only sink was a BIST clock pin, is removed with its diodes
set emptied 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [clock_loads $net]] > 0} {
    continue
  }
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend diodes [$iterm getInst]
    }
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  puts "Clock buffer [$inst getName] without loads removed with [llength $diodes] diodes"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
}
puts "Clock buffers without loads removed: $emptied"
