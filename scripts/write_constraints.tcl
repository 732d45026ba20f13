# ==============================================================================
# write_constraints.tcl: flat hand-off constraints of one mode
# ==============================================================================

set mode     $::env(MODE)
set database $::env(DATABASE)
set views    $::env(VIEWS)

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set cell_lib $kit/sg13g2_stdcell/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_liberty $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }

read_db $database

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# The clock-arrival procedures that environment.sdc sources are told that the
# trees are built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The mode files leave the clocks ideal for the flow, while the routed netlist
# carries its clock trees
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/magdalena_$mode.sdc
