# ==============================================================================
# idle_power.tcl: imaging, idle and BIST power of the core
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

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set library $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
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

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Activity model
# ------------------------------------------------------------------------------

# Without a simulation of the workload every figure here is an estimate. Clocks
# run at their SDC rates. A clock gate output gets the full clk rate while the
# workload opens the gate, and no activity while it is closed. Every register
# output toggles on a tenth of the active edges at its clock pin. The pads are
# quiet apart from the microphone data, which changes on every second PDM bit,
# and the timer propagates the rest through the logic. It carries no activity
# out of an SRAM read port, so the read data nets count as quiet.
set period        [get_property [get_clocks clk] period]
set clock_density [expr {2.0 / $period}]
set pdm_density   [expr {0.5 / (24 * $period)}]
set output_rate   0.1

set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set unit_gates {}
set other_gates {}
foreach gate $gates {
  if {[string match u_core.u_clock_control.u_gate_* [get_full_name $gate]]} {
    lappend unit_gates $gate
  } else {
    lappend other_gates $gate
  }
}
if {[llength $unit_gates] == 0} {
  error "no unit clock gate found under u_core.u_clock_control"
}

set macros [get_cells -hierarchical -filter "is_memory"]
if {[llength $macros] == 0} {
  error "no SRAM macro found"
}

# Each register's clock pin and outputs
set registers {}
foreach clock_pin [all_registers -clock_pins] {
  set outputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"]
  lappend registers $clock_pin $outputs
}

proc gate_pins {gates} {
  return [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
}

# One workload: the unit gates that are open, the microphone data rate and
# whether the twelve SRAMs run the March test
proc apply_workload {open_gates pdm bist} {
  set_power_activity -input -density 0
  set_power_activity -input_ports [get_ports pdm_dat*] -density $pdm -duty 0.5

  # Gates outside the clock control unit, such as the register file's, are
  # taken as open in every workload
  set_power_activity -pins [gate_pins $::unit_gates] -density 0 -duty 0
  foreach open [list $::other_gates $open_gates] {
    if {[llength $open]} {
      set_power_activity -pins [gate_pins $open] -density $::clock_density -duty 0.5
    }
  }

  # In the March test every macro writes once a cycle through its BIST port
  # with the functional enables held low. A write costs more than a read in
  # each macro's Liberty, so every cycle is taken as a write.
  foreach {pin duty} {A_MEN 0 A_WEN 0 A_REN 0 A_BIST_EN 1 A_BIST_MEN 1 A_BIST_WEN 1 A_BIST_REN 0} {
    set pins [get_pins -of_objects $::macros -filter "lib_pin_name == $pin"]
    if {$bist} {
      set_power_activity -pins $pins -density 0 -duty $duty
    } else {
      unset_power_activity -pins $pins
    }
  }

  # Register outputs follow the clock that reaches each register
  set by_density {}
  foreach {clock_pin outputs} $::registers {
    lassign [get_property $clock_pin activity] clock_pin_density
    set density [expr {$::output_rate * $clock_pin_density / 2.0 * [sta::time_ui_sta 1.0]}]
    dict lappend by_density $density {*}$outputs
  }
  dict for {density pins} $by_density {
    set_power_activity -pins $pins -density $density -duty 0.5
  }

  # total, sequential, combinational, clock, macro, pad: four figures each
  set groups [sta::design_power [sta::cmd_scene]]
  set total  [lindex $groups 3]
  set macro  [lindex $groups 19]
  set pad    [lindex $groups 23]
  return [list [expr {$total - $macro - $pad}] $macro]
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

# ------------------------------------------------------------------------------
# Workloads
# ------------------------------------------------------------------------------

# Imaging: every unit and memory gate open but the BIST gate
set imaging_gates {}
foreach gate $unit_gates {
  if {![string match *u_gate_bist* [get_full_name $gate]]} {
    lappend imaging_gates $gate
  }
}
lassign [apply_workload $imaging_gates $pdm_density 0] imaging_cells imaging_macros
set imaging_powers [instance_powers]

# Idle: configured but not imaging, with every unit gate closed
lassign [apply_workload {} 0 0] idle_cells idle_macros

# BIST: every gate open, and the processing units in soft reset still counted
# as busy
lassign [apply_workload $unit_gates 0 1] bist_cells bist_macros
set bist_powers [instance_powers]

# ------------------------------------------------------------------------------
# Peak power for the IR drop
# ------------------------------------------------------------------------------

set imaging_total [expr {$imaging_cells + $imaging_macros}]
set bist_total    [expr {$bist_cells + $bist_macros}]
if {$bist_total > $imaging_total} {
  set peak_name bist
  set peak_powers $bist_powers
} else {
  set peak_name imaging
  set peak_powers $imaging_powers
}

# The rails are judged at 1.25 times the peak
set margin 1.25
set table_total 0.0
set out [open $instance_power w]
puts $out "# generated by scripts/idle_power.tcl from $database, do not edit"
puts $out "# workload $peak_name at $margin times its typical power, watts per instance"
dict for {name watts} $peak_powers {
  set scaled [expr {$margin * $watts}]
  set table_total [expr {$table_total + $scaled}]
  puts $out "$name\t$scaled"
}
close $out

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set idle_pct [expr {100.0 * $idle_cells / $imaging_cells}]
set verdict  [expr {$idle_pct <= $limit ? "PASS" : "FAIL"}]

set lines {}
lappend lines "Database        $database"
lappend lines "Corner          typ_1p20V_25C, SDC constraints/func.sdc"
lappend lines "Parasitics      $parasitics"
lappend lines "Activity        estimate: SDC clock rates, gate outputs by workload,"
lappend lines "                register outputs $output_rate per active edge, SRAM read data quiet,"
lappend lines "                pdm_dat [format %.3g [expr {$pdm_density * 1e3}]] MHz of transitions, other pads quiet"
lappend lines [format "%-15s %12s %12s %12s" workload "cells mW" "SRAMs mW" "core mW"]
foreach {name cells macros} [list \
    imaging $imaging_cells $imaging_macros \
    idle    $idle_cells    $idle_macros \
    bist    $bist_cells    $bist_macros] {
  lappend lines [format "%-15s %12.3f %12.3f %12.3f" $name [expr {1e3 * $cells}] [expr {1e3 * $macros}] \
    [expr {1e3 * ($cells + $macros)}]]
}
lappend lines [format "Peak            %s, %.3f mW at %.2f times in %s" $peak_name [expr {1e3 * $table_total}] \
  $margin $instance_power]
lappend lines [format "RESULT idle_power_pct %.2f %.1f %s" $idle_pct $limit $verdict]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
