# ==============================================================================
# check_floorplan.tcl: placed chip against its floorplan targets
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "pass  $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rect {shape} {
  return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

proc box {object} {
  return [rect [$object getBBox]]
}

# Area of a box inside a window, in um2
proc overlap {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window left bottom right top
  set width  [expr {min($x1, $right) - max($x0, $left)}]
  set height [expr {min($y1, $top) - max($y0, $bottom)}]
  return [expr {($width > 0 && $height > 0) ? $width * $height : 0.0}]
}

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\](.*\[./\])?u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# Signals route on Metal1 to Metal5, with Metal1 left to pin access
if {$::env(MAX_ROUTING_LAYER) eq "Metal5" && $::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}} {
  pass "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected up to Metal5"
}

if {$::env(PLACE_DENSITY) <= 0.5} {
  pass "placement density $::env(PLACE_DENSITY)"
} else {
  fail "placement density $::env(PLACE_DENSITY) above the 0.5 of the corridor"
}

# ------------------------------------------------------------------------------
# Die, core and utilization
# ------------------------------------------------------------------------------

lassign [rect [$block getDieArea]] die_left die_bottom die_right die_top
set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_side   [expr {$core_right - $core_left}]
set die_side    [expr {$die_right - $die_left}]

if {abs($die_side - ($die_top - $die_bottom)) < 0.01 && abs($core_side - ($core_top - $core_bottom)) < 0.01} {
  pass [format "square die %.0f um and core %.2f um" $die_side $core_side]
} else {
  fail "die or core is not square"
}

set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin [expr {min($core_left - $ring_depth, $core_bottom - $ring_depth, \
                      $die_right - $ring_depth - $core_right, $die_top - $ring_depth - $core_top)}]
if {$margin >= 35.0 && $margin < 36.0} {
  pass [format "core margin %.2f um" $margin]
} else {
  fail [format "core margin %.2f um, expected 35 um" $margin]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is sized for 53% at synthesis. Scan flops and tie cells add to that
# here, and the clock tree and repair must still fit, so 58% is the ceiling.
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
if {$utilization >= 0.50 && $utilization <= 0.58} {
  pass [format "utilization %.3f (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
} else {
  fail [format "utilization %.3f outside 0.50 to 0.58" $utilization]
}

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

set pad_count 0
set supply_count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match u_pad_* [$inst getName]]} {
    incr pad_count
  }
}
if {$pad_count == 69} {
  pass "69 pads"
} else {
  fail "$pad_count pads, expected 69"
}

# Each row lists its pads west to east or south to north, as many as the
# inherited pinout puts on that side
foreach {row side count} {IO_NORTH_PINS north 13 IO_EAST_PINS east 24 IO_SOUTH_PINS south 16 IO_WEST_PINS west 16} {
  set previous -1.0
  set misplaced {}
  foreach name $::env($row) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    lassign [box $inst] x0 y0 x1 y1
    switch $side {
      north { set on_side [expr {$y0 >= $core_top}];    set position $x0 }
      south { set on_side [expr {$y1 <= $core_bottom}]; set position $x0 }
      east  { set on_side [expr {$x0 >= $core_right}];  set position $y0 }
      west  { set on_side [expr {$x1 <= $core_left}];   set position $y0 }
    }
    if {!$on_side || $position <= $previous} {
      lappend misplaced $name
    }
    set previous $position
    if {[string match {u_pad_v??_*} $name]} {
      dict lappend supply_count $side [string range $name 6 8]
    }
  }
  set supplies {}
  if {[dict exists $supply_count $side]} {
    set supplies [dict get $supply_count $side]
  }
  if {[llength $::env($row)] != $count} {
    fail "[llength $::env($row)] $side pads, expected $count"
  } elseif {[llength $misplaced]} {
    fail "$side pads out of place: $misplaced"
  } elseif {"vdd" ni $supplies || "vss" ni $supplies} {
    fail "$side side has no core VDD or VSS pad"
  } else {
    pass "[llength $::env($row)] $side pads in order"
  }
}

# Every port has one pin on each bond pad of its net, which for a signal is
# the bond pad of its own I/O cell and for a supply that of each supply pad
set stray {}
foreach port [$block getBTerms] {
  set bonds {}
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match bondpad* [[[$iterm getInst] getMaster] getName]]} {
      lappend bonds [box [$iterm getInst]]
    }
  }
  set pins [$port getBPins]
  if {![llength $bonds] || [llength $pins] != [llength $bonds]} {
    lappend stray [$port getName]
    continue
  }
  foreach pin $pins {
    set on_bond 0
    foreach bond $bonds {
      if {[overlap [rect [$pin getBBox]] $bond] > 0.0} {
        set on_bond 1
      }
    }
    if {!$on_bond} {
      lappend stray [$port getName]
      break
    }
  }
}
if {[llength $stray]} {
  fail "ports not on their bond pads: $stray"
} else {
  pass "[llength [$block getBTerms]] ports on their bond pads"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Orientation, column edge and pin side of each macro. The columns stand
# COLUMN_INSET off their core edges, with the strip between kept for routing.
set inset $::env(COLUMN_INSET)
set arrangement {
  u_bin_lo   R0 west   u_bin_hi   MX west   u_ring2 R0 west  u_ring1 MX west  u_ring0 R0 west
  u_csm0     R0 east   u_csm1     MX east   u_csm2  R0 east  u_csm3  MX east  u_auto_ram R0 east
  u_comb_ram MX south  u_work_ram MX south
}

set macros {}
foreach {wrapper orientation edge} $arrangement {
  set found [find_macro $wrapper]
  if {[llength $found] != 1} {
    fail "[llength $found] macros under $wrapper, expected one"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $wrapper $inst
  lassign [box $inst] x0 y0 x1 y1
  set problems {}
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], expected $orientation"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  if {$x0 < $core_left - 0.001 || $y0 < $core_bottom - 0.001 || $x1 > $core_right + 0.001 || $y1 > $core_top + 0.001} {
    lappend problems "outside the core"
  }
  switch $edge {
    west  { set flush [expr {abs($x0 - $core_left - $inset) < 0.001}] }
    east  { set flush [expr {abs($x1 - $core_right + $inset) < 0.001}] }
    south { set flush [expr {abs($y0 - $core_bottom) < 0.001}] }
  }
  if {!$flush} {
    lappend problems "not at its place on the $edge core edge"
  }
  if {[llength $problems]} {
    fail "$wrapper: [join $problems {, }]"
  } else {
    pass [format "%-10s %-2s at %8.2f %8.2f" $wrapper $orientation $x0 $y0]
  }
}

set overlaps {}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set first  [lindex $names $i]
    set second [lindex $names $j]
    if {[overlap [box [dict get $macros $first]] [box [dict get $macros $second]]] > 0.0} {
      lappend overlaps "$first/$second"
    }
  }
}
if {[llength $overlaps]} {
  fail "overlapping macros: $overlaps"
} else {
  pass "no macros overlap"
}

# Facing macros leave an 80 um pin channel
set channels {}
foreach {name upper lower} {B u_bin_lo u_bin_hi A u_ring2 u_ring1 D u_csm0 u_csm1 C u_csm2 u_csm3} {
  if {![dict exists $macros $upper] || ![dict exists $macros $lower]} {
    continue
  }
  set top    [lindex [box [dict get $macros $upper]] 1]
  set bottom [lindex [box [dict get $macros $lower]] 3]
  dict set channels $name [list $bottom $top]
  if {$top - $bottom >= 80.0} {
    pass [format "channel %s %.2f um" $name [expr {$top - $bottom}]]
  } else {
    fail [format "channel %s %.2f um, below 80 um" $name [expr {$top - $bottom}]]
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    lappend cells $inst
  }
}

# Both mouths of every pin channel are blocked
set mouths 0
foreach blockage [$block getBlockages] {
  set area [rect [$blockage getBBox]]
  foreach {name range} $channels {
    lassign $range bottom top
    if {abs([lindex $area 1] - $bottom) < 0.01 && abs([lindex $area 3] - $top) < 0.01} {
      incr mouths
    }
  }
}
if {$mouths == 2 * [dict size $channels]} {
  pass "$mouths channel mouths blocked"
} else {
  fail "$mouths channel mouths blocked, expected [expr {2 * [dict size $channels]}]"
}

# Global placement stops at 10% overflow, so cells still spill over the edges
# of macros and blockages until the legalizer moves them out. A keep-out holds
# while cells cover at most those 10% of it.
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [rect [$blockage getBBox]]
}
dict for {wrapper inst} $macros {
  lappend keep_outs [box $inst]
}
set covered [lrepeat [llength $keep_outs] 0.0]
foreach inst $cells {
  set cell [box $inst]
  set index 0
  foreach area $keep_outs {
    set shared [overlap $cell $area]
    if {$shared > 0.0} {
      lset covered $index [expr {[lindex $covered $index] + $shared}]
    }
    incr index
  }
}
set worst 0.0
foreach area $keep_outs used $covered {
  lassign $area left bottom right top
  set worst [expr {max($worst, $used / (($right - $left) * ($top - $bottom)))}]
}
if {$worst <= 0.10} {
  pass [format "keep-outs and macros at most %.1f%% covered by cells" [expr {100.0 * $worst}]]
} else {
  fail [format "a keep-out or macro %.1f%% covered by cells" [expr {100.0 * $worst}]]
}

# ------------------------------------------------------------------------------
# Corridor
# ------------------------------------------------------------------------------

# The corridor runs between the columns, from the higher column bottom to the
# column top; it is checked as a whole and level with each pin channel
if {[dict size $macros] == 12} {
  set corridor_left   [lindex [box [dict get $macros u_ring0]] 2]
  set corridor_right  [lindex [box [dict get $macros u_csm0]] 0]
  set corridor_bottom [expr {max([lindex [box [dict get $macros u_ring0]] 1], [lindex [box [dict get $macros u_auto_ram]] 1])}]
  set corridor_top    [lindex [box [dict get $macros u_bin_lo]] 3]

  set windows [list whole [list $corridor_left $corridor_bottom $corridor_right $corridor_top]]
  foreach {name range} $channels {
    lappend windows "channel $name" [list $corridor_left [lindex $range 0] $corridor_right [lindex $range 1]]
  }
  foreach {label window} $windows {
    lassign $window left bottom right top
    set used 0.0
    foreach inst $cells {
      set used [expr {$used + [overlap [box $inst] $window]}]
    }
    set density [expr {$used / (($right - $left) * ($top - $bottom))}]
    if {$density <= 0.5} {
      pass [format "corridor %-9s density %.3f" $label $density]
    } else {
      fail [format "corridor %-9s density %.3f above 0.5" $label $density]
    }
  }
  puts [format "Corridor %.2f um wide, %.2f um high" [expr {$corridor_right - $corridor_left}] [expr {$corridor_top - $corridor_bottom}]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(VDD|VDDARRAY|VDD!|VDDARRAY!|vdd)$} $pin] && [$net getName] ne "VDD"} {
      lappend unconnected "[$inst getName]/$pin on [$net getName]"
    }
    if {[regexp {^(VSS|VSS!|vss)$} $pin] && [$net getName] ne "VSS"} {
      lappend unconnected "[$inst getName]/$pin on [$net getName]"
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
} else {
  pass "every supply pin connected"
}

# Cells are not on their rows before legalization, so only the fixed pads
# and macros are held to the grid here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  } else {
    pass "$net grid joins every pad and macro"
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set plain {}
set scan  0
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  } elseif {[string match sg13g2_sdfrbp* $master]} {
    incr scan
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      lappend plain "[$inst getName] (SCE)"
    }
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops without scan, first [lrange $plain 0 4]"
} else {
  pass "$scan scan flops on scan_en"
}

# ------------------------------------------------------------------------------
# Constraints of every mode
# ------------------------------------------------------------------------------

# Each mode is read in a session of its own, since one STA session holds one
# set of constraints. Any warning while reading fails, as it means a name that
# matches nothing.
set probe [file join $::env(OBJECTS_DIR) check_mode.tcl]
set channel [open $probe w]
puts $channel {
  # Written by scripts/check_floorplan.tcl to read one mode
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
  puts "Reading $::env(CHECK_SDC)"
  read_sdc $::env(CHECK_SDC)
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  puts "Constraints checked"
}
close $channel

foreach mode {func bist shift capture} {
  set ::env(CHECK_SDC) constraints/$mode.sdc
  set status [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $probe 2>@1} output]
  set findings {}
  set reading 0
  foreach line [split $output \n] {
    if {[string match "Reading *" $line]} {
      set reading 1
    }
    if {$reading && [regexp {^(\[WARNING|\[ERROR|Warning:|Error:)} $line]} {
      lappend findings $line
    }
  }
  if {$status || !$reading || [string first "Constraints checked" $output] < 0} {
    fail "$mode constraints could not be checked: [lrange [split $output \n] end-3 end]"
  } elseif {[llength $findings]} {
    fail "$mode constraints: [join [lrange $findings 0 9] { / }]"
  } else {
    pass "$mode constraints match the design and leave no endpoint unconstrained"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$::failures} {
  puts "Floorplan check: $::failures failed"
  exit 1
}
puts "Floorplan check: all passed"
