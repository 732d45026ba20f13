# ==============================================================================
# read_cell_views.tcl: LEF and Liberty of the chip read back
# ==============================================================================

set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set ::failed 0

# Runs one read with the log captured, so that its warnings and errors are
# counted apart from those of the kit's files
proc read_view {command} {
  utl::teeStringBegin
  set stopped [catch {uplevel #0 $command} message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING|^Warning} $text]
  set errors   [regexp -all -line {^\[ERROR|^Error} $text]
  if {$stopped} {
    puts "Stopped: $message"
    incr errors
  }
  return [list $errors $warnings]
}

proc result {fine line} {
  if {!$fine} {
    set ::failed 1
  }
  puts "READBACK [expr {$fine ? "PASS" : "FAIL"}] openroad $line"
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

read_lef -tech $platform/lef/sg13g2_tech.lef
lassign [read_view [list read_lef -library $views/magdalena.lef]] errors warnings

set lef_pins {}
set master [[ord::get_db] findMaster magdalena]
if {$master eq "NULL"} {
  result 0 "read_lef magdalena.lef: no macro magdalena, $errors errors, $warnings warnings"
} else {
  set unshaped 0
  foreach pin [$master getMTerms] {
    lappend lef_pins [$pin getName]
    if {[llength [$pin getMPins]] == 0} {
      incr unshaped
    }
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set fine [expr {$errors == 0 && $warnings == 0 && $unshaped == 0 && [llength $lef_pins]}]
  result $fine [format "read_lef magdalena.lef: macro magdalena %.1f x %.1f um, class %s, %d pins, %d without shapes, %d errors, %d warnings" \
    $width $height [$master getType] [llength $lef_pins] $unshaped $errors $warnings]
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Every corner's model must hold exactly the pins of the abstract
foreach corner {slow typ fast} {
  set file magdalena_$corner.lib
  lassign [read_view [list read_liberty $views/$file]] errors warnings

  set library [sta::find_liberty magdalena_$corner]
  set cell    "NULL"
  if {$library ne "NULL"} {
    set cell [$library find_liberty_cell magdalena]
  }
  if {$cell eq "NULL"} {
    result 0 "read_liberty $file: no cell magdalena in a library magdalena_$corner, $errors errors, $warnings warnings"
    continue
  }

  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [[$members next] name]
      }
      $members finish
    } else {
      lappend ports [$port name]
    }
  }
  $iterator finish
  set arcs [llength [$cell timing_arc_sets]]

  set unmatched [llength [lmap name [concat $ports $lef_pins] {
    if {$name in $ports && $name in $lef_pins} continue
    set name
  }]]
  set fine [expr {$errors == 0 && $warnings == 0 && $unmatched == 0 && $arcs > 0}]
  result $fine "read_liberty $file: cell magdalena, [llength $ports] pins, $unmatched not matched in the LEF,\
    $arcs timing arc sets, $errors errors, $warnings warnings"
}

if {$::failed} {
  exit 1
}
