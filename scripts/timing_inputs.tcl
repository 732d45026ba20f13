# ==============================================================================
# timing_inputs.tcl: Liberty and parasitics for the project's timing reports
# ==============================================================================

# Cells, pads and the SRAMs of the database, all from the kit; a missing file
# is an error. Returns the cell Liberty with its revision, for the reports.
proc read_corner_libraries {corner} {
  set suffixes {
    slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
    typ  {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
    fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
  }
  if {![dict exists $suffixes $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $suffixes $corner] core io sram
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_lib $kit/sg13g2_stdcell/lib
  set libraries [list $cell_lib/sg13g2_stdcell_$core.lib $kit/sg13g2_io/lib/sg13g2_io_$io.lib]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set library $kit/sg13g2_sram/lib/[$master getName]_$sram.lib
    if {[$master isBlock] && $library ni $libraries} {
      lappend libraries $library
    }
  }
  foreach library $libraries {
    if {![file isfile $library]} {
      error "$library does not exist"
    }
    read_liberty $library
  }

  set cell_file [lindex $libraries 0]
  set stream [open $cell_file r]
  set header [read $stream 4000]
  close $stream
  if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $header -> revision]} {
    error "no revision in $cell_file"
  }
  return "[file tail $cell_file] of the kit, revision $revision"
}

# The extraction named by SPEF, or else an estimate from placement; returns
# the line that the reports print
proc read_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    return "extracted ($::env(SPEF))"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}
