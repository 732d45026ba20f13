# ==============================================================================
# magdalena.toml: sign-off configuration of the Magdalena-BF chip
# ==============================================================================

include = "signoff/magdalena.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/magdalena/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/magdalena/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/magdalena/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Corners: pad Liberty beside the kit's cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Board loads above the pads' own Liberty limits
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_host_dout_*/pad", "u_pad_host_dout_valid/pad", "u_pad_host_din_ready/pad", "u_pad_tdo/pad"]
reason = "10 pF of board load lies above the 16 mA pad's Liberty maximum capacitance but inside its delay tables"

[[timing.macro_pin]]
name   = ["u_pad_pdm_clk_*/pad"]
reason = "each PDM clock drives eight microphones and their trace, 24 pF, inside the 30 mA pad's delay tables"

# ------------------------------------------------------------------------------
# Board drivers of the clock, PDM and reset pads in the functional modes
# ------------------------------------------------------------------------------

[[timing.port]]
name   = "clk"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "host_clk"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "tck"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pdm_dat*"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "trst_n"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"
