# ==============================================================================
# read_views.tcl: netlist, SPEF and SDC read back in OpenSTA
# ==============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set views  $::env(VIEWS)

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set cell_lib $kit/sg13g2_stdcell/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set ::faults   {}
set ::warnings 0
set ::errors   0

proc fault {message} {
  lappend ::faults $message
  puts "FAIL  $message"
}

# Runs one read with its report captured, so that the warnings and errors of
# the view are counted apart from those of the kit's libraries
proc read_view {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  incr ::warnings [regexp -all -line {^Warning} $text]
  incr ::errors   [regexp -all -line {^Error} $text]
  if {$failed} {
    incr ::errors
    fault "[lindex $command 0] stopped: $message"
  }
  return [expr {!$failed}]
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

switch $corner {
  slow {
    read_liberty $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
  }
  typ {
    read_liberty $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }
  }
  fast {
    read_liberty $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib }
  }
  default {
    error "unknown corner $corner"
  }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set netlist magdalena.v
set spef    magdalena_$corner.spef
set sdc     magdalena_$mode.sdc

set linked 0
if {[read_view [list read_verilog $views/$netlist]]} {
  set linked [read_view {link_design magdalena}]
}
if {!$linked} {
  puts "READBACK FAIL sta $mode/$corner: $netlist does not link"
  exit 1
}
read_view [list read_spef $views/$spef]
read_view [list read_sdc $views/$sdc]

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# A driver without a load needs no parasitics (the clock tree's dummy loads),
# and neither does the link from a port to its pad, which the bond pad covers
# without a wire
proc is_bond_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set port [$pin liberty_port]
  return [expr {$port ne "NULL" && [$port name] eq "pad"
                && [string match sg13g2_io_* [[[$port cell] library] name]]}]
}

proc needs_parasitics {pin} {
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [get_ports -quiet -of_objects $net]]
  set bond  [is_bond_pin $pin]
  foreach load [get_pins -quiet -of_objects $net] {
    if {$load ne $pin && [$load is_load]} {
      incr loads
      if {![is_bond_pin $load]} {
        set bond 0
      }
    }
  }
  return [expr {$loads > 0 && !$bond}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated 0
set partial     0
set left_out    0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> total]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fault "report_parasitic_annotation gave no counts"
  set total 0
}

# The drivers are listed under the first count, and the partly annotated ones
# with their loads under the second
set section 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    incr section
    continue
  }
  if {$section != 1 || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fault "unannotated driver $name is not in the netlist"
    incr unannotated
  } elseif {[needs_parasitics $pin]} {
    if {$unannotated < 5} {
      puts "unannotated: $name"
    }
    incr unannotated
  } else {
    incr left_out
  }
}
if {$unannotated + $left_out != $total} {
  fault "unannotated drivers listed [expr {$unannotated + $left_out}], counted $total"
}
if {$unannotated} {
  fault "$unannotated loaded nets without parasitics"
}
if {$partial} {
  fault "$partial partially annotated nets"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fault "worst slack $value is no figure"
  }
}

# ------------------------------------------------------------------------------
# Chain listing
# ------------------------------------------------------------------------------

# Every port and instance of the listing must be found in the netlist
set listing_faults {}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set listing [file tail $::env(SCAN_CHAINS)]
  set chains  0
  set listed  0
  set missing 0
  set chain   -
  set expected [dict create - 0]
  set counted  [dict create - 0]
  set file [open $::env(SCAN_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq "" || [string match position* $line]} {
      continue
    }
    if {[regexp {^(chain|length|shift_cycles|lockup_latches)\s+(\d+)$} $line -> key value]} {
      if {$key eq "chain"} {
        incr chains
        dict set expected $value 0
        dict set counted $value 0
        set chain $value
      } elseif {$key in {length lockup_latches}} {
        dict incr expected $chain $value
      }
    } elseif {[regexp {^(scan_in|scan_out)\s+(\S+)$} $line -> key port]} {
      if {[llength [get_ports -quiet $port]] != 1} {
        lappend listing_faults "$key port $port not found"
      }
    } elseif {[regexp {^\d+\s+(flop|latch)\s+(\S+)\s+(rise|fall|low|high)\s+(\S+)$} $line -> kind clock active name]} {
      incr listed
      dict incr counted $chain
      if {[sta::find_instance $name] eq "NULL"} {
        incr missing
      }
      if {[llength [get_ports -quiet $clock]] != 1} {
        lappend listing_faults "clock $clock of $name not found"
      }
    } else {
      lappend listing_faults "unread line: $line"
    }
  }
  close $file
  dict for {index count} $counted {
    if {$count != [dict get $expected $index]} {
      lappend listing_faults "chain $index lists $count elements, its length and lockup latches [dict get $expected $index]"
    }
  }
  if {$chains == 0 || $listed == 0} {
    lappend listing_faults "no chain listed"
  }
  if {$missing} {
    lappend listing_faults "$missing instances not found"
  }
  foreach message [lrange $listing_faults 0 9] {
    puts "FAIL  $listing: $message"
  }
  puts "READBACK [expr {[llength $listing_faults] ? "FAIL" : "PASS"}] sta listing: $listing against $netlist,\
        $chains chains, $listed elements, $missing not found, [llength $listing_faults] faults"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {$::errors} {
  fault "$::errors errors while the views were read"
}
if {$::warnings} {
  fault "$::warnings warnings while the views were read"
}

set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
set figures [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
puts "READBACK $verdict sta $mode/$corner: $netlist $spef $sdc, $::errors errors, $::warnings warnings,\
      $unannotated unannotated loaded nets ($left_out drivers without load or wire), $figures"
if {$verdict eq "FAIL" || [llength $listing_faults]} {
  exit 1
}
