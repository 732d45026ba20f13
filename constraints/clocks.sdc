# ==============================================================================
# clocks.sdc: functional clocks and their crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Pad clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 8.6806 [get_ports clk]
create_clock -name host_clk -period 40.0   [get_ports host_clk]
create_clock -name tck      -period 100.0  [get_ports tck]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]
set_clock_uncertainty -setup 1.2   [get_clocks host_clk]
set_clock_uncertainty -hold  0.05  [get_clocks host_clk]
set_clock_uncertainty -setup 3.0   [get_clocks tck]
set_clock_uncertainty -hold  0.05  [get_clocks tck]

# ------------------------------------------------------------------------------
# Forwarded PDM clocks
# ------------------------------------------------------------------------------

create_generated_clock -name pdm_clk0 -source [get_ports clk] -divide_by 24 [get_ports {pdm_clk[0]}]
create_generated_clock -name pdm_clk1 -source [get_ports clk] -divide_by 24 [get_ports {pdm_clk[1]}]
create_generated_clock -name pdm_clk2 -source [get_ports clk] -divide_by 24 [get_ports {pdm_clk[2]}]
create_generated_clock -name pdm_clk3 -source [get_ports clk] -divide_by 24 [get_ports {pdm_clk[3]}]

set_clock_uncertainty -setup 6.25 [get_clocks pdm_clk*]
set_clock_uncertainty -hold  0.05 [get_clocks pdm_clk*]

# ------------------------------------------------------------------------------
# Crossings between the pad clocks
# ------------------------------------------------------------------------------

# Command FIFO pointers in Gray code and the host-side reset release reach clk
# through two-stage synchronizers. The bound of one core period keeps the
# pointer bits within one write cycle of each other, and hold is not checked.
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]

# Output FIFO pointers in Gray code, bounded and without hold as above
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# The BIST request level leaves tck through a two-stage synchronizer, so it is
# bounded to one core period without a hold check
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done and served are synchronized into tck, and the result word is read
# only after both are seen, so these paths are bounded to one core period
# without hold
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The one path from tck to host_clk is the scan chain's lockup latch into the
# first host_clk flop of its slice, which shifts only under one tester clock
# (shift.sdc). It is bounded like the other crossings.
set_max_delay 8.6806 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks host_clk]
