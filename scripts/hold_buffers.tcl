# ==============================================================================
# hold_buffers.tcl: area of hold-repair buffers against cell area
# ==============================================================================

set report $::env(REPORT)
file delete -force $report

set database $::env(DATABASE)
if {![file isfile $database]} {
  error "$database does not exist"
}

# A limit can be tightened for a test run, never relaxed
set limit 8.0
if {[info exists ::env(LIMIT)]} {
  if {![string is double -strict $::env(LIMIT)] || $::env(LIMIT) > $limit} {
    error "LIMIT must be a number no larger than $limit"
  }
  set limit $::env(LIMIT)
}

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# repair_timing -hold names each buffer it inserts hold<N> at the top level
# (Resizer::makeUniqueInstName), and resizing keeps the name. Fill and decap
# cells (CORE SPACER) and well taps are no part of the cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} {
  error "$database holds no standard cells"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict  [expr {$hold_pct < $limit ? "PASS" : "FAIL"}]

set lines {}
lappend lines "Database        $database"
lappend lines [format "Cell area       %12.0f um2" $cell_area]
lappend lines [format "Hold buffers    %12d" $hold_count]
lappend lines [format "Hold area       %12.0f um2" $hold_area]
dict for {name count} $hold_masters {
  lappend lines [format "  %-24s %8d" $name $count]
}
lappend lines [format "RESULT hold_buffer_area_pct %.2f %.1f %s" $hold_pct $limit $verdict]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
