# ==============================================================================
# clock_root.tcl: clock gates in one cluster below the corridor
# ==============================================================================

# The clk trunk comes down the corridor from the north pad, and every gated
# branch starts from a cluster of gates at the top of the south band, so an
# idle chip toggles only the trunk and the ungated registers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Corridor from the macro columns
# ------------------------------------------------------------------------------

# Column macros stand above the south band, whose own memories sit on the
# core's south edge
set middle         [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_left  [$core xMin]
set corridor_right [$core xMax]
set band_top       [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    continue
  }
  set band_top [expr {min($band_top, [$box yMin])}]
  if {[$box xMax] < $middle} {
    set corridor_left [expr {max($corridor_left, [$box xMax])}]
  } else {
    set corridor_right [expr {min($corridor_right, [$box xMin])}]
  }
}

# ------------------------------------------------------------------------------
# Root cluster
# ------------------------------------------------------------------------------

# Two rows of six gates, 8 um apart, under the corridor's centre and two rows
# below the column bottoms. They are placed and held before global placement,
# since the placer's regions diverge on a cluster this small.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top - 2 * 3.78 * $dbu && [$box yMin] >= $band_top - 5 * 3.78 * $dbu} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $rows]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 12} {
  error "expected 12 root clock gates, found [llength $gates]"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set site   [expr {round(0.48 * $dbu)}]
set pitch  [expr {8 * $site + [[[lindex $gates 0] getMaster] getWidth]}]
set centre [expr {($corridor_left + $corridor_right) / 2}]
set left   [expr {($centre - 3 * $pitch) / $site * $site}]

set index 0
foreach inst $gates {
  set row [lindex $rows [expr {2 * ($index / 6)}]]
  set x   [expr {$left + ($index % 6) * $pitch}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "  %-60s %9.2f %9.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]]
  incr index
}
puts [format "Clock root: 12 gates under the corridor, %.1f to %.1f um" \
  [expr {$corridor_left / double($dbu)}] [expr {$corridor_right / double($dbu)}]]
