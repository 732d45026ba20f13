# ==============================================================================
# write_views.tcl: hand-off views of the routed chip at one corner
# ==============================================================================

set corner   $::env(CORNER)
set database $::env(DATABASE)
set views    $::env(VIEWS)

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own, because with several loaded
# the fast view takes the slow corner's clock-to-output delays
switch $corner {
  slow {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
  }
  typ {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }
  }
  fast {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib }
  }
  default {
    error "unknown corner $corner"
  }
}

read_db $database

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold the nominal interconnect only, so one SPEF
# is written and every corner's model is timed with it
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {$corner eq "typ"} {
  write_spef $views/magdalena.spef
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name magdalena_$corner -cell_name magdalena $views/magdalena_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/magdalena.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/magdalena.v
}
