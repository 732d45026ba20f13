# ==============================================================================
# environment.sdc: board drivers, loads and on-chip variation
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 10.0 [get_ports {tdo host_din_ready host_dout[*] host_dout_valid}]
set_load 24.0 [get_ports {pdm_clk[*]}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
