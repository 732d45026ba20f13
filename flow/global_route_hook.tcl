# ==============================================================================
# global_route_hook.tcl: every global route of the stage runs to its end
# ==============================================================================

# The stage's incremental routes after resizing and antenna repair stop with
# GRT-0116 on the overflow left at the channel mouths, and without the cap
# one of them spent over 25 minutes in congestion iterations. Every call
# other than the start of an incremental route gets the stage's own
# arguments, so the overflow is reported and left to the detailed router.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" ni $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::global_route_stock {*}$args
  }
}

# ------------------------------------------------------------------------------
# I/O ring kept free of signal routes
# ------------------------------------------------------------------------------

# The I/O cells carry their supply buses on Metal2 to Metal5 as pins, which
# the global router does not count as blocking, so it ran signal routes along
# the ring through them and the detailed router was left with thousands of
# shorts to IOVDD, IOVSS, VDD and VSS. The ring is blocked on the signal
# layers except for a 4 um strip along each cell's core side, where its pins
# are reached.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set strip [expr {round(4.0 * $dbu)}]
set core  [$block getCoreArea]

set ring_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && [$master getType] ne "PAD" && ![string match sg13g2_Corner* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # The side towards the core loses the strip; corners face no core
  if {$x1 <= [$core xMin]} {
    set facing east
  } elseif {$x0 >= [$core xMax]} {
    set facing west
  } elseif {$y1 <= [$core yMin]} {
    set facing north
  } else {
    set facing south
  }
  if {![string match sg13g2_Corner* [$master getName]]} {
    switch $facing {
      east  { set x1 [expr {$x1 - $strip}] }
      west  { set x0 [expr {$x0 + $strip}] }
      north { set y1 [expr {$y1 - $strip}] }
      south { set y0 [expr {$y0 + $strip}] }
    }
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  incr ring_cells
}
puts "Routing blockages over $ring_cells I/O ring cells"

# ------------------------------------------------------------------------------
# Metal4 over the SRAMs
# ------------------------------------------------------------------------------

# The SRAM abstracts block Metal4 only in part, beside their upright supply
# pins, and the first detailed route ran signals through the gaps, with over
# 3,000 shorts to VDD and VSS over the macros. Metal4 is blocked over each
# macro but for 1 um along its pin edge, where the Metal2 pins are reached.
set edge [expr {round(1.0 * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] + $edge}]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [expr {[$box yMax] - $edge}]
  }
  odb::dbObstruction_create $block [$tech findLayer Metal4] [$box xMin] $y0 [$box xMax] $y1
  incr macros
}
puts "Metal4 blocked over $macros macros"
