# ==============================================================================
# pdn_trim.tcl: row-end straps keep vias only at their row ends
# ==============================================================================

# A row-end strap runs the core's height, and pdngen drops a via stack from
# TopMetal1 to every rail it crosses. Only the rails whose row ends beside
# the strap need one. Every other stack, its vias and the Metal2 to Metal5
# pads between them, only takes tracks from the pin channels and the
# corridor. With all of them in place, run 39's global route kept one unit
# of overflow, and none on the same placement without the straps. The vias
# to TopMetal2 stay, since they hold the strap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set top   [[$tech findLayer TopMetal1] getRoutingLevel]
set reach [expr {round(0.3 * $dbu)}]

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# pdn.tcl keeps, for each row end, the rows with free sites beside it
set kept    0
set removed 0
foreach strap $::row_end_straps {
  lassign $strap net x end
  set rows [dict get $::row_end_rows $end]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > $reach} {
        continue
      }
      if {[$box isVia]} {
        lassign [via_layers $box] bottom upper
        if {[$upper getRoutingLevel] > $top} {
          continue
        }
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level <= 1 || $level >= $top || [$box getDX] > 3 * $dbu || [$box getDY] > 3 * $dbu} {
          continue
        }
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set served 0
      foreach range $rows {
        lassign $range low high
        if {$y >= $low - $reach && $y <= $high + $reach} {
          set served 1
          break
        }
      }
      if {$served} {
        incr kept
      } else {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
# A piece of a strap that lost every via is left floating, and goes too
set pieces 0
foreach strap $::row_end_straps {
  lassign $strap net x end
  set vias {}
  set segments {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > $reach} {
        continue
      }
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[[$box getTechLayer] getRoutingLevel] == $top} {
        lappend segments $box
      }
    }
  }
  foreach segment $segments {
    set joined 0
    foreach via $vias {
      if {[$via yMax] >= [$segment yMin] && [$via yMin] <= [$segment yMax]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      odb::dbSBox_destroy $segment
      incr pieces
    }
  }
}

# A rail whose only stacks were removed, in a row under a hard blockage such
# as a routing strip, is left floating, and goes too
set cut_rows 0
foreach net {VDD VSS} {
  set landings {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [[lindex [via_layers $box] 0] getRoutingLevel] == 1} {
        dict lappend landings [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != 1 || [$box getDX] < 10 * $dbu} {
        continue
      }
      set fed 0
      foreach {y spans} $landings {
        if {$y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        foreach span $spans {
          lassign $span low high
          if {$high >= [$box xMin] && $low <= [$box xMax]} {
            set fed 1
            break
          }
        }
        if {$fed} {
          break
        }
      }
      if {!$fed} {
        odb::dbSBox_destroy $box
        incr cut_rows
      }
    }
  }
}

puts "Row-end strap via stacks: $kept shapes kept at their row ends, $removed removed elsewhere, $pieces floating strap pieces and $cut_rows rails without a via removed"
