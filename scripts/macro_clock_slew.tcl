# ==============================================================================
# macro_clock_slew.tcl: SRAM clock-pin slew against 80% of the limit
# ==============================================================================

# One corner a session. Each macro's tied A_CLK and A_BIST_CLK pins must stay
# 20% under the max_transition of the macro Liberty at that corner, so that
# another placement cannot use up the limit.

set corner $::env(CORNER)
set margin 0.20

set database $::env(DATABASE)
if {![file isfile $database]} {
  error "$database does not exist"
}

read_db $database
set block [ord::get_db_block]

source [file join [file dirname [info script]] timing_inputs.tcl]
set cell_liberty [read_corner_libraries $corner]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set parasitics [read_parasitics]

# ------------------------------------------------------------------------------
# Limit of a macro pin from its Liberty
# ------------------------------------------------------------------------------

proc pin_limit {master pin_name corner} {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$suffix.lib
  set file [open $path]
  set text [read $file]
  close $file
  set pattern [format {pin\s*\(\s*%s\s*\)\s*\{[^\}]*?max_transition\s*:\s*"?([0-9.]+)} $pin_name]
  if {![regexp $pattern $text -> limit]} {
    error "no max_transition for $pin_name in $path"
  }
  return $limit
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "" "SRAM clock pins, $corner corner, parasitics $parasitics, cells $cell_liberty"
lappend lines [format "%-34s %-11s %9s %9s %8s  %s" macro pin slew_ns limit_ns margin driver]
set worst 1.0
set pins 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin_name is not connected"
    }
    set pin [get_pins [string map {\\ ""} [$inst getName]]/$pin_name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    set limit [pin_limit [$master getName] $pin_name $corner]
    set left [expr {1.0 - $slew / $limit}]
    set worst [expr {min($worst, $left)}]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
      }
    }
    lappend lines [format "%-34s %-11s %9.3f %9.3f %7.1f%%  %s" \
      [$inst getName] $pin_name $slew $limit [expr {100.0 * $left}] $driver]
    incr pins
  }
}
if {$pins == 0} {
  error "no SRAM clock pin found"
}

set verdict [expr {$worst >= $margin ? "PASS" : "FAIL"}]
lappend lines [format "RESULT macro_clock_slew_%s_margin_pct %.1f %.1f %s" $corner [expr {100.0 * $worst}] [expr {100.0 * $margin}] $verdict]

set out [open $::env(REPORT) a]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
  exit 1
}
