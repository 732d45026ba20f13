# ==============================================================================
# ir_drop.tcl: static IR drop of VDD and VSS from the pads
# ==============================================================================

set report $::env(REPORT)
file delete -force $report

set database       $::env(DATABASE)
set instance_power $::env(INSTANCE_POWER)
foreach path [list $database $instance_power] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# A limit can be tightened for a test run, never relaxed
set limit 2.0
if {[info exists ::env(LIMIT)]} {
  if {![string is double -strict $::env(LIMIT)] || $::env(LIMIT) > $limit} {
    error "LIMIT must be a number no larger than $limit"
  }
  set limit $::env(LIMIT)
}

set supply 1.2

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# No Liberty is read. The solver adds the timer's own cell power to any power
# given per instance, so every instance draws exactly the power in the table.
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells added by the clock tree and repair stages are joined to the rails here
# as the final stage joins them, so that their current is not lost
global_connect

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set powers {}
set table_total 0.0
set table [open $instance_power r]
set window "not stated"
while {[gets $table line] >= 0} {
  if {[regexp {^# (window .*)$} $line -> window]} {
    continue
  }
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name watts
  if {![string is double -strict $watts]} {
    error "unreadable line in $instance_power: $line"
  }
  dict set powers $name $watts
  set table_total [expr {$table_total + $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
}
close $table
if {[dict size $powers] == 0 || $table_total <= 0} {
  error "$instance_power gives no power"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ------------------------------------------------------------------------------
# Rails
# ------------------------------------------------------------------------------

# The supplies enter only at the core supply pads. Each pad is fed at its own
# bond pad, the cover cell on the same net that touches the pad.
proc bond_pads {net pattern} {
  set covers {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
      lappend covers [$iterm getInst]
    }
  }

  set block [ord::get_db_block]
  set one_micron [$block getDbUnitsPerMicron]
  set found {}
  foreach pad [$block getInsts] {
    if {![string match $pattern [$pad getName]]} {
      continue
    }
    set pad_box [$pad getBBox]
    set bond ""
    foreach cover $covers {
      set box [$cover getBBox]
      if {[$box xMin] <= [$pad_box xMax] + $one_micron && [$box xMax] >= [$pad_box xMin] - $one_micron
          && [$box yMin] <= [$pad_box yMax] + $one_micron && [$box yMax] >= [$pad_box yMin] - $one_micron} {
        set bond $cover
      }
    }
    if {$bond eq ""} {
      error "[$pad getName] has no bond pad on [$net getName]"
    }
    lappend found [$pad getName] $bond
  }
  return $found
}

proc solve_rail {name pattern volts} {
  global report dbu powers
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }

  set sources [file rootname $report]_$name.vsrc
  set out [open $sources w]
  set pads {}
  foreach {pad bond} [bond_pads $net $pattern] {
    set box [$bond getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [expr {[$box getDX] / double($dbu)}]
    puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
    lappend pads $pad
  }
  close $out
  if {[llength $pads] == 0} {
    error "no pad matches $pattern"
  }

  set voltages [file rootname $report]_$name.csv
  file delete -force $voltages
  analyze_power_grid -net $name -vsrc $sources -voltage_file $voltages

  # Worst instance pin, worst drop in each tile of one strap pitch, and every
  # instance that reached the rail
  set tile 75.6
  set worst_drop 0.0
  set worst_pin  ""
  set worst_xy   {0 0}
  set tiles {}
  set reached {}
  set file [open $voltages r]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y voltage
    set inst [join [lrange $fields 0 end-5] ,]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_pin  "$inst/[lindex $fields end-4]"
      set worst_xy   [list $x $y]
    }
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
    dict set reached $inst 1
  }
  close $file
  if {[dict size $reached] == 0} {
    error "$name reaches no instance"
  }

  set map [open [file rootname $report]_${name}_map.csv w]
  puts $map "# generated by scripts/ir_drop.tcl, worst drop in mV per $tile um tile"
  puts $map "x_um,y_um,drop_mv"
  foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
    lassign $key column row
    puts $map [format "%.1f,%.1f,%.2f" [expr {($column + 0.5) * $tile}] [expr {($row + 0.5) * $tile}] \
      [expr {1e3 * [dict get $tiles $key]}]]
  }
  close $map

  # Current of an instance that is not on the rail is lost, so the drop would
  # be too low
  set missing {}
  dict for {inst watts} $powers {
    if {$watts > 0 && ![dict exists $reached $inst]} {
      lappend missing $inst
    }
  }
  return [list $pads $worst_drop $worst_pin $worst_xy $missing]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Database        $database"
lappend lines "Power           $instance_power"
lappend lines "Peak            $window"
lappend lines [format "Total           %.3f mW over %d instances (estimate, SRAM power from the typical SRAM Liberty)" \
  [expr {1e3 * $table_total}] [dict size $powers]]

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set failed 0
set results {}
foreach {rail pattern volts} [list VDD u_pad_vdd_* $supply VSS u_pad_vss_* 0.0] {
  lassign [solve_rail $rail $pattern $volts] pads drop pin location missing
  lassign $location x y
  set drop_pct [expr {100.0 * $drop / $supply}]
  lappend lines [format "%-15s %d pads: %s" $rail [llength $pads] [join $pads " "]]
  lappend lines [format "%-15s %.2f mV worst at %s" "" [expr {1e3 * $drop}] $pin]
  lappend lines [format "%-15s at (%.1f, %.1f) um, %.0f um from the die centre" "" $x $y \
    [expr {hypot($x - $centre_x, $y - $centre_y)}]]
  if {[llength $missing]} {
    lappend lines [format "%-15s %d powered instances are not on the rail, e.g. %s" "" [llength $missing] \
      [join [lrange $missing 0 2] " "]]
    lappend results [format "RESULT ir_drop_%s_pct %.3f %.2f FAIL" [string tolower $rail] $drop_pct $limit]
    set failed 1
  } else {
    set verdict [expr {$drop_pct < $limit ? "PASS" : "FAIL"}]
    lappend results [format "RESULT ir_drop_%s_pct %.3f %.2f %s" [string tolower $rail] $drop_pct $limit $verdict]
    if {$verdict ne "PASS"} {
      set failed 1
    }
  }
}
lappend lines {*}$results

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$failed} {
  exit 1
}
