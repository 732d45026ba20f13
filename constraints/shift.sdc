# ==============================================================================
# shift.sdc: scan shift at 20 MHz on every clock
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# One tester clock drives all three clock pads, so the clocks share one
# waveform and the crossings between them, with their lockup latches, are timed.
# The PDM clock pads are plain outputs of scan flops here.
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name host_clk -period 50.0 [get_ports host_clk]
create_clock -name tck      -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 1.5  [get_clocks {clk host_clk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk host_clk tck}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# The TAP holds SCAN_MODE, with tms low keeping it in Run-Test/Idle, so the
# scan pins are routed to the chains and every clock gate is forced on
set_case_analysis 1 [get_pins {u_core.u_tap.test_mode$*/Q}]

# trst_n stays high for the whole test, because a low would send the TAP to
# Test-Logic-Reset and clear SCAN_MODE in the middle of a shift
set_case_analysis 1 [get_ports trst_n]

# rst_n is held high by the tester while the chains shift, because a low
# would clear every flop with an asynchronous reset and lose the shifted state
set_case_analysis 1 [get_ports rst_n]

# The PDM inputs that carry no scan-in are held low by the tester while the
# chains shift, since their only loads are the synchronizers' functional D
# pins, which capture nothing with scan_en high
set_case_analysis 0 [get_ports {pdm_dat[8] pdm_dat[9] pdm_dat[10] pdm_dat[11] pdm_dat[12] pdm_dat[13] pdm_dat[14] pdm_dat[15]}]

source constraints/environment.sdc

# ------------------------------------------------------------------------------
# Tester pins
# ------------------------------------------------------------------------------

# Scan-in k enters on pdm_dat[k] and scan-out k leaves on host_dout[k]. The
# tester drives every other pin against the same clock, so no port is
# asynchronous in this mode.
# The budgets are the board's, at the pads, so every delay counts from the
# clock's edge at its pin and not from the mean arrival at the registers
set scan_clock [list -clock clk]
set core_inputs  [get_ports {pdm_dat[0] pdm_dat[1] pdm_dat[2] pdm_dat[3] pdm_dat[4] pdm_dat[5] pdm_dat[6] pdm_dat[7]}]
set core_outputs [get_ports {host_dout[*] pdm_clk[*]}]

set_input_delay  {*}$scan_clock -max 30.0 $core_inputs
set_input_delay  {*}$scan_clock -min 0.0  $core_inputs
set_output_delay {*}$scan_clock -max 30.0 $core_outputs
set_output_delay {*}$scan_clock -min 0.0  $core_outputs

set host_clock [list -clock host_clk]
set host_inputs  [get_ports {host_din[*] host_din_valid host_dout_ready}]
set host_outputs [get_ports {host_dout_valid host_din_ready}]

set_input_delay  {*}$host_clock -max 30.0 $host_inputs
set_input_delay  {*}$host_clock -min 0.0  $host_inputs
set_output_delay {*}$host_clock -max 30.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0  $host_outputs

set jtag_clock [list -clock tck]

set_input_delay {*}$jtag_clock -max 30.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$jtag_clock -min 0.0  [get_ports {tms tdi trst_n}]

# tdo changes on the falling edge of tck, so its budget counts from that edge
set_output_delay {*}$jtag_clock -clock_fall -max 30.0 [get_ports tdo]
set_output_delay {*}$jtag_clock -clock_fall -min 0.0  [get_ports tdo]

# ------------------------------------------------------------------------------
# Synchronizer data pins
# ------------------------------------------------------------------------------

# With scan_en high every scan flop loads its SCD pin (the kit's function is
# SCE & SCD | !SCE & D), so the scan-in data reaching the functional D pin of
# a synchronizer's first stage is captured by nothing while the chains shift.
# The kit's scan flop keeps its D-pin hold check with SCE high, and against
# the tester's zero minimum delay that check would ask for about 2.4 ns of
# delay cells on each scan input, so it is removed for these eight pins in
# this mode only. The scan inputs keep their hold checks at the chain heads.
set_false_path -hold -from [get_ports {pdm_dat[0] pdm_dat[1] pdm_dat[2] pdm_dat[3] pdm_dat[4] pdm_dat[5] pdm_dat[6] pdm_dat[7]}] \
  -to [get_pins {u_core.g_pdm_sync[*].u_sync.stage1$*/D}]
