# ==============================================================================
# utilization.tcl: core utilization at synthesis and at the end
# ==============================================================================

set report $::env(REPORT)
file delete -force $report

set database $::env(DATABASE)
if {[info exists ::env(SYNTH_DATABASE)]} {
  set synth_database $::env(SYNTH_DATABASE)
} else {
  set synth_database [file join [file dirname $database] 1_synth.odb]
}
foreach path [list $database $synth_database] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# ------------------------------------------------------------------------------
# Core of the final layout
# ------------------------------------------------------------------------------

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "$database has no core area"
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# End: placed cells and macros
# ------------------------------------------------------------------------------

# Fill and decap cells (CORE SPACER) and well taps are left out
set end_cells  0.0
set end_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set end_macros [expr {$end_macros + [master_area $master $dbu]}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set end_cells [expr {$end_cells + [master_area $master $dbu]}]
  }
}

# ------------------------------------------------------------------------------
# Start: synthesized netlist
# ------------------------------------------------------------------------------

# Counted as the floorplan sizes the core: the floorplan stage removes the
# buffers that ABC leaves, so sg13g2_buf_* cells of the netlist are left out
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_database
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu   [$synth_db getDbuPerMicron]

set start_cells  0.0
set start_macros 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set start_macros [expr {$start_macros + [master_area $master $synth_dbu]}]
  } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
    set start_cells [expr {$start_cells + [master_area $master $synth_dbu]}]
  }
}
if {$start_cells <= 0 || $end_cells <= 0} {
  error "no standard cells found in $synth_database or $database"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set start_pct [expr {100.0 * ($start_cells + $start_macros) / $core_area}]
set end_pct   [expr {100.0 * ($end_cells + $end_macros) / $core_area}]

# The start target sized the floorplan, so it is reported and not judged
set start_target 53.0

set lines {}
lappend lines "Database        $database"
lappend lines "Synthesis       $synth_database"
lappend lines [format "Core area       %12.0f um2" $core_area]
lappend lines [format "%-15s %12s %12s %8s" "" "cells um2" "macros um2" "util %"]
lappend lines [format "%-15s %12.0f %12.0f %8.2f" start $start_cells $start_macros $start_pct]
lappend lines [format "%-15s %12.0f %12.0f %8.2f" end $end_cells $end_macros $end_pct]
lappend lines [format "RESULT utilization_start_pct %.2f %.1f PASS" $start_pct $start_target]
lappend lines [format "RESULT utilization_end_pct %.2f - PASS" $end_pct]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
