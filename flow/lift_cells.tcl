# ==============================================================================
# lift_cells.tcl: cells moved off macros before legalization
# ==============================================================================

# Buffers and gates that repair places on a macro pin lie inside the macro's
# outline. The legalizer does not search the channel beside the pin for them
# but moves them off the macro through its far side, up to 755 um away: in
# run 15 a NAND2 of the csm1 read path went from channel D to the south band
# and the read register missed setup by 1.26 ns at global route. Each such
# cell is set, before every legalization, at the nearest point that lies
# outside every macro and every hard placement blockage.
proc lift_cells {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set lifted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    if {![cell_blocked $obstacles $x $y $width $height]} {
      continue
    }

    # Candidate corners from the obstacles' edges
    set xs [list $x]
    set ys [list $y]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      lappend xs [expr {$x0 - $width}] $x1
      lappend ys [expr {$y0 - $height}] $y1
    }
    set best ""
    set best_distance 0
    foreach cx $xs {
      if {$cx < [$core xMin] || $cx + $width > [$core xMax]} {
        continue
      }
      foreach cy $ys {
        if {$cy < [$core yMin] || $cy + $height > [$core yMax]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        if {[cell_blocked $obstacles $cx $cy $width $height]} {
          continue
        }
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr lifted
    }
  }
  puts "Cells lifted off macros and blockages: $lifted"
}

proc cell_blocked {obstacles x y width height} {
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 1
    }
  }
  return 0
}

# Every legalization of the stage lifts first
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    lift_cells
    ::detailed_placement_stock {*}$args
  }
}
