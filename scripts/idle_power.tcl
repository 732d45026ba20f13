# ==============================================================================
# idle_power.tcl: imaging, idle and BIST power from simulated activity
# ==============================================================================

set report $::env(REPORT)
file delete -force $report

if {[info exists ::env(INSTANCE_POWER)]} {
  set instance_power $::env(INSTANCE_POWER)
} else {
  set instance_power [file rootname $report]_instances.tsv
}
file delete -force $instance_power

set database $::env(DATABASE)
set activity $::env(ACTIVITY)
if {![file isfile $database]} {
  error "$database does not exist"
}

# A limit can be tightened for a test run, never relaxed
set limit 15.0
if {[info exists ::env(LIMIT)]} {
  if {![string is double -strict $::env(LIMIT)] || $::env(LIMIT) > $limit} {
    error "LIMIT must be a number no larger than $limit"
  }
  set limit $::env(LIMIT)
}

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

read_db $database

source [file join [file dirname [info script]] timing_inputs.tcl]
set cell_liberty [read_corner_libraries typ]

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set parasitics [read_parasitics]

# ------------------------------------------------------------------------------
# Activity windows
# ------------------------------------------------------------------------------

# Each window is a SAIF file of scripts/activity_sim.py, from the gate-level
# run of the bench on the netlist of this database
set scope   activity_tb/bench/dut
set windows {idle hop map bist}

# Every cell pin must take its activity from the SAIF or a clock, but for the
# macro outputs and their loads, about 0.6% of the pins
set min_annotated 99.0

proc saif_seconds {path} {
  set file [open $path r]
  set header [read $file 1000]
  close $file
  if {![regexp {\(TIMESCALE 1ps\)} $header] || ![regexp {\(DURATION (\d+)\)} $header -> duration]
      || $duration == 0} {
    error "$path has no window length in ps"
  }
  return [expr {$duration * 1e-12}]
}

# Activity origin of every cell pin. The timer keeps the SDC rate on the
# ungated clock trees, which is the simulated rate there, and gives macro
# outputs and their loads no activity at all.
proc origins {} {
  set counts {saif 0 clock 0 other 0}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction != internal"] {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {saif clock}} {
      set origin other
    }
    dict incr counts $origin
  }
  return $counts
}

# Standard-cell power of the annotated window, without the SRAMs and pads
proc cell_power {} {
  # total, sequential, combinational, clock, macro, pad: four figures each
  set groups [sta::design_power [sta::cmd_scene]]
  set total  [lindex $groups 3]
  set macro  [lindex $groups 19]
  set pad    [lindex $groups 23]
  return [expr {$total - $macro - $pad}]
}

# The timer weighs each when condition of an SRAM clock energy by the product
# of the enables' duties, as if they were independent, and so undercounts the
# accesses of a macro that is not busy in every cycle. The access counts of the
# simulation give the clock energy directly. Watts of each macro from them:
proc access_power {path seconds} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  set watts {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 9} {
      error "unreadable line in $path: $line"
    }
    lassign $fields name reads writes bist_reads bist_writes read_pj write_pj bist_read_pj bist_write_pj
    set joules [expr {1e-12 * ($reads * $read_pj + $writes * $write_pj + $bist_reads * $bist_read_pj \
                               + $bist_writes * $bist_write_pj)}]
    dict set watts $name [expr {$joules / $seconds}]
  }
  close $file
  return $watts
}

# Pad cells are left out, because their supply pins sit on the pad ring and not
# on the core grid
proc instance_powers {} {
  set powers {}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isPad] || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    dict set powers [$db_inst getName] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
  return $powers
}

foreach window $windows {
  set path $activity/$window.saif
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  set seconds($window) [saif_seconds $path]
  read_saif -scope $scope $path
  set counts [origins]
  set pins [expr {[dict get $counts saif] + [dict get $counts clock] + [dict get $counts other]}]
  set annotated($window) [expr {100.0 * ([dict get $counts saif] + [dict get $counts clock]) / $pins}]
  puts [format "%-8s %d pins from the SAIF, %d from the SDC clocks, %d without activity" $window \
    [dict get $counts saif] [dict get $counts clock] [dict get $counts other]]
  if {$annotated($window) < $min_annotated} {
    error [format "%s annotates %.2f%% of the pins, below %.1f%%" $path $annotated($window) $min_annotated]
  }
  set cells($window)  [cell_power]
  set powers($window) [instance_powers]

  # Each macro draws the larger of the two figures
  set accesses [access_power $activity/${window}_macros.txt $seconds($window)]
  if {[dict size $accesses] != [llength [get_cells -hierarchical -filter "is_memory"]]} {
    error "$activity/${window}_macros.txt counts [dict size $accesses] macros"
  }
  set timer_macros($window)  0.0
  set access_macros($window) 0.0
  set macros($window)        0.0
  dict for {name watts} $accesses {
    if {![dict exists $powers($window) $name]} {
      error "$activity/${window}_macros.txt names $name, which is not a macro of $database"
    }
    set timer [dict get $powers($window) $name]
    set timer_macros($window)  [expr {$timer_macros($window) + $timer}]
    set access_macros($window) [expr {$access_macros($window) + $watts}]
    set larger [expr {max($timer, $watts)}]
    set macros($window) [expr {$macros($window) + $larger}]
    dict set powers($window) $name $larger
  }
}

# ------------------------------------------------------------------------------
# Peak power for the IR drop
# ------------------------------------------------------------------------------

set peak_name ""
set peak_total 0.0
foreach window {hop map bist} {
  set total [expr {$cells($window) + $macros($window)}]
  if {$total > $peak_total} {
    set peak_name  $window
    set peak_total $total
  }
}

# The rails are judged at 1.25 times the peak
set margin 1.25
set table_total 0.0
set out [open $instance_power w]
puts $out "# generated by scripts/idle_power.tcl from $database and $activity/$peak_name.saif, do not edit"
puts $out "# window $peak_name at $margin times its typical power, watts per instance"
dict for {name watts} $powers($peak_name) {
  set scaled [expr {$margin * $watts}]
  set table_total [expr {$table_total + $scaled}]
  puts $out "$name\t$scaled"
}
close $out

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Full load is the lower of the two imaging phases, so that the ratio is the
# larger of the two
if {$cells(hop) <= $cells(map)} {
  set load hop
} else {
  set load map
}
set idle_pct [expr {100.0 * $cells(idle) / $cells($load)}]
set verdict  [expr {$idle_pct <= $limit ? "PASS" : "FAIL"}]

set lines {}
lappend lines "Database        $database"
lappend lines "Corner          typ_1p20V_25C, SDC constraints/func.sdc"
lappend lines "Parasitics      $parasitics"
lappend lines "Cell Liberty    $cell_liberty"
lappend lines "Activity        $activity, scope $scope"
lappend lines "SRAM power      estimate: the kit's typical Liberty gives one energy per access, and each"
lappend lines "                macro is taken at the larger of the timer's figure and its access count's"
lappend lines [format "%-8s %9s %9s %10s %11s %11s %10s %10s" window "window us" annotated "cells mW" \
  "SRAM timer" "SRAM count" "SRAMs mW" "core mW"]
foreach window $windows {
  lappend lines [format "%-8s %9.1f %8.2f%% %10.3f %11.3f %11.3f %10.3f %10.3f" $window \
    [expr {1e6 * $seconds($window)}] $annotated($window) [expr {1e3 * $cells($window)}] \
    [expr {1e3 * $timer_macros($window)}] [expr {1e3 * $access_macros($window)}] \
    [expr {1e3 * $macros($window)}] [expr {1e3 * ($cells($window) + $macros($window))}]]
}
lappend lines [format "Idle ratio      idle cells over %s cells" $load]
lappend lines [format "Peak            %s, %.3f mW at %.2f times in %s (estimate)" $peak_name \
  [expr {1e3 * $table_total}] $margin $instance_power]
lappend lines [format "RESULT idle_power_pct %.2f %.1f %s" $idle_pct $limit $verdict]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
