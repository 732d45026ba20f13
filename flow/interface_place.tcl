# ==============================================================================
# interface_place.tcl: SRAM interface registers at the pin edges
# ==============================================================================

# Each macro's read register, BIST comparator and the registers that drive
# only its input pins are placed in rows along its pin edge before global
# placement and held there. The placer otherwise pulls them towards their
# far loads (GPL-0305 stops region constraints on this design), and the
# macro outputs then run the length of the channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers behind a pin through at most two single-output gates
proc registers_from_output {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      set out [output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend found {*}[registers_from_output [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc registers_to_input {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_to_input [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Macros reached from a register through at most two gates
proc macros_driven {inst} {
  set macros {}
  set out [output_iterm $inst]
  if {$out eq "" || [$out getNet] eq "NULL"} {
    return {}
  }
  set frontier [list [$out getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {[$net getITermCount] > 40} {
        return {}
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          lappend macros [$load getName]
        } elseif {![is_register $load]} {
          set loadout [output_iterm $load]
          if {$loadout ne "" && [$loadout getNet] ne "NULL"} {
            lappend next [$loadout getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $macros]
}

# ------------------------------------------------------------------------------
# Registers of each macro
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set owner  [dict create]
set target [dict create]

proc pin_x {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $x
}

foreach macro $macros {
  set name   [$macro getName]
  set prefix [regsub {\.g_[^.]*\.u_macro$} $name ""]
  set found  {}

  # Wrapper registers: read data, read and BIST strobes, fail flag
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && [is_register $inst]} {
      lappend found $inst
    }
  }

  # Read register bits behind each data output
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach register [registers_from_output $net 2] {
      if {[string first "$prefix." [$register getName]] == 0} {
        dict lappend target $register [pin_x $iterm]
      }
    }
  }

  # Registers that drive this macro's inputs and no other macro
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach register [registers_to_input $net 2] {
      if {[macros_driven $register] eq [list $name]} {
        lappend found $register
        dict lappend target $register [pin_x $iterm]
      }
    }

    # Tie cells of the macro's constant pins, which the floorplan leaves on
    # the pins inside the macro outline, join the rows too
    foreach driver [$net getITerms] {
      set tie [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        lappend found $tie
        dict lappend target $tie [pin_x $iterm]
      }
    }
  }
  foreach inst [lsort -unique $found] {
    if {![dict exists $owner $inst]} {
      dict set owner $inst $macro
    }
  }
}

set counts [dict create]
dict for {inst macro} $owner {
  dict lappend counts [$macro getName] $inst
}
dict for {macro insts} $counts {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  puts [format "%-42s %4d registers %8.1f um of row" $macro [llength $insts] [expr {$width / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Rows along each pin edge
# ------------------------------------------------------------------------------

# One free row next to the pins leaves room for their access, and the rows
# are filled to 50% so that the wrapper's read multiplexers and comparator,
# and later the repair and hold buffers, fit beside the registers. Column
# macros keep their registers out of the channel mouths.
set fill        0.5
set mouth       [expr {round(40.0 * $dbu)}]
set core        [$block getCoreArea]
set middle      [expr {([$core xMin] + [$core xMax]) / 2}]
set rows_by_y   [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}

set reserved [dict create]
dict for {macro insts} $counts {
  set inst  [$block findInst $macro]
  set box   [$inst getBBox]
  set south [expr {[$box yMin] == [$core yMin]}]
  if {$south} {
    set left  [$box xMin]
    set right [$box xMax]
  } else {
    set left  [expr {[$box xMin] + $mouth}]
    set right [expr {[$box xMax] - $mouth}]
  }

  set left  [expr {([$core xMin] + (($left - [$core xMin] + $site - 1) / $site) * $site)}]
  set right [expr {([$core xMin] + (($right - [$core xMin]) / $site) * $site)}]

  set width 0
  foreach register $insts {
    incr width [[$register getMaster] getWidth]
  }
  set count [expr {int(ceil($width / ($fill * ($right - $left))))}]

  # Pins face down in R0 and up in MX
  set first  [expr {[$core yMin] + (([$box yMax] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  set rows {}
  for {set index 1} {$index <= $count} {incr index} {
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height - 1 - $index) * $row_height}]
    } else {
      set y [expr {$first + $index * $row_height}]
    }
    if {![dict exists $rows_by_y $y]} {
      error "no row at [expr {$y / double($dbu)}] um for the registers of $macro"
    }
    lappend rows [dict get $rows_by_y $y]
  }
  if {[$inst getOrient] eq "R0"} {
    dict set reserved $macro [list [$box xMin] [[[lindex $rows end] getBBox] yMin] [$box xMax] [$box yMin]]
  } else {
    dict set reserved $macro [list [$box xMin] [$box yMax] [$box xMax] [[[lindex $rows end] getBBox] yMax]]
  }

  # Registers in pin order, dealt to the rows in turn
  set order {}
  foreach register $insts {
    if {[dict exists $target $register]} {
      set xs [dict get $target $register]
      set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend order [list $register $x]
  }
  set order [lsort -integer -index 1 $order]

  for {set index 0} {$index < $count} {incr index} {
    set placed {}
    set cursor $left
    for {set item $index} {$item < [llength $order]} {incr item $count} {
      lassign [lindex $order $item] register x
      set w [[$register getMaster] getWidth]
      set x [expr {max($cursor, ($x - $w / 2 - [$core xMin]) / $site * $site + [$core xMin])}]
      lappend placed [list $register $x]
      set cursor [expr {$x + $w + $site}]
    }

    # Pushed back from the right end where the row overflows. A free site
    # after every cell leaves room for the resizer, which upsizes held
    # registers too (sg13g2_sdfrbpq_1 to _2 adds one site).
    set limit [expr {$right - $site}]
    for {set item [expr {[llength $placed] - 1}]} {$item >= 0} {incr item -1} {
      lassign [lindex $placed $item] register x
      set w [[$register getMaster] getWidth]
      set x [expr {min($x, ($limit - $w - [$core xMin]) / $site * $site + [$core xMin])}]
      if {$x < $left} {
        error "the registers of $macro do not fit in $count rows (row $index, [llength $placed] cells, [expr {($right - $left) / double($dbu)}] um)"
      }
      lset placed $item 1 $x
      set limit [expr {$x - $site}]
    }

    set row [lindex $rows $index]
    foreach item $placed {
      lassign $item register x
      $register setOrient [$row getOrient]
      $register setLocation $x [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
    }
  }
  puts [format "%-42s %4d registers in %d rows" $macro [llength $insts] $count]
}

# ------------------------------------------------------------------------------
# Pin channels kept for the interface rows and routing
# ------------------------------------------------------------------------------

# Between two facing macros, whatever the interface rows leave is kept free
# of cells in global placement, so that logic shared by several macros stays
# in the corridor or the south band and no net crosses a macro strip inside
# a column. The blockage is soft: legalization may still use it for the
# buffers that repair inserts at the macro pins when the rows are full.
foreach lower [dict keys $reserved] {
  set inst [$block findInst $lower]
  if {[$inst getOrient] ne "MX" || [[$inst getBBox] yMin] == [$core yMin]} {
    continue
  }
  set upper ""
  foreach other [dict keys $reserved] {
    set candidate [$block findInst $other]
    if {[$candidate getOrient] eq "R0" && [[$candidate getBBox] xMin] == [[$inst getBBox] xMin]
        && [[$candidate getBBox] yMin] > [[$inst getBBox] yMax]
        && ($upper eq "" || [[$candidate getBBox] yMin] < [[[$block findInst $upper] getBBox] yMin])} {
      set upper $other
    }
  }
  if {$upper eq ""} {
    continue
  }
  lassign [dict get $reserved $lower] x0 y0 x1 y1
  lassign [dict get $reserved $upper] ux0 uy0 ux1 uy1
  if {$uy0 > $y1} {
    create_blockage -soft -region [list [expr {$x0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$uy0 / double($dbu)}]]
    puts [format "Channel between %s and %s: %.2f um for routing" $lower $upper [expr {($uy0 - $y1) / double($dbu)}]]
  }
}
