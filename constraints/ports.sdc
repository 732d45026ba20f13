# ==============================================================================
# ports.sdc: functional port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Host link
# ------------------------------------------------------------------------------

set host_inputs  [get_ports {host_din[*] host_din_valid host_dout_ready}]
set host_outputs [get_ports {host_dout[*] host_dout_valid host_din_ready}]

# The budgets are the board's, at the pads, so every delay counts from the
# clock's edge at its pin and not from the mean arrival at the registers
set host_clock [list -clock host_clk]

set_input_delay  {*}$host_clock -max 24.0 $host_inputs
set_input_delay  {*}$host_clock -min 0.0  $host_inputs
set_output_delay {*}$host_clock -max 20.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0  $host_outputs

# ------------------------------------------------------------------------------
# JTAG
# ------------------------------------------------------------------------------

set jtag_clock [list -clock tck]

set_input_delay {*}$jtag_clock -max 60.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag_clock -min 0.0  [get_ports {tms tdi}]

# tdo changes on the falling edge of tck, so its budget counts from that edge
set_output_delay {*}$jtag_clock -clock_fall -max 50.0 [get_ports tdo]
set_output_delay {*}$jtag_clock -clock_fall -min 0.0  [get_ports tdo]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# PDM data has no clock at the chip. Each pad passes a two-stage synchronizer
# and is sampled at a programmed core-cycle offset, so its delay is bounded to
# one core period to keep the sixteen pads alike, and hold is not checked. The
# input delay of 0 only names the sampling clock.
set_input_delay 0.0 -clock clk [get_ports {pdm_dat[*]}]
set_max_delay 8.6806 -ignore_clock_latency -from [get_ports {pdm_dat[*]}]
set_false_path -hold -from [get_ports {pdm_dat[*]}]

# rst_n asserts asynchronously and is released through a reset synchronizer
# in each domain. It is bounded to one core period, without a hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 8.6806 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously. It gets the 40 ns of the other JTAG
# inputs, without a hold check.
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------------------
# PDM clock pads
# ------------------------------------------------------------------------------

# Each PDM clock also leaves the divider register as data. An output delay of 0
# against clk bounds its way to the pad to one core period, so the sampling
# offsets, counted in core cycles, keep their meaning.
set_output_delay 0.0 -clock clk [get_ports {pdm_clk[*]}]
