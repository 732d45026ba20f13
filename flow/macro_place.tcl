# ==============================================================================
# macro_place.tcl: SRAM columns, south band macros and channel mouths
# ==============================================================================

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Hooks run inside a procedure, so what the procedures below share is global
set ::row_origin $core_bottom
set ::row_height 3.78

# Facing macros share one pin channel. Between stacked SRAMs on this kit a
# 40 um channel fails global route and 80 um routes. The north channel carries
# the north pad routes into the corridor. Over the columns it holds no cells.
set pin_channel   80.0
set north_channel 80.0

# Back-to-back macros keep two rows apart, blocked for cells, so that no
# two SRAM outlines touch
set back_gap [expr {2 * $::row_height}]

# Cells are kept out of both ends of every pin channel, so that the routes
# of the channel can enter and leave it
set mouth_depth 40.0

# Both columns stand off the core edge by COLUMN_INSET. The strip between a
# column and its core edge is kept free of cells and carries the north-south
# routes that pass the column on its outer side, since no vertical layer is
# open over a macro.
set inset $::env(COLUMN_INSET)

# ------------------------------------------------------------------------------
# Macros by wrapper instance
# ------------------------------------------------------------------------------

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\](.*\[./\])?u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lower-left corner on the row grid below y, so every channel holds whole rows
proc snap_down {y} {
  return [expr {$::row_origin + floor(($y - $::row_origin) / $::row_height + 1e-6) * $::row_height}]
}

# Pins sit on the bottom edge in R0 and on the top edge in MX
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-3s %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# ------------------------------------------------------------------------------
# West column: bins over the ring
# ------------------------------------------------------------------------------

set column_top [expr {$core_top - $north_channel}]

set bin_lo [find_macro u_bin_lo]
set bin_hi [find_macro u_bin_hi]
set ring2  [find_macro u_ring2]
set ring1  [find_macro u_ring1]
set ring0  [find_macro u_ring0]

set x [expr {$core_left + $inset}]

set y [snap_down [expr {$column_top - [macro_height $bin_lo]}]]
place_sram $bin_lo $x $y R0
set channel_b_top $y

set y [snap_down [expr {$y - $pin_channel - [macro_height $bin_hi]}]]
set channel_b_bottom [expr {$y + [macro_height $bin_hi]}]
place_sram $bin_hi $x $y MX

set y [snap_down [expr {$y - $back_gap - [macro_height $ring2]}]]
place_sram $ring2 $x $y R0
set channel_a_top $y

set y [snap_down [expr {$y - $pin_channel - [macro_height $ring1]}]]
set channel_a_bottom [expr {$y + [macro_height $ring1]}]
place_sram $ring1 $x $y MX

set y [snap_down [expr {$y - $back_gap - [macro_height $ring0]}]]
place_sram $ring0 $x $y R0
set west_left  $x
set west_right [expr {$x + [macro_width $ring0]}]
set west_bottom $y

# ------------------------------------------------------------------------------
# East column: CSM bands over the auto-spectra
# ------------------------------------------------------------------------------

set csm0     [find_macro u_csm0]
set csm1     [find_macro u_csm1]
set csm2     [find_macro u_csm2]
set csm3     [find_macro u_csm3]
set auto_ram [find_macro u_auto_ram]

set x [expr {$core_right - $inset - [macro_width $csm0]}]

set y [snap_down [expr {$column_top - [macro_height $csm0]}]]
place_sram $csm0 $x $y R0
set channel_d_top $y

set y [snap_down [expr {$y - $pin_channel - [macro_height $csm1]}]]
set channel_d_bottom [expr {$y + [macro_height $csm1]}]
place_sram $csm1 $x $y MX

set y [snap_down [expr {$y - $back_gap - [macro_height $csm2]}]]
place_sram $csm2 $x $y R0
set channel_c_top $y

set y [snap_down [expr {$y - $pin_channel - [macro_height $csm3]}]]
set channel_c_bottom [expr {$y + [macro_height $csm3]}]
place_sram $csm3 $x $y MX

set y [snap_down [expr {$y - $back_gap - [macro_height $auto_ram]}]]
place_sram $auto_ram $x $y R0
set east_left  $x
set east_right [expr {$x + [macro_width $auto_ram]}]
set east_bottom $y

# ------------------------------------------------------------------------------
# South band: decimator and FFT work memories
# ------------------------------------------------------------------------------

# Both sit on the south core edge with their pins up into the band. A third
# of the column width west of the comb memory is left to capture, beside the
# PDM pads, and the same again between the two memories to the frame logic.
set comb_ram [find_macro u_comb_ram]
set work_ram [find_macro u_work_ram]

set gap [expr {($west_right - $west_left) / 3.0}]
set x [expr {floor(($core_left + $gap) / 0.48) * 0.48}]
place_sram $comb_ram $x $core_bottom MX

set x [expr {floor(($x + [macro_width $comb_ram] + $gap) / 0.48) * 0.48}]
place_sram $work_ram $x $core_bottom MX

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Routing strips between the columns and the core edges
create_blockage -region [list $core_left $west_bottom $west_left $column_top]
create_blockage -region [list $east_right $east_bottom $core_right $column_top]

# North channel over each column. It joins the channels below only through
# the corridor, and logic that the placer put there (1,300 cells in run 11,
# with a branch of the pair clock tree) reached channels B and D straight
# over bin_lo and csm0.
create_blockage -region [list $west_left $column_top $west_right $core_top]
create_blockage -region [list $east_left $column_top $east_right $core_top]

# Gaps between back-to-back macros
foreach {left right upper lower} [list \
    $west_left  $west_right [expr {[[$bin_hi getBBox] yMin] / double($dbu)}] [expr {[[$ring2 getBBox] yMax] / double($dbu)}] \
    $west_left  $west_right [expr {[[$ring1 getBBox] yMin] / double($dbu)}] [expr {[[$ring0 getBBox] yMax] / double($dbu)}] \
    $east_left  $east_right [expr {[[$csm1 getBBox] yMin] / double($dbu)}]  [expr {[[$csm2 getBBox] yMax] / double($dbu)}] \
    $east_left  $east_right [expr {[[$csm3 getBBox] yMin] / double($dbu)}]  [expr {[[$auto_ram getBBox] yMax] / double($dbu)}]] {
  create_blockage -region [list $left $lower $right $upper]
}

# Mouths of the pin channels, at the core edge and at the corridor
foreach {left right bottom top} [list \
    $west_left $west_right $channel_b_bottom $channel_b_top \
    $west_left $west_right $channel_a_bottom $channel_a_top \
    $east_left $east_right $channel_d_bottom $channel_d_top \
    $east_left $east_right $channel_c_bottom $channel_c_top] {
  create_blockage -region [list $left $bottom [expr {$left + $mouth_depth}] $top]
  create_blockage -region [list [expr {$right - $mouth_depth}] $bottom $right $top]
}

puts [format "Corridor %9.2f to %9.2f um, %7.2f um wide" $west_right $east_left [expr {$east_left - $west_right}]]
