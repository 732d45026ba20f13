# ==============================================================================
# write_views.tcl: hand-off views of the routed chip at one corner
# ==============================================================================

set corner   $::env(CORNER)
set database $::env(DATABASE)
set views    $::env(VIEWS)

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set cell_lib $kit/sg13g2_stdcell/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own, because with several loaded
# the fast view takes the slow corner's clock-to-output delays
switch $corner {
  slow {
    set cell_file $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $cell_file
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
    set capacitance_factor 1.12
  }
  typ {
    set cell_file $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $cell_file
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }
    set capacitance_factor 1.0
  }
  fast {
    set cell_file $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $cell_file
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib }
    set capacitance_factor 0.88
  }
  default {
    error "unknown corner $corner"
  }
}

read_db $database

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's extraction rules are nominal only. The slow and fast corners
# scale every ground and coupling capacitance to 1.12 and 0.88 of nominal, the
# spread that the sign-off timing gives its max and min RC corners, and keep
# the nominal resistance as it does.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $views/magdalena_$corner.spef

# The extraction stays in the database only, so the timer reads it back
read_spef $views/magdalena_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The board's driving cell would be counted into every arc of the model, so
# the functional constraints are read with set_driving_cell ignored. The
# clock-arrival procedures that environment.sdc sources are told that the
# trees are built.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The PDM clocks are generated on their output ports, which the model would
# turn into arcs from each port to itself. Without them the ports get their
# arcs from clk through the divider registers.
delete_generated_clock -all

write_timing_model -library_name magdalena_$corner -cell_name magdalena $views/magdalena_$corner.lib

# The model names the cell Liberty that it was timed with
set stream [open $cell_file r]
set header [read $stream 4000]
close $stream
if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $header -> revision]} {
  error "no revision in $cell_file"
}
set stream [open $views/magdalena_$corner.lib r]
set model [read $stream]
close $stream
set stream [open $views/magdalena_$corner.lib w]
puts $stream "/* Timed with the kit's [file tail $cell_file], revision $revision */"
puts -nonewline $stream $model
close $stream

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/magdalena.lef

  # Fill, pad-ring spacers and bond pads carry no logic and have no Liberty,
  # so they stay out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/magdalena.v
}
