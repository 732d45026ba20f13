# ==============================================================================
# report_modes.tcl: placed timing of one mode at one corner
# ==============================================================================

set database $::env(DATABASE)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set output   $::env(OUTPUT)

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set cell_lib $kit/sg13g2_stdcell/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    read_liberty $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
} else {
    read_liberty $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib }
}

read_db $database
read_sdc constraints/$mode.sdc

# ------------------------------------------------------------------------------
# Placement parasitics
# ------------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $output w]
puts $report "mode $mode corner $corner database [file tail $database]"
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns  [format %.3f [sta::worst_slack -min]]"
puts $report "hold_tns_ns  [format %.3f [sta::total_negative_slack -min]]"
close $report

report_checks -path_delay max -group_path_count 5 -format end > $output.setup_endpoints
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $output.setup_path
report_checks -path_delay min -digits 3 > $output.hold_path
