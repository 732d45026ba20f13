# Magdalena-BF chip: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Size: the estimate is 31,000 cells; this is a ceiling of twice that
cells = 62000

# Static IR drop: 2% at 1.25 x peak power is 1.6% at the workload's power
[limits]
ir_drop_pct = 1.6

# Signals are routed on Metal1 to Metal5, and the grid uses Metal5, TopMetal1
# and TopMetal2. The chip's signal ports are the bond pads of its I/O cells,
# which are TopMetal2 openings, so the port layer is TopMetal2 and the signal
# routing limit is held by the wire on the two top metals, which must be zero.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Filled chip inside a seal ring
[decks]
density = true

# Corners: setup at slow 1.08 V 125 C, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks: scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Clocks: functional periods, setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# PDM clocks: the core clock divided by 24, forwarded on pdm_clk[3:0]
[[timing.clock]]
name = "pdm_clk*"
modes = ["func", "bist", "capture"]
period_ns = 208.334
uncertainty_ns = [0.05, 6.25]

# Ports in scan shift: 20 ns each way inside the chip
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Host link: inputs get 16 ns and outputs 20 ns of the 40 ns period
[[timing.port]]
name = "host_d*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# JTAG: inputs get 40 ns and outputs 50 ns of the 100 ns period
[[timing.port]]
name = "tms"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 60.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 60.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "capture"]
output_ns = [0.0, 50.0]
load_ff = 10000

# PDM clock pads: eight microphones and trace each
[[timing.port]]
name = "pdm_clk*"
modes = ["func", "bist", "capture"]
load_ff = 24000

# Throughput: a hop's frame and pair work within its 76,800 cycles
[[goal]]
figure = "bench_hop_cycles"
max = 76800

# BIST of all twelve SRAMs within 10,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 10000

# Twelve SRAMs at full size: 8 x 512x64, 256x64, 64x64, 2 x 256x32
[[goal]]
figure = "macro_area_um2"
min = 1443000

# Outline at RTL freeze: core 2,086.56 um square at 53% starting utilization,
# inside the pad ring, seal ring and margins, 2,797 um square
[[goal]]
figure = "die_area_um2"
max = 7824000

# No signal wire on TopMetal1 or TopMetal2
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
