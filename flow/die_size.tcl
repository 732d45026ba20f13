# ==============================================================================
# die_size.tcl: core and die from the synthesized cell area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# ABC buffers are removed later in this stage, so they are not counted
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

# The side is a whole number of 30.24 um steps, the common multiple of the
# 0.48 um site and the 3.78 um row, so the core ends on both grids
set utilization $::env(CORE_TARGET_UTILIZATION)
set step        30.24
set side        [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization) / $step) * $step}]

# The pad ring takes 320 um a side (seal ring offset 70, bond pad 70, I/O cell
# 180) and a margin of 35 um holds the core ring and the pad escapes
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin     35.0
set core_x     [expr {ceil(($ring_depth + $margin) / 0.48) * 0.48}]
set core_y     [expr {ceil(($ring_depth + $margin) / 3.78) * 3.78}]
set die        [expr {ceil($core_y + $side + $ring_depth + $margin)}]

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------

# Every pad needs the narrowest I/O filler (1 um) on both sides, because some
# supply pads break the rules where they abut another pad
set row_length [expr {$die - 2 * $ring_depth}]
foreach row {IO_NORTH_PINS IO_EAST_PINS IO_SOUTH_PINS IO_WEST_PINS} {
  set count  [llength $::env($row)]
  set needed [expr {$count * $::env(IO_WIDTH) + ($count + 1) * 1.0}]
  puts [format "Pad row %-13s %2d pads, %7.1f um needed of %7.1f um" $row $count $needed $row_length]
  if {$needed > $row_length} {
    error "$row does not fit: $count pads need $needed um and the row is $row_length um, so the die is pad-limited"
  }
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y [expr {$core_x + $side}] [expr {$core_y + $side}]]
set ::env(DIE_AREA)  [format "0 0 %.0f %.0f" $die $die]

puts [format "Cell area        %10.0f um2" $cell_area]
puts [format "Macro area       %10.0f um2" $macro_area]
puts [format "Core side        %10.2f um" $side]
puts [format "Die side         %10.0f um" $die]
puts [format "Core utilization %10.3f" [expr {($cell_area + $macro_area) / ($side * $side)}]]
puts "CORE_AREA $::env(CORE_AREA)"
puts "DIE_AREA  $::env(DIE_AREA)"
