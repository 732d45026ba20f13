# ==============================================================================
# eco_repair.tcl: repair of the routed chip in one sign-off mode
# ==============================================================================

# The flow repairs against flow.sdc on global-route parasitics. Each sign-off
# mode is loaded here in a session of its own, with the extracted parasitics
# of every routed net. Slew, capacitance, setup and hold are repaired, the new
# and resized cells are legalized around the fixed rest, and the wires of the
# changed nets are removed for eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(MODE)
read_db $::env(ECO_INPUT)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] lift_cells.tcl]

set block [ord::get_db_block]

# The extracted parasitics are read for every routed net, and the nets that
# this repair changes are estimated from their placement, which the resizer's
# rebuffering needs as well (RSZ-0075 with no source). Nets that an earlier
# mode of the pass changed have no wires yet and are timed without wire load:
# the estimator stops on them (EST-0104 after estimate_parasitics, a crash in
# est::estimate_parasitic_net without it). That makes them fast, which the
# hold repair of the later modes meets with margin, and setup is read again
# on the extraction of the pass's route.
set stem  $::env(SPEF_STEM)
read_spef -corner slow $stem.slow.spef
read_spef -corner fast $stem.fast.spef
est::set_parasitics_src placement
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unwired
  }
}
puts "Nets without wires, timed without wire load: $unwired"

proc slack_line {label} {
  puts [format "%-7s %-7s setup %8.3f ns  TNS %9.3f ns  hold %8.3f ns  TNS %9.3f ns" $label $::mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
slack_line before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_$mode.electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_$mode.hold.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Masters, places and pins before the repair, to find the nets that must be
# routed again. A buffer that the repair removes can leave a net with as many
# pins as before but one of them new, and the detailed router stops on such a
# net's old wires (DRT-0206).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

remove_fillers

source [file join [file dirname [info script]] eco_clock.tcl]

# A net that detours round a macro column is several times longer than its
# placement estimate (0.51 pF behind the NAND3 that drives csm2_addr[3], whose
# pins lie 400 um apart), and repair_design and rebuffering plan from the
# estimate, so they leave such a net alone. The checks are therefore read on
# the extraction. Each driver whose output slew is over 2 ns, or whose load
# is within 15% of its capacitance limit, gets a sg13g2_buf_16 at its pin, and
# each macro input within 10% of its slew limit gets a sg13g2_buf_4 beside
# the pin. The macro margin is the wider one because the fast corner's limit
# is the tighter one relative to its slews, and each pin is listed only at
# its worst corner.
#
# Sign-off extracts more capacitance than the flow: on run 36's routed chip
# its slow-corner load on the four data pins nearest their limit was 1.114
# to 1.119 times the flow's (hold16265/X: 334.1 fF against 298.6 fF, over
# the 300 fF limit). A load within 15% of the limit is therefore repaired,
# which keeps 5% of the limit at sign-off; run 36's earlier rule of 5%
# passed pins at 0.86 of the limit that sign-off read at 0.96.
#
# The timer leaves the slack column of a fanout row empty where the slack
# is -1 (run 36: "fanout16232/X  8  9  (VIOLATED)"), so the slack may be
# missing; it is not used
proc check_rows {check margin} {
  set file $::env(REPORTS_DIR)/eco_${::mode}[string map {- _} $check].rpt
  set count 1000
  report_check_types $check -max_count $count -no_line_splits -digits 4 > $file
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S*) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value]
    } elseif {![regexp {^(|max slew|max capacitance|max fanout|Pin\s.*|-+)$} $line]} {
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  if {[llength $rows] == $count && [lindex $rows end 2] > $margin * [lindex $rows end 1]} {
    error "the $count rows of $file end within the margin"
  }
  set over {}
  foreach row $rows {
    if {[lindex $row 2] > $margin * [lindex $row 1]} {
      lappend over [lindex $row 0]
    }
  }
  return $over
}

proc driven_by_data {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  return [expr {![string match sg13g2_IOPad* $master] && ![string match RM_IHPSG13* $master] &&
    ![string match clkbuf* [get_full_name $cell]] && $net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}

set long_wire_buffer [lindex [get_lib_cells */sg13g2_buf_16] 0]
set long_wires {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin slew_max] > 2.0 && [driven_by_data $pin]} {
    lappend long_wires [get_nets -of_objects $pin]
  }
}
set loaded_macro_outputs {}
foreach name [check_rows -max_capacitance 0.85] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  if {[driven_by_data $pin]} {
    lappend long_wires [get_nets -of_objects $pin]
  } elseif {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] &&
            [[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "CLOCK"} {
    lappend loaded_macro_outputs $pin
  }
}
set long_wires [lsort -unique $long_wires]
set count 0
foreach net $long_wires {
  insert_buffer -buffer_cell $long_wire_buffer -net $net \
    -buffer_name long_wire_${mode}_$count -net_name long_wire_${mode}_${count}_net
  incr count
}
puts "Long wires given a buffer at their driver: [llength $long_wires]"

# The buffer of a macro input goes 4 um out from the nearest macro edge, in
# the rows of the pin channel, so that only a short wire reaches the pin
set input_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
set ::dbu [$block getDbUnitsPerMicron]
proc beside_pin {iterm} {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  set offset [expr {4 * $::dbu}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
set count 0
foreach name [check_rows -max_slew 0.9] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock] || ![$iterm isInputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  insert_buffer -buffer_cell $input_buffer -load_pins [get_pins $name] \
    -location [beside_pin $iterm] \
    -buffer_name macro_input_${mode}_$count -net_name macro_input_${mode}_${count}_net
  incr count
}
puts "Macro inputs given a buffer beside the pin: $count"

# An SRAM output has a capacitance limit of 64 fF, and run 43's sign-off read
# 81 fF on ring1 A_DOUT[57], whose read register stands across a channel
# mouth. Such an output gets a sg13g2_buf_8 beside the pin, which then drives
# the wire.
set output_buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
set count 0
foreach pin $loaded_macro_outputs {
  insert_buffer -buffer_cell $output_buffer -net [get_nets -of_objects $pin] \
    -location [beside_pin [sta::sta_to_db_pin $pin]] \
    -buffer_name macro_output_${mode}_$count -net_name macro_output_${mode}_${count}_net
  incr count
}
puts "Macro outputs given a buffer beside the pin: $count"


# The buffers that repair_design and rebuffering add are sized from the
# placement estimate, and a net of the last pass is never extracted before
# sign-off. Run 32's last pass left a sg13g2_buf_1 fanout buffer on 497 fF of
# wire round a ring column, and another on the scan-enable nets at 461 fF.
# The final pass therefore fixes slew and capacitance only by the buffers
# above, which are sized on the extraction, and repairs setup by sizing.
#
# The resizer counts antenna diodes as fanout, and sign-off does not. On the
# final pass of run 33 a long-wire buffer with eight gates and eight diodes
# was split by repair_design into three sg13g2_buf_1, one of them on 410 fF,
# so the final pass only reports the pins over the Liberty's fanout limit of
# 8 when the diodes are left out.
set final_pass [expr {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)}]
if {$final_pass} {
  set fanout_over 0
  foreach name [check_rows -max_fanout 1.0] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      puts "Fanout over the limit without diodes: $name ($loads)"
      incr fanout_over
    }
  }
  puts "Pins over the fanout limit without diodes: $fanout_over"
} else {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}

# Setup repair sizes a gate on a long wire but rarely buffers it, and the
# final pass only sizes. In run 43 the BIST compare tree of ring1, which
# synthesis shares with ring0, kept three stages with 0.96 to 1.37 ns of
# output slew on 71 to 290 fF and missed setup by 0.277 ns. Each data driver
# on a failing setup path whose output slew is over 0.75 ns gets a
# sg13g2_buf_8 at its pin, so that the buffer drives the wire.
set slow_stage_buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
set slow_stages {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max [expr {$final_pass ? 0.03 : 0.0}]] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.75 &&
        [driven_by_data $pin]} {
      lappend slow_stages [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set slow_stages [lsort -unique $slow_stages]
set count 0
foreach name $slow_stages {
  insert_buffer -buffer_cell $slow_stage_buffer -net [get_nets $name] \
    -buffer_name slow_stage_${mode}_$count -net_name slow_stage_${mode}_${count}_net
  incr count
}
puts "Slow stages of failing setup paths given a buffer: $count"

# Buffer removal merged loads onto one driver up to a fanout of 19 in the
# first round, so the setup repair keeps every buffer. It also strings
# sg13g2_buf_1 rebuffers in series, up to 20 of them on a setup path of
# csm2_addr[7], and chains of four or more are removed again.
#
# The final pass's route moves wires round the changed nets, and run 34's
# sign-off found a lane path at -0.006 ns where this repair had met its zero
# margin, so the final pass keeps 0.03 ns of setup.
set setup_margin [expr {$final_pass ? 0.03 : 0.0}]
if {$final_pass} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning -verbose
} else {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
}
set chained_rebuffers {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set chain [list $inst]
  set current $inst
  while {1} {
    set output_pin [$current findITerm X]
    if {$output_pin eq "NULL"} {
      break
    }
    set output [$output_pin getNet]
    if {$output eq "NULL" || [$output getITermCount] != 2} {
      break
    }
    set next ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $next in $chain} {
      break
    }
    lappend chain $next
    set current $next
  }
  if {[llength $chain] >= 4} {
    lappend chained_rebuffers {*}[lmap member $chain {$member getName}]
  }
}
set chained_rebuffers [lsort -unique $chained_rebuffers]
puts "Rebuffers in chains of four or more: [llength $chained_rebuffers]"
if {[llength $chained_rebuffers] > 0} {
  remove_buffers {*}$chained_rebuffers
}
# The resizer's hold buffers are placed from the estimate too. Run 36's final
# pass put hold16265, a sg13g2_dlygate4sd3_1, beside the driver of
# ring0_wdata[1], so that it drove the whole wire to a load 424 um away,
# which the route took round the ring0/ring1 column: 298.6 fF in the flow's
# extraction and 334.1 fF at sign-off, against 300 fF. The final pass
# therefore leaves hold to the delay cells below, which stand at their
# endpoint, so that each drives only the short wire to its pin and the long
# wire keeps the driver that the extraction checked.
if {!$final_pass} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin \
    -max_buffer_percent 20 -verbose
}

# The resizer stops on inputs that need more than about 1.5 ns, such as the
# scan inputs against the tester's zero minimum delay at the pin edge, where
# it inserts and removes buffers in turn (RSZ-0064). Each such endpoint gets
# delay cells in series at its pin until it meets the margin. In the final
# pass every endpoint under the margin gets them, the short delay cell where
# less than 0.1 ns is missing, and only while the endpoint's setup slack in
# this mode is larger than the slow-corner delay of the cell with its pin
# load and a 0.2 ns allowance (0.6 ns for sg13g2_dlygate4sd1_1, 1.4 ns for
# sg13g2_dlygate4sd3_1); an endpoint left under the margin for setup is
# listed. The path ends are read before the first insertion, which leaves
# the timer's path ends stale (a crash in sta::Properties::getProperty).
#
# A delay cell slows the endpoint in every mode, and a session times only its
# own. In run 43's final pass the shift session put a sg13g2_dlygate4sd3_1 at
# csm2_addr[3] for a hold miss of 0.025 ns read on nets that the func session
# had unwired, and func then missed setup there by 0.463 ns. The setup slack
# of an endpoint is therefore the least of its own mode's and of what the
# other modes' latest sessions of this ECO recorded.
set records [file dirname $::env(ECO_OUTPUT)]
set eco_pass $::env(ECO_PASS)
set other_setup [dict create]
foreach other {func shift capture bist} {
  if {$other eq $mode} {
    continue
  }
  set found 0
  foreach file [list $records/pass${eco_pass}_$other.setup $records/pass[expr {$eco_pass - 1}]_$other.setup] {
    if {![file exists $file]} {
      continue
    }
    set found 1
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
        error "unparsed line in $file: $line"
      }
      if {![dict exists $other_setup $name] || $slack < [dict get $other_setup $name]} {
        dict set other_setup $name $slack
      }
    }
    close $channel
    break
  }
  if {$final_pass && !$found} {
    error "no setup record of $other from pass $eco_pass or the pass before it"
  }
}
puts "Endpoints with setup slack recorded by other modes: [dict size $other_setup]"

set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set short_delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
set hold_limit [expr {$final_pass ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set chained 0
set held_for_setup 0
set hold_ends [lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                                -slack_max $hold_limit] {
  list [get_property $path_end endpoint] [get_property $path_end slack]
}]
foreach hold_end $hold_ends {
  lassign $hold_end pin slack
  for {set stage 0} {$stage < 12 && $slack < $::env(HOLD_SLACK_MARGIN)} {incr stage} {
    if {[catch {set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]}]} {
      break
    }
    set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
    if {$final_pass && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      # A macro's origin is its corner, up to 700 um from the pin
      set location [beside_pin [sta::sta_to_db_pin $pin]]
    }
    set cell $delay_cell
    if {$final_pass} {
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      set setup_slack [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e30}]
      set name [get_full_name $pin]
      if {[dict exists $other_setup $name] && [dict get $other_setup $name] < $setup_slack} {
        set setup_slack [dict get $other_setup $name]
      }
      if {$::env(HOLD_SLACK_MARGIN) - $slack < 0.1} {
        set cell $short_delay_cell
        set needed 0.6
      } else {
        set needed 1.4
      }
      if {$setup_slack < $needed} {
        puts [format "Hold endpoint left under the margin for setup: %s hold %.3f ns setup %.3f ns" \
          [get_full_name $pin] $slack $setup_slack]
        incr held_for_setup
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name eco_${mode}_$chained -net_name eco_${mode}_${chained}_net
    incr chained
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
  }
}
puts "Delay cells in series at endpoints: $chained"
puts "Hold endpoints left under the margin for setup: $held_for_setup"

# ------------------------------------------------------------------------------
# Legalization of the changed cells
# ------------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that the legalizer moves
# only new and resized cells and the wires of every other net stay valid. The
# legalizer leaves a cell that was resized in place over a locked neighbour
# (six in the first trial), so such neighbours are freed and it runs again.
proc overlapped_locked {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set reach -1
    set reach_inst ""
    foreach cell $cells {
      lassign $cell x0 x1 inst
      if {$x0 < $reach} {
        foreach pair [list [list $inst $reach_inst] [list $reach_inst $inst]] {
          lassign $pair mover other
          if {[$mover getPlacementStatus] eq "PLACED" && [$other getPlacementStatus] in {LOCKED FIRM}} {
            lappend found $other
          }
        }
      }
      if {$x1 > $reach} {
        set reach $x1
        set reach_inst $inst
      }
    }
  }
  return [lsort -unique $found]
}

# The interface registers that the flow placed at their macro pins are FIRM,
# which the legalizer does not move, so those that were resized are freed
# for it too and set FIRM again afterwards.
set locked {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]}]
  if {$same && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
puts "Resized interface registers freed for legalization: [llength $firm]"
for {set pass 0} {$pass < 4} {incr pass} {
  detailed_placement
  set freed [overlapped_locked $block]
  puts "Legalization pass $pass: [llength $freed] locked cells overlapped"
  if {[llength $freed] == 0} {
    break
  }
  foreach inst $freed {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend firm $inst
    }
    $inst setPlacementStatus PLACED
  }
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        lappend changed $net
      }
    }
  }
}
set swapped 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] &&
      (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
    lappend changed $net
    if {[dict exists $pins $name] && [llength [dict get $pins $name]] == [$net getITermCount]} {
      incr swapped
    }
  }
}
puts "Nets with as many pins as before but other ones: $swapped"
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells new, resized or moved in $mode: $moved"
puts "Nets changed in $mode: [llength $changed]"
slack_line repaired

# Setup slack of every endpoint within 3 ns, for the other modes' delay cells
set channel [open $records/pass${eco_pass}_$mode.setup w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 3.0] {
  puts $channel [format "%s %.4f" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}
close $channel

write_db $::env(ECO_OUTPUT)
